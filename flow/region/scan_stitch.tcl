# ==============================================================================
# scan_stitch.tcl  Region top scan chains by clock and location
# ==============================================================================

read_db $::env(RESULTS_DIR)/3_5_place_dp.odb
set block [ord::get_db_block]
set db    [ord::get_db]

global block south_top north_bottom north_top south_bottom west_left west_right east_left east_right
global channel_x spine_y west_x east_x south_y north_y core_left core_right core_bottom core_top
global repeater_master repeater_step repeater_count

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------

# Follows a pin back through clock gates, buffers and inverters to the port
# that drives it.
proc source_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Chains 32 to 37, one a clock
set chain_clocks {clk clk_north clk_south clk_east clk_west hclk}

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set clock [source_port $clock_pin]
  if {$clock ni $chain_clocks} {
    utl::error FLW 30 "[$inst getName]: clock pin traces to '$clock'"
  }
  set group $clock
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set group [[$iterm getInst] getName]
    }
  }
  set location [$inst getLocation]
  dict lappend flops $clock [list [lindex $location 0] [lindex $location 1] $inst $group]
}

# ------------------------------------------------------------------------------
# Scan enable and test enable
# ------------------------------------------------------------------------------

# The scan swap gave every scan flop scan_en, which placement may have buffered.
# A flop that lost it is joined to the port's net again.
set scan_enable [[$block findBTerm scan_en] getNet]
set rejoined 0
dict for {clock members} $flops {
  foreach member $members {
    set enable_pin [[lindex $member 2] findITerm SE]
    if {[source_port $enable_pin] eq "scan_en"} continue
    $enable_pin disconnect
    $enable_pin connect $scan_enable
    incr rejoined
  }
}
utl::info FLW 31 "$rejoined scan enables joined to scan_en"

# A clock gate must open on scan_mode, or its flops stop during shift.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [source_port [$inst findITerm SE]]
  if {$test_enable ne "scan_mode"} {
    utl::error FLW 32 "[$inst getName]: test enable traces to '$test_enable'"
  }
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# The top's flops sit in stations spread over the whole outline, so a group
# is walked in columns of 28 um, up one column and down the next, with bands
# of four rows inside a column alternating in direction.
proc column_order {points} {
  set column [ord::microns_to_dbu 28.0]
  set band   [ord::microns_to_dbu 1.08]
  set keyed {}
  foreach point $points {
    set index [expr {[lindex $point 0] / $column}]
    set row   [expr {[lindex $point 1] / $band}]
    set row_key [expr {$index % 2 ? -$row : $row}]
    set x_key [expr {$row % 2 ? -[lindex $point 0] : [lindex $point 0]}]
    lappend keyed [list $index $row_key $x_key [lindex $point 2]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 3}]
}

# Flops stay together by the cell that drives their clock pin, because hold
# between flops of different gates costs delay cells on the serial input.
# Groups follow each other in columns of 28 um.
proc domain_order {points} {
  set column [ord::microns_to_dbu 28.0]
  set groups [dict create]
  foreach point $points {
    dict lappend groups [lindex $point 3] $point
  }
  set centers {}
  dict for {group members} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / [llength $members]}]
    set index [expr {$x / $column}]
    lappend centers [list $index [expr {$index % 2 ? -$y : $y}] $group]
  }
  set order {}
  foreach center [lsort -integer -index 0 [lsort -integer -index 1 $centers]] {
    lappend order {*}[column_order [dict get $groups [lindex $center 2]]]
  }
  return $order
}

# ------------------------------------------------------------------------------
# Bands and corridors
# ------------------------------------------------------------------------------

proc box_microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

lassign [box_microns [$block getCoreArea]] core_left core_bottom core_right core_top
lassign [box_microns [[$block findInst u_xp_sw] getBBox]] west_left south_bottom west_right south_top
lassign [box_microns [[$block findInst u_xp_ne] getBBox]] east_left north_bottom east_right north_top
set spine_y   [expr {($south_top + $north_bottom) / 2}]
set channel_x [expr {($west_right + $east_left) / 2}]
set north_y   [expr {($north_top + $core_top) / 2}]
set south_y   [expr {($core_bottom + $south_bottom) / 2}]
set west_x    [expr {($core_left + $west_left) / 2}]
set east_x    [expr {($east_right + $core_right) / 2}]

