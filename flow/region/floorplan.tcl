# ==============================================================================
# floorplan.tcl  Region partitions, channels and pin plan
# ==============================================================================

# ORFS sources hooks inside a procedure, so shared sizes are global.
global die_width die_height track_offset track_pitch strap_pitch strap_origin strap_low strap_high

set block      [ord::get_db_block]
set die        [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# Bands for the stations along every edge, and the least plain channel
# between the two partitions of a pair. The spine takes the rest.
set edge_band   10.0
set row_channel 10.0

set partition [[ord::get_db] findMaster crosspoint]
set partition_width  [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]

# Corners sit on the 0.048 um grid so that partition pins stay on the top's
# M4 and M5 tracks, also when mirrored (the partition is 2475 tracks tall).
# The pair's spacing is a whole number of M5 strap pairs (10.8 um), so the
# top's straps keep the same phase over both partitions' pins.
proc snap_to_track {value} {
  return [expr {round($value / 0.048) * 0.048}]
}

set pair_spacing [expr {10.8 * ceil(($partition_width + $row_channel) / 10.8)}]
set west_x  [snap_to_track [expr {($die_width - $pair_spacing - $partition_width) / 2}]]
set east_x  [expr {$west_x + $pair_spacing}]
set south_y [snap_to_track $edge_band]
set north_y [snap_to_track [expr {$die_height - $edge_band - $partition_height}]]
set spine   [expr {$north_y - $south_y - $partition_height}]
set row_channel [expr {$east_x - $west_x - $partition_width}]
utl::info FLW 20 [format "spine %.3f um, row channel %.3f um, edge bands %.3f um" $spine $row_channel $edge_band]

# The north pair stands unflipped and the south pair mirrors it across the
# spine, so every partition's inner edge faces the spine.
foreach {name x y orientation} [list u_xp_nw $west_x $north_y R0 u_xp_ne $east_x $north_y R0 \
                                     u_xp_sw $west_x $south_y MX u_xp_se $east_x $south_y MX] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set track_offset 0.012
set track_pitch  0.048
set strap_pitch  5.4
set strap_origin [expr {fmod($west_x, $strap_pitch)}]
set strap_low    0.19
set strap_high   0.60

# Places a region pin at the coordinate of the partition pin that it feeds,
# on the same layer, so each link runs straight through its station.
proc place_facing {pin instance partition_pin edge} {
  global die_width die_height
  set block [ord::get_db_block]
  set box [[[$block findInst $instance] findITerm $partition_pin] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch $edge {
    north { place_pin -pin_name $pin -layer M5 -location [list $x $die_height] -pin_size {0.024 0.2} -force_to_die_boundary }
    south { place_pin -pin_name $pin -layer M5 -location [list $x 0]           -pin_size {0.024 0.2} -force_to_die_boundary }
    west  { place_pin -pin_name $pin -layer M4 -location [list 0 $y]           -pin_size {0.2 0.024} -force_to_die_boundary }
    east  { place_pin -pin_name $pin -layer M4 -location [list $die_width $y]  -pin_size {0.2 0.024} -force_to_die_boundary }
  }
}

# Places pins in a row from start, every step um, skipping the tracks under
# the M5 straps, which keep the partitions' phase
proc place_row {pins edge start step} {
  global die_width die_height track_offset track_pitch strap_pitch strap_origin strap_low strap_high
  set position [expr {$track_offset + ceil(($start - $track_offset) / $track_pitch) * $track_pitch}]
  foreach pin $pins {
    if {$edge in {north south}} {
      while {fmod($position - $strap_origin + $strap_pitch, $strap_pitch) > $strap_low &&
             fmod($position - $strap_origin + $strap_pitch, $strap_pitch) < $strap_high} {
        set position [expr {$position + $track_pitch}]
      }
    }
    switch $edge {
      north { place_pin -pin_name $pin -layer M5 -location [list $position $die_height] -pin_size {0.024 0.2} -force_to_die_boundary }
      south { place_pin -pin_name $pin -layer M5 -location [list $position 0]           -pin_size {0.024 0.2} -force_to_die_boundary }
      west  { place_pin -pin_name $pin -layer M4 -location [list 0 $position]           -pin_size {0.2 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $pin -layer M4 -location [list $die_width $position]  -pin_size {0.2 0.024} -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
  return $position
}

# Links and device ports, over the partition pins that they reach
foreach {link instance port edge} {
  nw_north  u_xp_nw outer  north   ne_north  u_xp_ne outer  north
  sw_south  u_xp_sw outer  south   se_south  u_xp_se outer  south
  nw_west   u_xp_nw west   west    sw_west   u_xp_sw west   west
  ne_east   u_xp_ne east   east    se_east   u_xp_se east   east
  nw_device u_xp_nw device north   ne_device u_xp_ne device north
  sw_device u_xp_sw device south   se_device u_xp_se device south
} {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string first ${link}_ $name] != 0} continue
    place_facing $name $instance ${port}_[string range $name [string length ${link}_] end] $edge
  }
}

# Neighbor clocks and resets beside their edge's links
set north_center [expr {$die_width / 2}]
place_row {clk_north north_rst_n} north $north_center 0.096
place_row {clk_south south_rst_n} south $north_center 0.096

set spine_bottom [expr {$south_y + $partition_height}]
place_row {clk_west west_rst_n} west [expr {$spine_bottom + 1.0}] 0.096
place_row {clk_east east_rst_n} east [expr {$spine_bottom + 1.0}] 0.096

# Spine ends: AHB-Lite on the west, clocks, controls and scan on the east
set bus_pins {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(hsel|haddr|htrans|hwrite|hsize|hburst|hprot|hwdata|hready|hreadyout|hrdata|hresp)} [$bterm getName]]} {
    lappend bus_pins [$bterm getName]
  }
}
set west_end [place_row [concat hclk hresetn [lsort -dictionary $bus_pins]] west [expr {$spine_bottom + 2.0}] 0.096]

