# ==============================================================================
# clock_tree_dump.tcl  Region clk tree as lines for its picture
# ==============================================================================

read_db $::env(CLOCK_TREE_DATABASE)
set block  [ord::get_db_block]
set stream [open $::env(CLOCK_TREE_DUMP) w]

proc microns {values} {
  return [lmap value $values {format %.2f [ord::dbu_to_microns $value]}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [microns [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Buffers of the top's clk tree by their part in it
proc kind {inst} {
  set name [$inst getName]
  switch -glob $name {
    clk_trunk_port - clk_trunk_center_* - clk_trunk_pins_root - clk_trunk_registers_root { return trunk }
    clk_trunk_inner_* - clk_trunk_row_* - clk_pin_* { return pins }
    clk_balance_* - clk_tap_*_pad_* - clk_leaf_* { return pad }
    clk_trunk_* { return branch }
    clkbuf_*clk_tap_* { return leaf }
  }
  return ""
}

set die [$block getDieArea]
puts $stream "die [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $stream "partition [$inst getName] [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
  }
}

# Every buffer of the tree, and a line from it to each of its loads
foreach inst [$block getInsts] {
  set kind [kind $inst]
  if {$kind eq ""} continue
  puts $stream "buffer $kind [center $inst]"
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} {
      set box [$iterm getBBox]
      set point [microns [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
    } elseif {[kind $load] ne "" || $kind eq "leaf"} {
      set point [center $load]
    } else {
      continue
    }
    puts $stream "wire $kind [center $inst] $point"
  }
}

# The port's net to the first buffer
set port [lindex [[$block findBTerm clk] getBPins] 0]
set box [$port getBBox]
set first [[lindex [[$block findNet clk] getITerms] 0] getInst]
puts $stream "wire trunk [microns [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]] [center $first]"
close $stream