# The band, spine half or channel that holds a point
proc area_of {x y} {
  global south_top north_bottom north_top south_bottom west_left west_right east_left east_right channel_x spine_y
  if {$y >= $north_top} {
    return [expr {$x < $channel_x ? "north_west" : "north_east"}]
  } elseif {$y <= $south_bottom} {
    return [expr {$x < $channel_x ? "south_west" : "south_east"}]
  } elseif {$x <= $west_left} {
    return [expr {$y < $spine_y ? "west_south" : "west_north"}]
  } elseif {$x >= $east_right} {
    return [expr {$y < $spine_y ? "east_south" : "east_north"}]
  } elseif {$y > $south_top && $y < $north_bottom} {
    return [expr {$x < $channel_x ? "spine_west" : "spine_east"}]
  }
  return [expr {$y < $spine_y ? "channel_south" : "channel_north"}]
}

# The corridors are the bands, the spine and the row channels. Their center
# lines meet at nine junctions, and each area lies on one stretch between two.
proc junction {column row} {
  global west_x channel_x east_x south_y spine_y north_y
  return [list [lindex [list $west_x $channel_x $east_x] $column] [lindex [list $south_y $spine_y $north_y] $row]]
}

proc stretch_of {area} {
  switch $area {
    north_west    { return {{0 2} {1 2}} }
    north_east    { return {{1 2} {2 2}} }
    south_west    { return {{0 0} {1 0}} }
    south_east    { return {{1 0} {2 0}} }
    west_south    { return {{0 0} {0 1}} }
    west_north    { return {{0 1} {0 2}} }
    east_south    { return {{2 0} {2 1}} }
    east_north    { return {{2 1} {2 2}} }
    spine_west    { return {{0 1} {1 1}} }
    spine_east    { return {{1 1} {2 1}} }
    channel_south { return {{1 0} {1 1}} }
    channel_north { return {{1 1} {1 2}} }
  }
}

