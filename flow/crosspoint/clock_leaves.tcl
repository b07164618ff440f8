# ==============================================================================
# clock_leaves.tcl  Far clock leaf buffers and their moves
# ==============================================================================

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Leaf buffers that stand farther than the distance (um) from the center of
# their registers, each as {buffer input_net output_net target_x target_y}.
# The target lies halfway between the buffer's driver and its registers, so
# that the input and output wires share the distance.
proc far_leaf_moves {block far_distance} {
  set moves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue

    set xs {}
    set ys {}
    set registers 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      lassign [box_center [[$iterm getInst] getBBox]] x y
      lappend xs $x
      lappend ys $y
      if {[[$iterm getMTerm] getName] eq "CLK" && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers < 4} continue

    set sink_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set sink_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [box_center [$buffer getBBox]] buffer_x buffer_y
    set distance [ord::dbu_to_microns [expr {abs($buffer_x - $sink_x) + abs($buffer_y - $sink_y)}]]
    if {$distance < $far_distance} continue

    set input_net [[$buffer findITerm A] getNet]
    set source [driver_of $input_net]
    if {$source eq "NULL"} {
      utl::error FLW 80 "clock buffer [$buffer getName] has no driver on its input"
    }
    lassign [box_center [[$source getInst] getBBox]] source_x source_y
    lappend moves [list $buffer $input_net $net [expr {($source_x + $sink_x) / 2}] [expr {($source_y + $sink_y) / 2}]]
    utl::info FLW 81 [format "%s stands %.1f um from its %d registers" [$buffer getName] $distance $registers]
  }
  return $moves
}

# Places each buffer at its target, unlegalized, and returns the buffers
proc place_leaf_moves {moves} {
  set moved {}
  foreach move $moves {
    lassign $move buffer input_net output_net target_x target_y
    set width  [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    $buffer setLocation [expr {$target_x - $width / 2}] [expr {$target_y - $height / 2}]
    $buffer setPlacementStatus PLACED
    lappend moved $buffer
  }
  return $moved
}