set control_pins {clk rst_n freq_req freq_target[0] freq_target[1] freq_ack
                  region_x[0] region_x[1] region_y[0] region_y[1] scan_en scan_mode}
set east_end [place_row $control_pins east [expr {$spine_bottom + 2.0}] 0.096]

# Scan pins stand near the ends of their chains. The west crosspoints' chains
# (0 to 7, 16 to 23) have their pins at the west end of the spine and the
# east ones' at the east end. The clk chain enters at the east end, tours
# the bands and leaves at the west end, beside the hclk chain. Each band
# chain enters and leaves through its own edge, beside its two station
# groups, in gaps of the link pins.
set west_scan {}
set east_scan {}
for {set chain 0} {$chain < 32} {incr chain} {
  if {($chain / 8) % 2 == 0} {
    lappend west_scan scan_in\[$chain\] scan_out\[$chain\]
  } else {
    lappend east_scan scan_in\[$chain\] scan_out\[$chain\]
  }
}
lappend east_scan {scan_in[32]}
lappend west_scan {scan_out[32]} {scan_in[37]} {scan_out[37]}
place_row $west_scan west [expr {$west_end + 0.5}] 0.096
place_row $east_scan east [expr {$east_end + 0.5}] 0.096

set band_gap_low  88.0
set band_gap_high [expr {$die_width - 70.0}]
place_row {scan_in[33]} north $band_gap_low  0.096
place_row {scan_out[33]} north $band_gap_high 0.096
place_row {scan_in[34]} south $band_gap_low  0.096
place_row {scan_out[34]} south $band_gap_high 0.096
place_row {scan_in[35]} east 80.0 0.096
place_row {scan_out[35]} east [expr {$die_height - 80.0}] 0.096
place_row {scan_in[36]} west 80.0 0.096
place_row {scan_out[36]} west [expr {$die_height - 80.0}] 0.096
