# ==============================================================================
# cts_pre.tcl  Region clock trunks, band branches and leaf taps
# ==============================================================================

# Clock wire is estimated on M5 (19 ohm/um) instead of the platform's
# 51 ohm/um, because the trunks run on M4 and M5.
set_wire_rc -clock -layer M5

# ORFS sources hooks inside a procedure, so shared values are global.
global block trunk_master trunk_step channel_x spine_y
global south_top north_bottom north_top south_bottom west_left east_right

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

proc box_microns {box} {
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  return [lmap value $corners {ord::dbu_to_microns $value}]
}

lassign [box_microns [$block getCoreArea]] core_left core_bottom core_right core_top
lassign [box_microns [[$block findInst u_xp_sw] getBBox]] west_left south_bottom west_right south_top
lassign [box_microns [[$block findInst u_xp_ne] getBBox]] east_left north_bottom east_right north_top

# Spine, channel and band centers
set spine_y   [expr {($south_top + $north_bottom) / 2}]
set channel_x [expr {($west_right + $east_left) / 2}]
set north_y   [expr {($north_top + $core_top) / 2}]
set south_y   [expr {($core_bottom + $south_bottom) / 2}]
set west_x    [expr {($core_left + $west_left) / 2}]
set east_x    [expr {($east_right + $core_right) / 2}]

# Register group by band
proc sink_group {x y} {
  global south_top north_bottom north_top south_bottom west_left east_right channel_x spine_y
  if {$y >= $north_top} {
    return [expr {$x < $channel_x ? "north_west" : "north_east"}]
  } elseif {$y <= $south_bottom} {
    return [expr {$x < $channel_x ? "south_west" : "south_east"}]
  } elseif {$x <= $west_left} {
    return [expr {$y < $spine_y ? "west_south" : "west_north"}]
  } elseif {$x >= $east_right} {
    return [expr {$y < $spine_y ? "east_south" : "east_north"}]
  }
  return [expr {$x < $channel_x ? "spine_west" : "spine_east"}]
}

proc centroid {members} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set x  [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  return [list $x $y]
}

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------

set trunk_master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
set trunk_step   $::env(CTS_TRUNK_STEP)

