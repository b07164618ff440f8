# ==============================================================================
# pins.tcl  Crosspoint pin plan by interface and edge
# ==============================================================================

source [file join [file dirname [info script]] geometry.tcl]

global track_offset track_pitch
set track_offset 0.012
set track_pitch  0.048

# The grid's M5 straps cross the outer and inner edges, so M5 pins skip the
# tracks that they cover (on_strap in geometry.tcl).

# ------------------------------------------------------------------------------
# Pin lists
# ------------------------------------------------------------------------------

# Fields of one link direction, in the order that they run along an edge
proc link_pins {prefix direction} {
  set pins [list ${prefix}_${direction}_valid ${prefix}_${direction}_vc\[0\] ${prefix}_${direction}_vc\[1\] \
                 ${prefix}_${direction}_head ${prefix}_${direction}_tail]
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend pins ${prefix}_${direction}_data\[$bit\]
  }
  for {set vc 0} {$vc < 4} {incr vc} {
    lappend pins ${prefix}_${direction}_credit\[$vc\]
  }
  return $pins
}

proc interleave {first second} {
  set pins {}
  foreach a $first b $second {
    lappend pins $a $b
  }
  return $pins
}

proc bus_pins {name width} {
  set pins {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins ${name}\[$bit\]
  }
  return $pins
}

# ------------------------------------------------------------------------------
# Placement along an edge
# ------------------------------------------------------------------------------

# Places pins one after the other from start, every step um, on tracks of the
# edge's layer: M5 on the outer and inner edges, M4 on the row edges.
proc place_edge {pins edge start step} {
  global die_width die_height track_offset track_pitch
  set position [expr {$track_offset + ceil(($start - $track_offset) / $track_pitch) * $track_pitch}]
  foreach pin $pins {
    if {$edge in {top bottom}} {
      while {[on_strap $position]} {
        set position [expr {$position + $track_pitch}]
      }
    }
    switch $edge {
      top    { set layer M5; set location [list $position $die_height]; set size {0.024 0.2} }
      bottom { set layer M5; set location [list $position 0];            set size {0.024 0.2} }
      west   { set layer M4; set location [list 0 $position];            set size {0.2 0.024} }
      east   { set layer M4; set location [list $die_width $position];   set size {0.2 0.024} }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  return $position
}

proc span {count step} {
  return [expr {$count * $step}]
}

# ------------------------------------------------------------------------------
# Outer edge: outer link and device port
# ------------------------------------------------------------------------------

# Incoming flits land over their pair's channel, outgoing ones beside it.
set step 0.096
set outer_rx [link_pins outer rx]
set outer_center [expr {$outer_left + $pair_width / 2}]
place_edge $outer_rx top [expr {$outer_center - [span [llength $outer_rx] $step] / 2}] $step
set next [place_edge [link_pins outer tx] top [expr {$outer_left + $pair_width + 1.0}] $step]
place_edge {clk_outer outer_rst_n} top [expr {$next + 1.0}] $step

set device_rx [link_pins device rx]
set device_center [expr {$device_left + $pair_width / 2}]
place_edge $device_rx top [expr {$device_center - [span [llength $device_rx] $step] / 2}] $step
place_edge [link_pins device tx] top [expr {$device_left + $pair_width + 1.0}] $step

# ------------------------------------------------------------------------------
# Inner edge: inner link, clock, controller, straps and scan
# ------------------------------------------------------------------------------

# Receive and transmit bits alternate, so the mirrored twin's bus lands one
# pitch over and both meet the spine stations straight. They stand every
# third M5 track, so the span (39.5 um) reaches 6.4 um past each end of the
# inner register file pair: at two tracks the end pins stood over the
# register files, whose M1 to M4 blockage left their nets only M6 under the
# first supply strap, and detailed routing ended with shorts there.
set step 0.144
set inner_pins [interleave [link_pins inner rx] [link_pins inner tx]]
set inner_start [expr {$inner_left + $pair_width / 2 - [span [llength $inner_pins] $step] / 2}]
set inner_end [place_edge $inner_pins bottom $inner_start $step]

set step 0.096

set control_pins [concat clk rst_n ctrl_withhold ctrl_load \
  [bus_pins ctrl_window_boundary 6] [bus_pins ctrl_window_internal 6] [bus_pins ctrl_window_device 6] \
  ctrl_drained ctrl_error_credit ctrl_error_closed]
place_edge $control_pins bottom [expr {$inner_end + 1.0}] $step

set test_pins [concat strap_column strap_row [bus_pins strap_region_x 2] [bus_pins strap_region_y 2] \
  strap_west_pair strap_east_pair scan_en scan_mode [bus_pins scan_in 8] [bus_pins scan_out 8]]
place_edge $test_pins bottom [expr {$inner_start - 1.0 - [span [llength $test_pins] $step]}] $step

# ------------------------------------------------------------------------------
# Row edges
# ------------------------------------------------------------------------------

# A transmit pin sits at the height of the matching receive pin on the other
# edge, so the row bus crosses the channel to the pair partner straight.
set step 0.048
set west_pins [concat [interleave [link_pins west rx] [link_pins west tx]] clk_west west_rst_n]
set east_pins [concat [interleave [link_pins east tx] [link_pins east rx]] clk_east east_rst_n]
set row_start [expr {($row_gap_bottom + $row_gap_top) / 2 - [span [llength $west_pins] $step] / 2}]
place_edge $west_pins west $row_start $step
place_edge $east_pins east $row_start $step
