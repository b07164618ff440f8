// ============================================================================
// router_model.sv  Reference model and scoreboard of the router region
// ============================================================================

package router_model;

  import router_pkg::NUM_VCS;

  // ==========================================================================
  // Links of the region
  // ==========================================================================
  localparam int NUM_LINKS = 12;

  localparam int NW_NORTH  = 0;
  localparam int NE_NORTH  = 1;
  localparam int SW_SOUTH  = 2;
  localparam int SE_SOUTH  = 3;
  localparam int NW_WEST   = 4;
  localparam int SW_WEST   = 5;
  localparam int NE_EAST   = 6;
  localparam int SE_EAST   = 7;
  localparam int NW_DEVICE = 8;
  localparam int NE_DEVICE = 9;
  localparam int SW_DEVICE = 10;
  localparam int SE_DEVICE = 11;

  // Edges, numbered as the bits of LINK_RESET
  localparam int EDGE_NORTH  = 0;
  localparam int EDGE_SOUTH  = 1;
  localparam int EDGE_EAST   = 2;
  localparam int EDGE_WEST   = 3;
  localparam int EDGE_DEVICE = 4;

  localparam int CLASS_BOUNDARY = 0;
  localparam int CLASS_INTERNAL = 1;
  localparam int CLASS_DEVICE   = 2;

  localparam int LINK_COLUMN [NUM_LINKS] = '{0, 1, 0, 1, 0, 0, 1, 1, 0, 1, 0, 1};
  localparam int LINK_ROW    [NUM_LINKS] = '{0, 0, 1, 1, 0, 1, 0, 1, 0, 0, 1, 1};
  localparam int LINK_EDGE   [NUM_LINKS] = '{EDGE_NORTH, EDGE_NORTH, EDGE_SOUTH, EDGE_SOUTH,
                                             EDGE_WEST, EDGE_WEST, EDGE_EAST, EDGE_EAST,
                                             EDGE_DEVICE, EDGE_DEVICE, EDGE_DEVICE, EDGE_DEVICE};

  localparam string LINK_NAME [NUM_LINKS] = '{"nw_north", "ne_north", "sw_south", "se_south",
                                              "nw_west", "sw_west", "ne_east", "se_east",
                                              "nw_device", "ne_device", "sw_device", "se_device"};

  function automatic int link_class(int link);
    return (LINK_EDGE[link] == EDGE_DEVICE) ? CLASS_DEVICE : CLASS_BOUNDARY;
  endfunction

  function automatic bit same_crosspoint(int entry, int exit);
    return LINK_COLUMN[entry] == LINK_COLUMN[exit] && LINK_ROW[entry] == LINK_ROW[exit];
  endfunction

  function automatic int device_link(int column, int row);
    return NW_DEVICE + 2 * row + column;
  endfunction

  // ==========================================================================
  // Identification
  // ==========================================================================
  localparam logic [7:0]  REVISION = 8'h02;
  localparam logic [31:0] ID_VALUE = {16'h5254, REVISION, 8'(NUM_VCS)};

  // ==========================================================================
  // Sizes and windows
  // ==========================================================================
  function automatic int queue_depth();
    int depth;
    depth = 1;
    while (depth * 2 <= 64 / NUM_VCS) depth = depth * 2;
    return depth;
  endfunction

  localparam int DEFAULT_WINDOW [4][3] = '{'{18, 10, 10},
                                           '{14, 10, 10},
                                           '{11, 10, 10},
                                           '{8,  10, 10}};

  // Window value as a WINDOW register stores a written word
  function automatic int stored_window(logic [31:0] value);
    if (value == 0) return 1;
    if (value > 32'(queue_depth())) return queue_depth();
    return int'(value);
  endfunction

  // Window value as the read side loads it from a table entry
  function automatic int loaded_window(int value);
    if (value < 1) return 1;
    if (value > queue_depth()) return queue_depth();
    return value;
  endfunction

  // Largest count of credits a sender of each class may hold
  int window_limit [3];

  // Set while every input VC must be closed (acknowledge held)
  bit acknowledge_active;

  // Lets the scoreboard pass the marked flit of the closed-VC error case
  bit stray_flit_allowed;

  // ==========================================================================
  // Region straps and dimension-order routing
  // ==========================================================================
  int region_x;
  int region_y;

  // Exit link for a head flit entering at a link, x first
  function automatic int exit_link(int entry, int destination_x, int destination_y, output int hops);
    int column;
    int row;
    int x;
    int y;
    column = LINK_COLUMN[entry];
    row    = LINK_ROW[entry];
    hops   = 1;
    for (int step = 0; step < 4; step++) begin
      x = 2 * region_x + column;
      y = 2 * region_y + row;
      if (destination_x < x) begin
        if (column == 0) return (row == 0) ? NW_WEST : SW_WEST;
        column = 0;
      end else if (destination_x > x) begin
        if (column == 1) return (row == 0) ? NE_EAST : SE_EAST;
        column = 1;
      end else if (destination_y < y) begin
        if (row == 0) return (column == 0) ? NW_NORTH : NE_NORTH;
        row = 0;
      end else if (destination_y > y) begin
        if (row == 1) return (column == 0) ? SW_SOUTH : SE_SOUTH;
        row = 1;
      end else begin
        return device_link(column, row);
      end
      hops++;
    end
    return -1;
  endfunction

  // Destinations that a neighbor can send under x-first routing
  function automatic bit legal_destination(int entry, int destination_x, int destination_y);
    int x;
    int y;
    x = 2 * region_x + LINK_COLUMN[entry];
    y = 2 * region_y + LINK_ROW[entry];
    case (LINK_EDGE[entry])
      EDGE_WEST:  return destination_x >= x;
      EDGE_EAST:  return destination_x <= x;
      EDGE_NORTH: return destination_x == x && destination_y >= y;
      EDGE_SOUTH: return destination_x == x && destination_y <= y;
      default:    return 1'b1;
    endcase
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  typedef longint unsigned word_t;

  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function int below(int limit);
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return int'((state >> 11) % word_t'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction
  endclass

  // ==========================================================================
  // Flit payload
  // ==========================================================================
  // Apart from the destination and source, every field is scrambled by an
  // invertible product or a hash of the serial, so every data bit of the
  // buffers and buses takes both values and is checked.
  localparam logic [31:0] SERIAL_FACTOR  = 32'h9E37_79B1;
  localparam logic [31:0] SERIAL_INVERSE = 32'h0E8B_2F51;

  function automatic logic [31:0] encode_serial(int serial);
    return 32'(serial) * SERIAL_FACTOR;
  endfunction

  function automatic int decode_serial(logic [31:0] field);
    return int'(field * SERIAL_INVERSE);
  endfunction

  function automatic word_t serial_hash(int serial, int index);
    word_t hash;
    hash = (word_t'(serial) << 16 | word_t'(index)) * 64'hD6E8_FEB8_6659_FD93;
    hash = hash ^ (hash >> 32);
    hash = hash * 64'h9E37_79B9_7F4A_7C15;
    return hash ^ (hash >> 29);
  endfunction

  function automatic logic [127:0] payload(int source, int serial, int index, int length,
                                            int destination_x, int destination_y);
    logic [127:0] data;
    word_t        packet_hash;
    word_t        flit_hash;
    packet_hash   = serial_hash(serial, 16'hFFFF);
    flit_hash     = serial_hash(serial, index);
    data[2:0]     = 3'(destination_x);
    data[5:3]     = 3'(destination_y);
    data[7:6]     = flit_hash[1:0];
    data[11:8]    = 4'(source);
    data[15:12]   = flit_hash[5:2];
    data[47:16]   = encode_serial(serial);
    data[63:48]   = 16'(index) ^ packet_hash[15:0];
    data[79:64]   = 16'(length) ^ packet_hash[31:16];
    data[127:80]  = flit_hash[63:16];
    return data;
  endfunction

  function automatic int payload_index(int serial, logic [127:0] data);
    word_t packet_hash;
    packet_hash = serial_hash(serial, 16'hFFFF);
    return int'(data[63:48] ^ packet_hash[15:0]);
  endfunction

  localparam int STRAY_SERIAL = 32'h7FFF_FFFF;

  // ==========================================================================
  // Errors
  // ==========================================================================
  int error_count;

  function automatic void error(string message);
    error_count++;
    $display("ERROR %0.3f ns %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("note  %0.3f ns %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Packet record
  // ==========================================================================
  class packet_record;
    int      serial;
    int      source;
    int      vc;
    int      destination_x;
    int      destination_y;
    int      length;
    int      exit;
    int      hops;
    int      sent;
    int      delivered;
    int      exit_vc;
    bit      done;
    bit      cut;
    bit      truncated;
    bit      affected;
    bit      affected_sender;
    bit      expect_drop;
    int      sent_before_reset;
    realtime head_time;
    realtime send_time [];
    realtime write_time [];
  endclass

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  class scoreboard;
    packet_record packets [int];
    int           next_serial;
    int           open_serial [NUM_LINKS][4];
    int           last_head [int];

    int           flits_sent;
    int           flits_delivered;
    int           packets_done;
    int           zero_tails;
    int           flits_per_link [NUM_LINKS];
    realtime      link_period [NUM_LINKS];

    // Longest time from a flit's send to its delivery, in ns
    realtime      longest_wait;

    // Latency, in clk edges from E0 to the outbound station load
    bit           measure_latency;
    int           row_latency_max;
    int           column_latency_max;
    int           latency_samples;
    realtime      clk_edge_time [1024];
    longint       clk_edges;

    function new();
      next_serial = 1;
      for (int link = 0; link < NUM_LINKS; link++) begin
        link_period[link] = 1.0;
        for (int vc = 0; vc < 4; vc++) open_serial[link][vc] = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Sender side
    // ------------------------------------------------------------------------
    function int new_packet(int source, int vc, int destination_x, int destination_y, int length);
      packet_record packet;
      packet               = new();
      packet.serial        = next_serial++;
      packet.source        = source;
      packet.vc            = vc;
      packet.destination_x = destination_x;
      packet.destination_y = destination_y;
      packet.length        = length;
      packet.exit          = exit_link(source, destination_x, destination_y, packet.hops);
      packet.exit_vc       = -1;
      packet.sent_before_reset = 0;
      packet.send_time     = new[length];
      packet.write_time    = new[length];
      packets[packet.serial] = packet;
      return packet.serial;
    endfunction

    function void flit_sent(int serial, int index);
      packet_record packet;
      packet = packets[serial];
      packet.send_time[index] = $realtime;
      packet.sent++;
      flits_sent++;
    endfunction

    // W2: the write-side edge that stores the flit and advances the pointer
    function void flit_written(int serial, int index);
      if (packets.exists(serial) && index < packets[serial].length) begin
        packets[serial].write_time[index] = $realtime;
      end
    endfunction

    // Index of the first clk edge strictly after a time, or -1 when it has
    // left the record
    function longint edge_after(realtime moment);
      longint found;
      found = -1;
      for (longint edge_index = clk_edges - 1; edge_index >= 0 && edge_index > clk_edges - 1000; edge_index--) begin
        if (clk_edge_time[edge_index % 1024] > moment) found = edge_index;
        else break;
      end
      return found;
    endfunction

    function void expect_dropped(int serial);
      packets[serial].expect_drop = 1'b1;
    endfunction

    function void note_clk_edge();
      clk_edge_time[clk_edges % 1024] = $realtime;
      clk_edges++;
    endfunction

    // ------------------------------------------------------------------------
    // Receiver side
    // ------------------------------------------------------------------------
    function void flit_received(int link, int vc, bit head, bit tail, logic [127:0] data);
      packet_record packet;
      int           serial;
      int           index;
      int           stream;
      string        where;

      where = $sformatf("at %s vc %0d", LINK_NAME[link], vc);
      flits_per_link[link]++;

      // Zero-payload tail that closes a packet cut by a sender reset
      if (data == '0 && tail && !head) begin
        serial = open_serial[link][vc];
        if (serial == 0) begin
          error($sformatf("zero-payload tail %s with no open packet", where));
          return;
        end
        packet = packets[serial];
        if (!packet.affected_sender) begin
          error($sformatf("zero-payload tail %s closes packet %0d whose sender was not reset", where, serial));
        end
        packet.cut = 1'b1;
        open_serial[link][vc] = 0;
        zero_tails++;
        return;
      end

      serial = decode_serial(data[47:16]);
      index  = payload_index(serial, data);

      if (serial == STRAY_SERIAL && stray_flit_allowed) return;

      if (!packets.exists(serial)) begin
        error($sformatf("flit of unknown packet %0d %s (data %h)", serial, where, data));
        return;
      end
      packet = packets[serial];

      if (packet.expect_drop) begin
        error($sformatf("packet %0d sent without a credit was delivered %s", serial, where));
        return;
      end
      if (data != payload(packet.source, serial, index, packet.length,
                          packet.destination_x, packet.destination_y)) begin
        error($sformatf("corrupt payload of packet %0d flit %0d %s", serial, index, where));
      end
      if (head != (index == 0) || tail != (index == packet.length - 1)) begin
        error($sformatf("head/tail bits %b%b wrong on packet %0d flit %0d %s", head, tail, serial, index, where));
      end

      // Head: exit port, duplicates, interleaving and stream order
      if (head) begin
        if (link != packet.exit) begin
          error($sformatf("packet %0d from %s to (%0d,%0d) left at %s, expected %s", serial,
                          LINK_NAME[packet.source], packet.destination_x, packet.destination_y,
                          LINK_NAME[link], LINK_NAME[packet.exit]));
        end
        if (packet.delivered != 0 || packet.done || packet.cut || packet.truncated) begin
          error($sformatf("duplicate head of packet %0d %s", serial, where));
          return;
        end
        if (open_serial[link][vc] != 0) begin
          error($sformatf("head of packet %0d %s while packet %0d is open on that VC", serial, where,
                          open_serial[link][vc]));
        end
        // Packets may pass each other on a path through two crosspoints,
        // because each can take a different output VC at the first one.
        stream = (packet.source * 4 + packet.vc) * NUM_LINKS + link;
        if (same_crosspoint(packet.source, link) && last_head.exists(stream) && last_head[stream] > serial) begin
          error($sformatf("packet %0d overtook packet %0d on the stream %s vc %0d to %s", last_head[stream],
                          serial, LINK_NAME[packet.source], packet.vc, LINK_NAME[link]));
        end
        last_head[stream] = serial;
        packet.exit_vc   = vc;
        packet.head_time = $realtime;
        open_serial[link][vc] = serial;
      end else begin
        if (open_serial[link][vc] != serial) begin
          error($sformatf("body flit %0d of packet %0d %s, open packet there is %0d", index, serial,
                          where, open_serial[link][vc]));
          return;
        end
        if (index != packet.delivered) begin
          error($sformatf("flit %0d of packet %0d %s out of order, expected %0d", index, serial,
                          where, packet.delivered));
        end
      end

      if (index < packet.sent_before_reset) begin
        error($sformatf("flit %0d of packet %0d %s was sent before rst_n and came out after it", index, serial, where));
      end
      if (measure_latency) note_latency(packet, index, link);
      if ($realtime - packet.send_time[index] > longest_wait) longest_wait = $realtime - packet.send_time[index];

      packet.delivered++;
      flits_delivered++;
      if (tail) begin
        packet.done = 1'b1;
        packets_done++;
        open_serial[link][vc] = 0;
      end
    endfunction

    // Clk edges from E0 to the edge that loaded the outbound edge station
    function void note_latency(packet_record packet, int index, int link);
      longint  edge_index;
      longint  load_edge;
      longint  first_edge;
      realtime written;
      int      latency;
      bit      row_path;
      bit      column_path;

      row_path    = (packet.source == NW_WEST && link == NE_EAST) || (packet.source == NE_EAST && link == NW_WEST) ||
                    (packet.source == SW_WEST && link == SE_EAST) || (packet.source == SE_EAST && link == SW_WEST);
      column_path = (packet.source == NW_NORTH && link == SW_SOUTH) || (packet.source == SW_SOUTH && link == NW_NORTH) ||
                    (packet.source == NE_NORTH && link == SE_SOUTH) || (packet.source == SE_SOUTH && link == NE_NORTH);
      if (!row_path && !column_path) return;

      written    = packet.write_time[index];
      load_edge  = -1;
      first_edge = -1;
      for (edge_index = clk_edges - 1; edge_index >= 0 && edge_index > clk_edges - 1000; edge_index--) begin
        if (load_edge < 0 && clk_edge_time[edge_index % 1024] < $realtime) load_edge = edge_index;
        if (clk_edge_time[edge_index % 1024] > written) first_edge = edge_index;
        else break;
      end
      if (load_edge < 0 || first_edge < 0) begin
        error($sformatf("no clk edge record for the latency of packet %0d", packet.serial));
        return;
      end
      latency = int'(load_edge - (first_edge + 1));
      latency_samples++;
      if (row_path && latency > row_latency_max) row_latency_max = latency;
      if (column_path && latency > column_latency_max) column_latency_max = latency;
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    // rst_n empties the region: every packet under way may be lost. Each
    // receiver closes its open packets itself when it sees the reset.
    function void region_reset();
      foreach (packets[serial]) begin
        if (!packets[serial].done) begin
          packets[serial].affected          = 1'b1;
          packets[serial].sent_before_reset = packets[serial].sent;
        end
      end
    endfunction

    // A sender reset: its packets may end early with a zero-payload tail
    function void sender_reset(int link);
      foreach (packets[serial]) begin
        if (!packets[serial].done && packets[serial].source == link) begin
          packets[serial].affected        = 1'b1;
          packets[serial].affected_sender = 1'b1;
        end
      end
    endfunction

    // A receiver reset: the rest of every packet open there is dropped
    function void receiver_reset(int link);
      foreach (packets[serial]) begin
        if (!packets[serial].done && packets[serial].exit == link) packets[serial].affected = 1'b1;
      end
    endfunction

    function void close_open(int link);
      for (int vc = 0; vc < 4; vc++) begin
        if (open_serial[link][vc] != 0) begin
          packets[open_serial[link][vc]].truncated = 1'b1;
          open_serial[link][vc] = 0;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Queries
    // ------------------------------------------------------------------------
    // Flits sent and neither delivered nor excused by a reset
    function int outstanding();
      int count;
      count = 0;
      foreach (packets[serial]) begin
        packet_record packet;
        packet = packets[serial];
        if (!packet.done && !packet.affected && !packet.expect_drop) count += packet.sent - packet.delivered;
      end
      return count;
    endfunction

    // Flits sent well before the acknowledge must have left the region
    function void check_drained(realtime acknowledge_time, realtime clk_period);
      foreach (packets[serial]) begin
        packet_record packet;
        realtime      cutoff;
        packet = packets[serial];
        if (packet.done || packet.affected || packet.expect_drop || packet.delivered >= packet.sent) continue;
        cutoff = acknowledge_time - 6 * link_period[packet.source] - 6 * clk_period;
        if (packet.send_time[packet.delivered] < cutoff) begin
          error($sformatf("flit %0d of packet %0d from %s, sent at %0.3f ns, still in the region at the acknowledge",
                          packet.delivered, serial, LINK_NAME[packet.source], packet.send_time[packet.delivered]));
        end
      end
    endfunction

    function void final_check();
      int missing;
      missing = 0;
      foreach (packets[serial]) begin
        packet_record packet;
        packet = packets[serial];
        if (packet.done || packet.expect_drop) continue;
        if (packet.affected && (packet.cut || packet.truncated || packet.delivered == 0)) continue;
        if (packet.affected && packet.delivered < packet.sent) continue;
        missing++;
        if (missing <= 10) begin
          error($sformatf("packet %0d from %s vc %0d to %s: %0d of %0d flits sent, %0d delivered%s",
                          serial, LINK_NAME[packet.source], packet.vc, LINK_NAME[packet.exit],
                          packet.sent, packet.length, packet.delivered, packet.affected ? " (reset)" : ""));
        end
      end
      if (missing > 10) error($sformatf("%0d packets incomplete in all", missing));
      for (int link = 0; link < NUM_LINKS; link++) begin
        for (int vc = 0; vc < 4; vc++) begin
          if (open_serial[link][vc] != 0) begin
            error($sformatf("packet %0d still open at %s vc %0d", open_serial[link][vc], LINK_NAME[link], vc));
          end
        end
      end
    endfunction
  endclass

  // ==========================================================================
  // Sender state of one inbound link
  // ==========================================================================
  typedef struct {
    int vc;
    int destination_x;
    int destination_y;
    int length;
  } request_t;

  class source_state;
    int           link;
    random_source random;

    // Settings
    int           idle_percent;
    bit           paused;
    bit           abandon_on_receiver_reset;

    // Send from the first edge after the receiver's reset ends, rather than
    // through the sender's own two-flop view of it
    bit           early_receiver;
    int           generate_count;
    int           generate_vc_mask;
    int           length_min [4];
    int           length_max [4];
    int           destination_x [$];
    int           destination_y [$];

    // Packets asked for by the test, sent in order on each VC
    request_t     requests [$];

    // Link state
    int           credits [4];
    int           serial [4];
    int           index [4];
    int           length [4];
    int           packet_x [4];
    int           packet_y [4];
    int           next_vc;

    // Single flits for the error cases
    bit           send_uncredited;
    bit           send_stray;
    int           special_vc;

    int           flits_sent;
    int           credit_with_flit;
    int           first_cycle_flits;

    function new(int link_index, longint unsigned seed);
      link                      = link_index;
      random                    = new(seed * 97 + word_t'(link_index) + 1);
      idle_percent              = 0;
      paused                    = 1'b0;
      abandon_on_receiver_reset = 1'b0;
      early_receiver            = 1'b0;
      first_cycle_flits         = 0;
      generate_count            = 0;
      generate_vc_mask          = 0;
      next_vc                   = 0;
      send_uncredited           = 1'b0;
      send_stray                = 1'b0;
      special_vc                = 0;
      flits_sent                = 0;
      credit_with_flit          = 0;
      for (int vc = 0; vc < 4; vc++) begin
        length_min[vc] = 1;
        length_max[vc] = 1;
        credits[vc]    = 0;
        serial[vc]     = 0;
        index[vc]      = 0;
        length[vc]     = 0;
        packet_x[vc]   = 0;
        packet_y[vc]   = 0;
      end
    endfunction

    function void add_destination(int x, int y);
      destination_x.push_back(x);
      destination_y.push_back(y);
    endfunction

    // Every destination that a sender on this link may address, except
    // those that leave by the edge given
    function void add_legal_destinations(int avoided_edge = -1);
      int hops;
      destination_x.delete();
      destination_y.delete();
      for (int x = 0; x < 8; x++) begin
        for (int y = 0; y < 8; y++) begin
          if (!legal_destination(link, x, y)) continue;
          if (LINK_EDGE[exit_link(link, x, y, hops)] == avoided_edge) continue;
          add_destination(x, y);
        end
      end
    endfunction

    function void request(int vc, int x, int y, int packet_length);
      requests.push_back('{vc: vc, destination_x: x, destination_y: y, length: packet_length});
    endfunction

    function bit has_request(int vc);
      foreach (requests[position]) begin
        if (requests[position].vc == vc) return 1'b1;
      end
      return generate_count > 0 && generate_vc_mask[vc] && destination_x.size() > 0;
    endfunction

    // Take the next packet for a VC: asked-for packets first, then generated ones
    function request_t next_request(int vc);
      request_t chosen;
      int       pick;
      foreach (requests[position]) begin
        if (requests[position].vc == vc) begin
          chosen = requests[position];
          requests.delete(position);
          return chosen;
        end
      end
      generate_count--;
      pick                 = random.below(destination_x.size());
      chosen.vc            = vc;
      chosen.destination_x = destination_x[pick];
      chosen.destination_y = destination_y[pick];
      chosen.length        = random.range(length_min[vc], length_max[vc]);
      return chosen;
    endfunction

    function bit open_on_every_vc();
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        if (serial[vc] == 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit idle();
      if (requests.size() != 0 || generate_count > 0) return 1'b0;
      for (int vc = 0; vc < 4; vc++) begin
        if (serial[vc] != 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    function void drop_packets();
      for (int vc = 0; vc < 4; vc++) serial[vc] = 0;
    endfunction
  endclass

  // ==========================================================================
  // Receiver state of one outbound link
  // ==========================================================================
  class sink_state;
    int           link;
    random_source random;

    // Settings
    int           window;
    int           read_delay;
    int           read_percent;
    bit           stalled;

    // Read side counts as out of reset from the first edge after its reset
    bit           early_read;

    // Write side of the neighbor or device buffer
    int           credits_given [4];
    int           stored [4];
    bit           open [4];
    bit           dropping [4];
    longint       arrival [4][$];

    int           flits_received;
    int           flits_discarded;
    int           credit_with_flit;

    function new(int link_index, longint unsigned seed);
      link             = link_index;
      random           = new(seed * 89 + word_t'(link_index) + 7);
      window           = (LINK_EDGE[link_index] == EDGE_DEVICE) ? 10 : 18;
      read_delay       = 3;
      read_percent     = 100;
      stalled          = 1'b0;
      early_read       = 1'b0;
      flits_received   = 0;
      flits_discarded  = 0;
      credit_with_flit = 0;
      clear();
    endfunction

    function void clear();
      for (int vc = 0; vc < 4; vc++) begin
        credits_given[vc] = 0;
        stored[vc]        = 0;
        open[vc]          = 1'b0;
        dropping[vc]      = 1'b0;
        arrival[vc].delete();
      end
    endfunction

    function void discard_stored();
      for (int vc = 0; vc < 4; vc++) begin
        stored[vc] = 0;
        arrival[vc].delete();
      end
    endfunction
  endclass

  scoreboard   board;
  source_state source [NUM_LINKS];
  sink_state   sink [NUM_LINKS];

  function automatic void create_models(longint unsigned seed);
    board = new();
    for (int link = 0; link < NUM_LINKS; link++) begin
      source[link] = new(link, seed);
      sink[link]   = new(link, seed);
    end
  endfunction

endpackage