# A point moved onto the center line of its stretch
proc on_line {x y stretch} {
  lassign [junction {*}[lindex $stretch 0]] x0 y0
  lassign [junction {*}[lindex $stretch 1]] x1 y1
  if {$y0 == $y1} {
    return [list $x $y0]
  }
  return [list $x0 $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Shortest way from a to b along the corridors, as a list of points
proc corridor_path {a b} {
  set stretch_a [stretch_of [area_of {*}$a]]
  set stretch_b [stretch_of [area_of {*}$b]]
  set start [on_line {*}$a $stretch_a]
  set end   [on_line {*}$b $stretch_b]
  if {$stretch_a eq $stretch_b} {
    return [list $a $start $end $b]
  }

  # Dijkstra over the nine junctions, entered from either end of a's stretch
  set cost [dict create]
  set previous [dict create]
  foreach node $stretch_a {
    dict set cost $node [distance $start [junction {*}$node]]
    dict set previous $node start
  }
  set done {}
  while {1} {
    set best ""
    dict for {node value} $cost {
      if {$node in $done} continue
      if {$best eq "" || $value < [dict get $cost $best]} {
        set best $node
      }
    }
    if {$best eq ""} break
    lappend done $best
    lassign $best column row
    foreach {dc dr} {1 0 -1 0 0 1 0 -1} {
      set next [list [expr {$column + $dc}] [expr {$row + $dr}]]
      if {[lindex $next 0] < 0 || [lindex $next 0] > 2 || [lindex $next 1] < 0 || [lindex $next 1] > 2} continue
      set value [expr {[dict get $cost $best] + [distance [junction {*}$best] [junction {*}$next]]}]
      if {![dict exists $cost $next] || $value < [dict get $cost $next]} {
        dict set cost $next $value
        dict set previous $next $best
      }
    }
  }
  set last ""
  foreach node $stretch_b {
    set value [expr {[dict get $cost $node] + [distance [junction {*}$node] $end]}]
    if {$last eq "" || $value < $best_value} {
      set last $node
      set best_value $value
    }
  }
  set nodes {}
  for {set node $last} {$node ne "start"} {set node [dict get $previous $node]} {
    set nodes [linsert $nodes 0 [junction {*}$node]]
  }
  return [list $a $start {*}$nodes $end $b]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Within a band or spine half, flops are walked in slices of 2.16 um along
# the direction of travel, each slice across and back alternately.
proc area_order {points axis direction} {
  set slice [ord::microns_to_dbu 2.16]
  set keyed {}
  foreach point $points {
    lassign $point x y inst
    set along  [expr {$axis eq "x" ? $x : $y}]
    set across [expr {$axis eq "x" ? $y : $x}]
    set along [expr {$direction * $along}]
    set index [expr {int(floor(double($along) / $slice))}]
    lappend keyed [list $index [expr {$index % 2 ? -$across : $across}] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Flops of one clock by area
proc by_area {points} {
  set areas [dict create]
  foreach point $points {
    lassign $point x y
    dict lappend areas [area_of [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] $point
  }
  return $areas
}

# The clk chain enters at the east end of the spine, tours the bands and
# leaves at the west end, so that no link crosses a partition. Each band
# chain runs from its scan_in pin to its scan_out pin.
set tours {
  clk       {east_south y -1  south_east x -1  south_west x -1  west_south y 1  west_north y 1
             north_west x 1   north_east x 1   east_north y -1  spine_east x -1  spine_west x -1}
  clk_north {north_west x 1  north_east x 1}
  clk_south {south_west x 1  south_east x 1}
  clk_east  {east_south y 1  east_north y 1}
  clk_west  {west_south y 1  west_north y 1}
}

set chains [dict create]
foreach clock $chain_clocks chain {32 33 34 35 36 37} {
  if {![dict exists $flops $clock]} {
    utl::error FLW 33 "no scan flops on $clock"
  }
  if {![dict exists $tours $clock]} {
    dict set chains $chain [domain_order [dict get $flops $clock]]
    continue
  }
  set areas [by_area [dict get $flops $clock]]
  set order {}
  foreach {area axis direction} [dict get $tours $clock] {
    if {[dict exists $areas $area]} {
      lappend order {*}[area_order [dict get $areas $area] $axis $direction]
      dict unset areas $area
    }
  }
  if {[dict size $areas]} {
    utl::error FLW 36 "$clock has scan flops outside its tour: [dict keys $areas]"
  }
  dict set chains $chain $order
}

# A chain must not end on a synchronizer's first stage, whose output would
# then also reach a port. Such a flop trades places with an earlier one.
proc first_stage {inst} {
  return [string match {*.stage$*} [$inst getName]]
}

dict for {chain order} $chains {
  if {![first_stage [lindex $order end]]} continue
  for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $order $index]]} break
  }
  if {$index < 0} {
    utl::error FLW 34 "chain $chain holds only first stages"
  }
  set last [lindex $order end]
  lset order end [lindex $order $index]
  lset order $index $last
  dict set chains $chain $order
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# Places a new buffer on the pin that it serves, for the legalizer to move.
proc port_buffer {block master name bterm} {
  set buffer [odb::dbInst_create $block $master $name]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# Each flop's serial input takes the previous flop's QN, so every flop
# inverts the shifted bit. The shift simulation expects that.
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain order} $chains {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set input_net [$scan_in getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block scan_in_net_$chain]
    $scan_in connect $input_net
  }
  set input_buffer [port_buffer $block $buffer_master scan_in_buffer_$chain $scan_in]
  [$input_buffer findITerm A] connect $input_net
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$input_buffer findITerm Y] connect $previous

  foreach inst $order {
    set serial_in [$inst findITerm SI]
    $serial_in disconnect
    $serial_in connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_[$inst getId]_qn]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low. The port moves to a net of its own, and the
  # tie goes once nothing else reads it.
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  set chain_out [odb::dbNet_create $block scan_out_net_$chain]
  $scan_out connect $chain_out
  set output_buffer [port_buffer $block $buffer_master scan_out_buffer_$chain $scan_out]
  [$output_buffer findITerm A] connect $previous
  [$output_buffer findITerm Y] connect $chain_out

  puts $chain_file "$chain [llength $order] [string map {\\ {}} [[lindex $order end] getName]]"
  utl::info FLW 35 "chain $chain: [llength $order] flops, [source_port [[lindex $order 0] findITerm CLK]]"
}
close $chain_file

# ------------------------------------------------------------------------------
# Repeaters
# ------------------------------------------------------------------------------

# A long link gets repeaters along its corridor path, so that it never
# crosses a partition, where M7 alone is open and no buffer can stand.
# Unrepeated scan links over the partitions reached 893 ps of slew
# (region-13). The same holds for every other net with one driver and one
# load, such as the region straps and the crosspoints' scan ports. Nets with
# more loads stay in the spine and are left to repair_design.
set repeater_master [$db findMaster BUFx4_ASAP7_75t_R]
set repeater_step   35.0

# Center of a pin. A partition pin is moved half a micron out of the
# partition, onto the corridor in front of it.
proc pin_point {pin} {
  lassign [box_microns [$pin getBBox]] x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  if {[string match *dbITerm* $pin] && [[[$pin getInst] getMaster] isBlock]} {
    lassign [box_microns [[$pin getInst] getBBox]] left bottom right top
    set gaps [list [expr {$x - $left}] [expr {$right - $x}] [expr {$y - $bottom}] [expr {$top - $y}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set x [expr {$left - 0.5}] }
      1 { set x [expr {$right + 0.5}] }
      2 { set y [expr {$bottom - 0.5}] }
      3 { set y [expr {$top + 0.5}] }
    }
  }
  return [list $x $y]
}

# Points every step or less along a path, its end excluded
proc along {path step} {
  set length 0.0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set length [expr {$length + [distance $a $b]}]
  }
  set count [expr {int(ceil($length / $step))}]
  if {$count < 2} {
    return {}
  }
  set spacing [expr {$length / $count}]
  set points {}
  set walked 0.0
  set next $spacing
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set span [distance $a $b]
    while {$span > 0 && $next <= $walked + $span + 1e-6 && [llength $points] < $count - 1} {
      set fraction [expr {($next - $walked) / $span}]
      lappend points [list [expr {[lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $fraction}] \
                           [expr {[lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $fraction}]]
      set next [expr {$next + $spacing}]
    }
    set walked [expr {$walked + $span}]
  }
  return $points
}

# Moves one load of a net behind a run of repeaters
proc repeat {net driver load prefix} {
  global block repeater_master repeater_step repeater_count core_left core_right core_bottom core_top
  set points [along [corridor_path [pin_point $driver] [pin_point $load]] $repeater_step]
  if {![llength $points]} {
    return 0
  }
  $load disconnect
  set input $net
  foreach point $points {
    set repeater [odb::dbInst_create $block $repeater_master ${prefix}_$repeater_count]
    lassign $point x y
    set x [expr {min(max($x, $core_left), $core_right - 1.0)}]
    set y [expr {min(max($y, $core_bottom), $core_top - 0.3)}]
    $repeater setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $input
    set input [odb::dbNet_create $block ${prefix}_net_$repeater_count]
    [$repeater findITerm Y] connect $input
    incr repeater_count
  }
  $load connect $input

  # The netlist names an output port's net after the port, so the port's
  # name moves to the repeated net, or the two nets would join in a loop.
  if {[string match *dbBTerm* $load] && [$net getName] eq [$load getName]} {
    $net rename [$load getName]_source
    $input rename [$load getName]
  }
  return [llength $points]
}

set repeater_count 0
set repeated [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set drivers [lsearch -all -inline -regexp [lmap iterm [$net getITerms] {
    list $iterm [$iterm getIoType]}] {OUTPUT$}]
  set loads [lsearch -all -inline -regexp [lmap iterm [$net getITerms] {
    list $iterm [$iterm getIoType]}] {INPUT$}]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [list $bterm INPUT]
    } else {
      lappend loads [list $bterm OUTPUT]
    }
  }
  if {[llength $drivers] != 1} continue
  set driver [lindex $drivers 0 0]
  if {[string match *dbITerm* $driver] && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue

  # Scan links split off their serial input from a functional net, other
  # nets are repeated when they have a single load.
  foreach entry $loads {
    set load [lindex $entry 0]
    set serial [expr {[string match *dbITerm* $load] && ([[$load getMTerm] getName] eq "SI" ||
                      [string match scan_out_buffer_* [[$load getInst] getName]])}]
    if {!$serial && [llength $loads] != 1} continue
    set kind [expr {$serial ? "scan_repeater" : "bus_repeater"}]
    dict incr repeated $kind [repeat $net $driver $load $kind]
  }
}
dict for {kind count} $repeated {
  utl::info FLW 37 "$count ${kind}s"
}

# ------------------------------------------------------------------------------
# Legalize and save
# ------------------------------------------------------------------------------

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
global_connect

write_db $::env(RESULTS_DIR)/3_place.odb