# Trunk buffer centered at x y
# Its output net is named with an _out suffix, because a net and a cell of
# one name break the netlist.
proc trunk_buffer {name x y input} {
  global block trunk_master
  set inst   [odb::dbInst_create $block $trunk_master $name]
  set left   [expr {$x - [ord::dbu_to_microns [$trunk_master getWidth]] / 2}]
  set bottom [expr {$y - [ord::dbu_to_microns [$trunk_master getHeight]] / 2}]
  $inst setLocation [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input

  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Buffer run along a path
# The buffers are spaced evenly, at most trunk_step apart, and the last one
# sits on the final point.
proc trunk_run {name points input} {
  global trunk_step
  set net   $input
  set index 0
  lassign [lindex $points 0] x0 y0
  foreach point [lrange $points 1 end] {
    lassign $point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count  [expr {max(1, int(ceil($length / $trunk_step)))}]
    for {set step 1} {$step <= $count} {incr step} {
      set x   [expr {$x0 + ($x1 - $x0) * $step / $count}]
      set y   [expr {$y0 + ($y1 - $y0) * $step / $count}]
      set net [trunk_buffer ${name}_$index $x $y $net]
      incr index
    }
    set x0 $x1
    set y0 $y1
  }
  return $net
}

# Sinks onto a new net
proc move_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# ------------------------------------------------------------------------------
# Trunks
# ------------------------------------------------------------------------------

# Each trunk runs from its port to a center, where it splits into a root for
# the partition pins and a root for the registers. The balance after the
# tree pads one of these two roots.

# Band hubs of clk
set hub(north) [list $channel_x $north_y]
set hub(south) [list $channel_x $south_y]
set hub(west)  [list $west_x $spine_y]
set hub(east)  [list $east_x $spine_y]

set tap_nets {}
foreach {clock band} {clk spine clk_north north clk_south south clk_east east clk_west west} {
  set clock_net [$block findNet $clock]

  # Sinks
  set groups         [dict create]
  set partition_pins [dict create]
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    lassign [box_microns [$iterm getBBox]] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    if {[[$inst getMaster] isBlock]} {
      dict set partition_pins $iterm [list $x $y]
    } else {
      dict lappend groups [sink_group $x $y] [list $iterm $x $y]
    }
    $iterm disconnect
  }

  # A group of fewer than 8 registers away from the clock's own band (a
  # reset synchronizer near its port) joins the nearest large group.
  dict for {group members} $groups {
    if {[llength $members] >= 8 || [dict size $groups] == 1} continue
    lassign [centroid $members] x y
    set nearest ""
    dict for {other others} $groups {
      if {$other eq $group || [llength $others] < 8} continue
      lassign [centroid $others] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $other
        set best    $distance
      }
    }
    dict lappend groups $nearest {*}$members
    dict unset groups $group
  }

  # Port to center
  set port_pin [lindex [[$block findBTerm $clock] getBPins] 0]
  lassign [box_microns [$port_pin getBBox]] x1 y1 x2 y2
  set port_x [expr {min(max(($x1 + $x2) / 2, $core_left + 1.0), $core_right - 1.0)}]
  set port_y [expr {min(max(($y1 + $y2) / 2, $core_bottom + 1.0), $core_top - 1.0)}]
  set port   [list $port_x $port_y]
  switch $band {
    spine { set center [list $channel_x $spine_y] }
    north { set center [list $port_x $north_y] }
    south { set center [list $port_x $south_y] }
    east  { set center [list $east_x $port_y] }
    west  { set center [list $west_x $port_y] }
  }
  set first         [trunk_buffer ${clock}_trunk_port {*}$port $clock_net]
  set center_net    [trunk_run ${clock}_trunk_center [list $port $center] $first]
  set pins_net      [trunk_buffer ${clock}_trunk_pins_root {*}$center $center_net]
  set registers_net [trunk_buffer ${clock}_trunk_registers_root {*}$center $center_net]

  # Partition clock pins
  # On clk the inner clk pins of a pair share one branch into the spine between
  # them, and the two row clock pins share one to their row channel.
  set targets    [dict create]
  set pin_groups [dict create]
  dict for {iterm location} $partition_pins {
    lassign $location x y
    if {$band eq "spine"} {
      if {[[$iterm getMTerm] getName] eq "clk"} {
        set target [list $x $spine_y]
        set name   [expr {$x < $channel_x ? "inner_west" : "inner_east"}]
      } else {
        set target [list $channel_x $y]
        set name   [expr {$y > $spine_y ? "row_north" : "row_south"}]
      }
    } else {
      set name [[$iterm getInst] getName]
      switch $band {
        north - south { set target [list $x [lindex $center 1]] }
        east - west   { set target [list [lindex $center 0] $y] }
      }
    }
    dict set targets $name $target
    dict lappend pin_groups $name $iterm
  }
  dict for {name target} $targets {
    set net [trunk_run ${clock}_trunk_$name [list $center $target] $pins_net]
    move_pins [dict get $pin_groups $name] $net
  }

  # Register branches
  # On clk, four buffers beside the register root feed the north and south
  # channels and the two spine halves. Each branch ends at the centroid of its
  # group, where a tap buffer drives the group's leaves.
  set branch_roots [dict create]
  if {$band eq "spine"} {
    foreach side {north south west east} {
      dict set branch_roots $side [trunk_buffer ${clock}_trunk_${side}_root {*}$center $registers_net]
    }
  }
  dict for {group members} $groups {
    lassign [split $group _] area half
    lassign [centroid $members] x y
    if {$band ne "spine"} {
      set root $registers_net
      switch $area {
        north - south { set points [list $center [list $x [lindex $center 1]]] }
        east - west   { set points [list $center [list [lindex $center 0] $y]] }
        default       { set points [list $center [list $x $y]] }
      }
    } elseif {$area eq "spine"} {
      set root   [dict get $branch_roots $half]
      set points [list $center [list $x $spine_y]]
    } else {
      set root [dict get $branch_roots $area]
      switch $area {
        north - south { set points [list $center $hub($area) [list $x [lindex $hub($area) 1]]] }
        east - west   { set points [list $center $hub($area) [list [lindex $hub($area) 0] $y]] }
      }
    }
    set tap [trunk_run ${clock}_trunk_$group $points $root]
    $tap rename ${clock}_tap_$group
    move_pins [lmap member $members {lindex $member 0}] $tap
    lappend tap_nets ${clock}_tap_$group
    utl::info FLW 51 [format "%-9s tap %-11s %4d registers at %6.1f %6.1f" $clock $group [llength $members] $x $y]
  }

  # Every sink on the tree
  set sinks [dict keys $partition_pins]
  foreach members [dict values $groups] {
    foreach member $members {
      lappend sinks [lindex $member 0]
    }
  }
  set loose 0
  foreach iterm $sinks {
    if {[$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
  if {$loose} {
    utl::error FLW 55 "$loose sinks of $clock are on no net"
  }
}

# ------------------------------------------------------------------------------
# Tap check
# ------------------------------------------------------------------------------

# The tree builder must be given exactly these nets, or it buffers the
# trunks again.
if {[lsort $tap_nets] ne [lsort [lsearch -all -inline -not $::env(CTS_CLOCK_TAPS) hclk]]} {
  utl::error FLW 50 "clock taps [lsort $tap_nets] differ from CTS_CLOCK_TAPS"
}
