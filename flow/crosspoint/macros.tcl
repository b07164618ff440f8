# ==============================================================================
# macros.tcl  Register file placement and pin channel keep-outs
# ==============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# ------------------------------------------------------------------------------
# Find each register file's buffer
# ------------------------------------------------------------------------------

# Walks back from a pin through at most depth cells to the link port that
# feeds it, and returns that port's name.
proc feeding_port {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[string match *_rx_data* [$bterm getName]]} {
      return [$bterm getName]
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    foreach input [[$driver getInst] getITerms] {
      if {![$input isInputSignal]} continue
      set port [feeding_port $input [expr {$depth - 1}]]
      if {$port ne ""} {
        return $port
      }
    }
  }
  return ""
}

set pairs [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  set port [feeding_port [$inst findITerm {wdata_in[0]}] 4]
  if {![regexp {^(outer|inner|west|east|device)_rx_data\[(\d+)\]$} $port -> buffer bit]} {
    utl::error FLW 1 "[$inst getName]: no link port feeds wdata_in\[0\]"
  }
  dict lappend pairs $buffer [list $bit $inst]
}
foreach buffer {outer inner west east device} {
  if {![dict exists $pairs $buffer] || [llength [dict get $pairs $buffer]] != 2} {
    utl::error FLW 2 "buffer $buffer does not hold exactly two register files"
  }
}

# ------------------------------------------------------------------------------
# Place the pairs
# ------------------------------------------------------------------------------

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Outer and inner pairs face their pins across the channel, so the left
# macro is mirrored.
foreach {buffer left y} [list outer $outer_left $top_y device $device_left $top_y inner $inner_left $inner_y] {
  lassign [lsort -integer -index 0 [dict get $pairs $buffer]] low high
  place_sram [lindex $low 1]  $left $y MY
  place_sram [lindex $high 1] [expr {$left + $sram_width + $pair_channel}] $y R0
}

# Row stacks sit on their edge with the pins toward the middle.
lassign [lsort -integer -index 0 [dict get $pairs west]] low high
place_sram [lindex $low 1]  0 $row_bottom MY
place_sram [lindex $high 1] 0 $row_gap_top MY
lassign [lsort -integer -index 0 [dict get $pairs east]] low high
place_sram [lindex $low 1]  [expr {$core_width - $sram_width}] $row_bottom R0
place_sram [lindex $high 1] [expr {$core_width - $sram_width}] $row_gap_top R0

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Rows are cut out of each channel as well as blocked, so that no tap, end
# cap or rail lands in it.
proc cut_rows {block x1 y1 x2 y2} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
    set site  [$row getSite]
    set pitch [$site getWidth]
    set name  [$row getName]
    set orient [$row getOrient]
    set left_sites  [expr {max(0, ($x1 - [$box xMin]) / $pitch)}]
    set right_start [expr {[$box xMin] + (($x2 - [$box xMin] + $pitch - 1) / $pitch) * $pitch}]
    set right_sites [expr {max(0, ([$box xMax] - $right_start) / $pitch)}]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_left $site [$box xMin] [$box yMin] $orient HORIZONTAL $left_sites $pitch
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_right $site $right_start [$box yMin] $orient HORIZONTAL $right_sites $pitch
    }
  }
}

dict for {buffer boxes} $keepouts {
  foreach box $boxes {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
    cut_rows $block $x1 $y1 $x2 $y2
  }
}
