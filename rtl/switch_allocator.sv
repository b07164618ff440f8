// ============================================================================
// switch_allocator.sv  Separable switch and VC allocation with credits
// ============================================================================

module switch_allocator
  import router_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst_n,

  // Head flits of every input VC
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]                   front_valid,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]                   front_head,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]                   front_tail,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0][NUM_PORTS-1:0]    front_route,

  // Outputs
  input  logic [NUM_PORTS-1:0]                                output_enable,
  input  logic [NUM_PORTS-1:0][CREDIT_BITS-1:0]               tx_credit,

  // Grants, per input
  output logic [NUM_PORTS-1:0][NUM_VCS-1:0]                   select_vc,
  output logic [NUM_PORTS-1:0]                                grant,
  output logic [NUM_PORTS-1:0][NUM_PORTS-1:0]                 grant_port,
  output logic [NUM_PORTS-1:0][VC_BITS-1:0]                   grant_vc,
  output logic [NUM_PORTS-1:0][NUM_VCS-1:0]                   packet_open
);

  localparam int COUNT_BITS = WINDOW_BITS + 1;

  // Exchanged between the input and output stages
  logic [NUM_PORTS-1:0] head_ready;
  logic [NUM_VCS-1:0]   body_ready   [NUM_PORTS];
  logic [NUM_VCS-1:0]   vc_pick      [NUM_PORTS];
  logic [NUM_PORTS-1:0] request      [NUM_PORTS];
  logic [NUM_PORTS-1:0] output_grant [NUM_PORTS];
  logic [NUM_VCS-1:0]   candidate_vc [NUM_PORTS];
  logic [NUM_PORTS-1:0] select_head;
  logic [NUM_PORTS-1:0] select_tail;

  // ==========================================================================
  // Input stage: one VC per input
  // ==========================================================================
  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_input
    logic [NUM_VCS-1:0]   ready;
    logic [NUM_PORTS-1:0] target   [NUM_VCS];
    logic [NUM_VCS-1:0]   held_vc  [NUM_VCS];
    logic [NUM_VCS-1:0]   body_vc;
    logic [NUM_VCS-1:0]   head_vc;

    for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
      logic [NUM_PORTS-1:0] held_port;
      logic                 body_credit;
      logic                 pop;

      // Body flits follow the output VC taken by their head
      always_comb begin
        body_credit = 1'b0;
        for (int o = 0; o < NUM_PORTS; o++) begin
          if (held_port[o] && (|(held_vc[v] & body_ready[o]))) begin
            body_credit = 1'b1;
          end
        end
      end

      assign target[v] = front_head[i][v] ? front_route[i][v] : held_port;
      assign ready[v]  = front_valid[i][v]
                      && (front_head[i][v] ? (|(front_route[i][v] & head_ready))
                                           : (packet_open[i][v] && body_credit));
      assign pop       = grant[i] && select_vc[i][v];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          packet_open[i][v] <= 1'b0;
          held_port         <= '0;
          held_vc[v]        <= '0;
        end else if (pop && front_tail[i][v]) begin
          packet_open[i][v] <= 1'b0;
        end else if (pop && front_head[i][v]) begin
          packet_open[i][v] <= 1'b1;
          held_port         <= front_route[i][v];
          held_vc[v]        <= candidate_vc[i];
        end
      end
    end

    round_robin_arbiter #(
      .WIDTH (NUM_VCS)
    ) u_input_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (ready),
      .advance (grant[i]),
      .grant   (select_vc[i])
    );

    always_comb begin
      request[i]     = '0;
      select_head[i] = 1'b0;
      select_tail[i] = 1'b0;
      body_vc        = '0;
      for (int v = 0; v < NUM_VCS; v++) begin
        if (select_vc[i][v]) begin
          request[i]     = target[v];
          select_head[i] = front_head[i][v];
          select_tail[i] = front_tail[i][v];
          body_vc        = held_vc[v];
        end
      end
    end

    // A head takes its output's pick, a body keeps its own VC, so the VC is
    // known before the output stage settles
    always_comb begin
      head_vc = '0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (request[i][o]) begin
          head_vc = vc_pick[o];
        end
      end
    end

    assign candidate_vc[i] = select_head[i] ? head_vc : body_vc;

    always_comb begin
      grant[i]    = 1'b0;
      grant_vc[i] = '0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (output_grant[o][i]) begin
          grant[i] = 1'b1;
        end
      end
      for (int v = 0; v < NUM_VCS; v++) begin
        if (candidate_vc[i][v]) begin
          grant_vc[i] = VC_BITS'(v);
        end
      end
    end

    assign grant_port[i] = request[i];
  end

  // ==========================================================================
  // Output stage: one input per output, VC state and credits
  // ==========================================================================
  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output
    logic [NUM_PORTS-1:0]  contender;
    logic [NUM_VCS-1:0]    take;
    logic                  head_won;
    logic                  open_won;
    logic                  close_won;
    logic [NUM_VCS-1:0]    credit_available;
    logic [NUM_VCS-1:0]    credit_plenty;
    logic [NUM_VCS-1:0]    credit_in;
    logic [NUM_VCS-1:0]    taken;
    logic [NUM_VCS-1:0]    vc_free;
    logic [NUM_VCS-1:0]    vc_open_ready;
    logic [COUNT_BITS-1:0] credit_count [NUM_VCS];
    logic [COUNT_BITS-1:0] credit_now   [NUM_VCS];

    for (genvar i = 0; i < NUM_PORTS; i++) begin : g_contender
      assign contender[i] = request[i][o];
    end

    round_robin_arbiter #(
      .WIDTH (NUM_PORTS)
    ) u_output_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (contender),
      .advance (1'b1),
      .grant   (output_grant[o])
    );

    // Next free VC with a credit, taken by a winning head
    assign vc_open_ready = vc_free & credit_available;
    assign head_ready[o] = output_enable[o] && (|vc_open_ready);
    assign body_ready[o] = output_enable[o] ? credit_available : '0;

    round_robin_arbiter #(
      .WIDTH (NUM_VCS)
    ) u_vc_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (vc_open_ready),
      .advance (head_won),
      .grant   (vc_pick[o])
    );

    always_comb begin
      take      = '0;
      head_won  = 1'b0;
      open_won  = 1'b0;
      close_won = 1'b0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (output_grant[o][i]) begin
          take      = candidate_vc[i];
          head_won  = select_head[i];
          open_won  = select_head[i] && !select_tail[i];
          close_won = !select_head[i] && select_tail[i];
        end
      end
    end

    // The counter is updated one edge late from registered credit and take,
    // so its adder stays off the allocation path. credit_now is the exact
    // count, and only the two flags below depend on this cycle's grant.
    always_comb begin
      for (int v = 0; v < NUM_VCS; v++) begin
        credit_now[v] = credit_count[v];
        if (credit_in[v] && !taken[v]) begin
          credit_now[v] = credit_count[v] + 1'b1;
        end else if (taken[v] && !credit_in[v]) begin
          credit_now[v] = credit_count[v] - 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_in        <= '0;
        taken            <= '0;
        credit_available <= '0;
        credit_plenty    <= '0;
        vc_free          <= '1;
        for (int v = 0; v < NUM_VCS; v++) begin
          credit_count[v] <= '0;
        end
      end else begin
        credit_in <= tx_credit[o][NUM_VCS-1:0];
        taken     <= take;
        for (int v = 0; v < NUM_VCS; v++) begin
          credit_count[v]     <= credit_now[v];
          credit_available[v] <= tx_credit[o][v] || credit_plenty[v]
                              || (credit_available[v] && !take[v]);
          credit_plenty[v] <= (credit_now[v] >= COUNT_BITS'(3))
                           || ((credit_now[v] == COUNT_BITS'(2)) && !(take[v] && !tx_credit[o][v]))
                           || ((credit_now[v] == COUNT_BITS'(1)) && tx_credit[o][v] && !take[v]);
          if (take[v] && open_won) begin
            vc_free[v] <= 1'b0;
          end else if (take[v] && close_won) begin
            vc_free[v] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
