# ==============================================================================
# region_eco.tcl  WINDOW read-back and ID revision on the routed region
# ==============================================================================

# The frozen region's final database is changed in place of a new layout.
# Cells are found by query, new cells go into fill beside the pins that they
# serve, and only the nets whose pins changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set block [ord::get_db_block]
set report [open $::env(ECO_CHANGES) w]

# The global router follows every net that the edits touch
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

proc record {args} {
  global report
  puts $report [join $args " "]
  utl::info FLW 70 [join $args " "]
}

proc fail {message} {
  utl::error FLW 71 $message
}

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "port $name is not in the database"
  }
  return [$bterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "net [$net getName] has no driving cell"
}

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# The net that the input buffer of a port drives
proc buffered_input {name} {
  set sinks [net_sinks [port_net $name]]
  if {[llength $sinks] != 1} {
    fail "port $name has [llength $sinks] loads, not one input buffer"
  }
  set buffer [[lindex $sinks 0] getInst]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  fail "input buffer [$buffer getName] of $name drives no net"
}

# ------------------------------------------------------------------------------
# Placement in fill
# ------------------------------------------------------------------------------

# Filler and decap cells are the free space of the finished rows
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc is_fill {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match FILLER* $name] || [string match DECAP* $name]}]
}

# Runs of abutting fill cells in each row, as {y orient x_start x_end cells}
proc fill_runs {} {
  global block
  set by_row [dict create]
  foreach inst [$block getInsts] {
    if {![is_fill $inst]} continue
    lassign [$inst getLocation] x y
    dict lappend by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }
  set runs {}
  foreach y [dict keys $by_row] {
    set cells [lsort -integer -index 0 [dict get $by_row $y]]
    set start ""
    foreach cell $cells {
      lassign $cell x1 x2 inst
      if {$start ne "" && $x1 == $end} {
        set end $x2
        lappend members $inst
        continue
      }
      if {$start ne ""} {
        lappend runs [list $y $orient $start $end $members]
      }
      set start $x1
      set end $x2
      set members [list $inst]
      set orient [$inst getOrient]
    }
    if {$start ne ""} {
      lappend runs [list $y $orient $start $end $members]
    }
  }
  return $runs
}

# Centre of the pins on the nets of an unplaced cell
proc pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE"} continue
      if {![$owner isPlaced]} continue
      lassign [$other getAvgXY] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    fail "cell [$inst getName] has no placed pin to stand beside"
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# The fill cells that a new cell replaces are removed, and the gaps beside
# it are filled again by filler_placement, which leaves every other cell
# where it is.
proc fill_cells {} {
  global block
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  return $cells
}

# M1 and M2 shapes of the routed nets that stay, within a window. A new
# cell under one of them left its pins without access, and the router
# shorted them (one short on M2 that 16 iterations did not clear).
proc low_wires {x1 y1 x2 y2} {
  global block changed_nets
  set iterator [odb::new_dbWirePathItr]
  set path     [odb::new_dbWirePath]
  set shape    [odb::new_dbWirePathShape]
  set boxes {}
  foreach net [$block getNets] {
    if {[dict exists $changed_nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $shape]} {
        set item [$shape cget -shape]
        if {[$item xMin] > $x2 || [$item xMax] < $x1 || [$item yMin] > $y2 || [$item yMax] < $y1} continue
        if {![$item isVia] && [[$item getTechLayer] getName] ni {M1 M2}} continue
        lappend boxes [list [$item xMin] [$item yMin] [$item xMax] [$item yMax]]
      }
    }
  }
  return $boxes
}

proc covered {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1} {
      return 1
    }
  }
  return 0
}

proc place_in_fill {inst} {
  global site_width
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [pin_centre $inst] target_x target_y
  set reach [ord::microns_to_dbu 20.0]
  set wires [low_wires [expr {$target_x - $reach}] [expr {$target_y - $reach}] \
                       [expr {$target_x + $reach}] [expr {$target_y + $reach}]]
  set best ""
  foreach run [fill_runs] {
    lassign $run y orient start end members
    if {$end - $start < $width || abs($y - $target_y) > $reach} continue
    for {set x $start} {$x + $width <= $end} {incr x $site_width} {
      set distance [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
      if {$best ne "" && $distance >= [lindex $best 0]} continue
      if {[covered $wires $x $y [expr {$x + $width}] [expr {$y + $height}]]} continue
      set best [list $distance $x $y $orient $members]
    }
  }
  if {$best eq ""} {
    fail "no fill run within 20 um of its pins is free of wires for [$inst getName]"
  }
  lassign $best distance x y orient members
  set removed {}
  foreach fill $members {
    lassign [$fill getLocation] fill_x
    set fill_end [expr {$fill_x + [[$fill getMaster] getWidth]}]
    if {$fill_end <= $x || $fill_x >= $x + $width} continue
    lappend removed [$fill getName]
    odb::dbInst_destroy $fill
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  record placed [$inst getName] [[$inst getMaster] getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [format "%.1f" [ord::dbu_to_microns $distance]] um from its pins
}

proc add_cell {master_name name} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "cell $master_name is not in the libraries"
  }
  set inst [odb::dbInst_create $block $master $name]
  record added $name $master_name
  return $inst
}

# A net named as a cell reads in SPEF as that cell's pin, so the output
# nets of the new cells carry a suffix of their own
proc add_net {name} {
  global block
  set net [odb::dbNet_create $block ${name}_output]
  record net_added ${name}_output
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

set changed_nets [dict create]
proc touch {net} {
  global changed_nets
  dict set changed_nets [$net getName] $net
}

# ------------------------------------------------------------------------------
# ID revision
# ------------------------------------------------------------------------------

# ID[9:8] goes from 01 to 10, and no other register uses those bits. The
# read register of hrdata[8] now drives hrdata[9], and the tie cell of
# hrdata[9] drives hrdata[8], so no cell is added.
set id_low  [port_net {hrdata[8]}]
set id_high [port_net {hrdata[9]}]
set low_driver  [net_driver $id_low]
set high_driver [net_driver $id_high]
if {![string match TIELO* [[[$high_driver getInst] getMaster] getName]]} {
  fail "hrdata\[9\] is driven by [[[$high_driver getInst] getMaster] getName], not a tie-low cell"
}
if {[string match TIE* [[[$low_driver getInst] getMaster] getName]]} {
  fail "hrdata\[8\] is driven by a tie cell"
}
$low_driver disconnect
$high_driver disconnect
$low_driver connect $id_high
$high_driver connect $id_low
record swapped {hrdata[8]} {hrdata[9]} [[$low_driver getInst] getName] [[$high_driver getInst] getName]
touch $id_low
touch $id_high

# ------------------------------------------------------------------------------
# WINDOW write of 0
# ------------------------------------------------------------------------------

# Every use of hwdata[0] in the registers moves to a net that also reads 1
# when a WINDOW write (phase_index[4] set) carries a whole word of 0. ERROR,
# the only other register that reads hwdata[0], sits at phase_index[4] 0,
# and the oversize compare gives the same result for 0 and 1.
set data_bit [buffered_input {hwdata[0]}]
set data_sinks [net_sinks $data_bit]
record hwdata0_loads [llength $data_sinks]

set phase ""
foreach inst [$block getInsts] {
  if {[string match {*phase_index\[4\]*} [string map {\\ {}} [$inst getName]]]} {
    lappend phase $inst
  }
}
if {[llength $phase] != 1} {
  fail "[llength $phase] registers match phase_index\[4\], not one"
}
set phase_pin ""
foreach iterm [$phase getITerms] {
  if {[$iterm isOutputSignal]} {
    set phase_pin $iterm
  }
}
if {$phase_pin eq ""} {
  fail "register [$phase getName] has no output"
}
set phase_inverted [string match QN [[$phase_pin getMTerm] getName]]
set phase_net [$phase_pin getNet]
touch $phase_net

# Zero detect of hwdata[31:1], a first rank of seven OR4 and one OR3
set groups {}
for {set group 0} {$group < 8} {incr group} {
  set pins [expr {$group < 7 ? {A B C D} : {A B C}}]
  set cell [add_cell OR[llength $pins]x1_ASAP7_75t_R eco_window_zero_or_$group]
  set net [add_net eco_window_zero_or_$group]
  connect $cell Y $net
  foreach pin $pins {
    set bit [expr {1 + 4 * $group + [lsearch {A B C D} $pin]}]
    set source [buffered_input "hwdata\[$bit\]"]
    connect $cell $pin $source
    touch $source
  }
  touch $net
  lappend groups $cell $net
}

set halves {}
foreach half {0 1} {
  set cell [add_cell OR4x1_ASAP7_75t_R eco_window_zero_or_[expr {8 + $half}]]
  set net [add_net eco_window_zero_or_[expr {8 + $half}]]
  connect $cell Y $net
  foreach pin {A B C D} group [list 0 1 2 3] {
    connect $cell $pin [lindex $groups [expr {2 * (4 * $half + $group) + 1}]]
  }
  touch $net
  lappend halves $cell $net
}

# A word of 0 at a WINDOW offset
set select [add_net eco_window_zero_write]
if {$phase_inverted} {
  set select_cell [add_cell NOR3x1_ASAP7_75t_R eco_window_zero_write]
  connect $select_cell A [lindex $halves 1]
  connect $select_cell B [lindex $halves 3]
  connect $select_cell C $phase_net
} else {
  set phase_low [add_net eco_window_phase_low]
  set inverter [add_cell INVx1_ASAP7_75t_R eco_window_phase_low]
  connect $inverter A $phase_net
  connect $inverter Y $phase_low
  touch $phase_low
  set select_cell [add_cell NOR3x1_ASAP7_75t_R eco_window_zero_write]
  connect $select_cell A [lindex $halves 1]
  connect $select_cell B [lindex $halves 3]
  connect $select_cell C $phase_low
}
connect $select_cell Y $select
touch $select

# hwdata[0] as the registers read it
set written [add_net eco_window_data_0]
set written_cell [add_cell OR2x2_ASAP7_75t_R eco_window_data_0]
connect $written_cell A $data_bit
connect $written_cell B $select
connect $written_cell Y $written
foreach sink $data_sinks {
  $sink disconnect
  $sink connect $written
}
touch $data_bit
touch $written
touch $select

# ------------------------------------------------------------------------------
# Supplies and placement
# ------------------------------------------------------------------------------

set new_cells {}
foreach inst [$block getInsts] {
  if {[string match eco_window_* [$inst getName]]} {
    lappend new_cells $inst
  }
}

set fill_before [fill_cells]

# Cells nearest to placed pins first, so that the tree's inner cells can
# stand beside the leaves placed before them
foreach inst [lsort -command {apply {{a b} {
  expr {[string match *_or_\[89\] [$a getName]] - [string match *_or_\[89\] [$b getName]]}
}}} $new_cells] {
  if {[$inst getName] in {eco_window_zero_write eco_window_data_0}} continue
  place_in_fill $inst
}
foreach name {eco_window_zero_write eco_window_data_0} {
  place_in_fill [$block findInst $name]
}

global_connect
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [[$iterm getMTerm] getName] of [$inst getName] is not connected"
    }
  }
}

check_placement -verbose

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

# Fill and decap cells came after the route, and the router reads their
# shapes against the wires beside them: with them in, its first pass found
# hundreds of violations on untouched nets and routed them all again. They
# are taken out for the route and put back after it in the same places and
# under the same names.
set held_fill {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lappend held_fill [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
    odb::dbInst_destroy $inst
  }
}
record fill_held [llength $held_fill]

foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  record net_rerouted [$net getName]
}
global_route -end_incremental

# The detailed router routes every regular net again from its guide, even
# one that is already routed. Every other routed net is therefore held as a
# special net for the route, with a copy of its wiring as special wires that
# the router keeps clear of and without its guide, and is given back its own
# wiring after it.
set path_iterator [odb::new_dbWirePathItr]
set wire_path     [odb::new_dbWirePath]
set path_shape    [odb::new_dbWirePathShape]

proc hold_net {net} {
  global path_iterator wire_path path_shape
  set copy [odb::dbSWire_create $net ROUTED]
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $wire_path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        lassign [$shape getViaXY] x y
        if {$via eq "NULL"} {
          odb::dbSBox_create $copy [$shape getVia] $x $y NONE
        } else {
          odb::dbSBox_create $copy $via $x $y NONE
        }
      } else {
        odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  set guides [lmap guide [$net getGuides] {
    list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isConnectedToTerm] [$guide isJumper]
  }]
  $net clearGuides
  $net setSpecial
  set wire [$net getWire]
  $wire detach
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins $iterm
    $iterm disconnect
  }
  return [list $wire $pins $guides]
}

# The router stops in writing access points back onto the pins of special
# nets (signal 11 in dbITerm::setAccessPoint), and it destroys the wiring of
# every net that it does not route. The held nets' pins are therefore left
# unconnected for the route, which the router keeps clear of as fixed
# shapes, and their wiring is detached and attached again after it.
proc release_net {net held} {
  lassign $held wire pins guides
  $net destroySWires
  $net clearSpecial
  foreach iterm $pins {
    $iterm connect $net
  }
  if {[$net getWire] ne "NULL"} {
    fail "held net [$net getName] was given a wire by the router"
  }
  $wire attach $net
}

set held_nets {}
set held_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_nets [$net getName]] || [$net getWire] eq "NULL"} continue
  dict set held_pins [$net getName] [hold_net $net]
  lappend held_nets $net
}
record nets_held [llength $held_nets]

# Nets named by the violations of the routing stage
proc violation_nets {path} {
  set nets {}
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[regexp {srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {net:\S+} $sources] {
        lappend nets [string map {\\ {}} [string range $source 4 end]]
      }
    }
  }
  close $stream
  return [lsort -unique $nets]
}

# Where a held wire stands in the way of a changed net, the held nets that
# a violation names are routed again, from their own guides, with the
# changed ones.
set_thread_count $::env(NUM_CORES)
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
  detailed_route -output_drc $drc_report -droute_end_iter 16 -verbose 1
  set violations [violation_nets $drc_report]
  record route_round $round nets_in_violations [llength $violations]
  if {![llength $violations] || $round == 3} break

  set released 0
  foreach name $violations {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $held_pins $name] || ![$net isSpecial]} continue
    set held [dict get $held_pins $name]
    release_net $net $held
    foreach guide [lindex $held 2] {
      lassign $guide layer via_layer box congested to_term jumper
      set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $copy setIsConnectedToTerm $to_term
      $copy setIsJumper $jumper
    }
    set held_nets [lsearch -all -inline -not -exact $held_nets $net]
    record net_rerouted $name
    incr released
  }
  if {!$released} break
}
if {[llength $violations]} {
  fail "routing violations on [join $violations { }] are left after the ECO"
}

foreach net $held_nets {
  release_net $net [dict get $held_pins [$net getName]]
  if {[$net getWire] eq "NULL"} {
    fail "held net [$net getName] lost its wiring"
  }
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

foreach cell $held_fill {
  lassign $cell name master orient x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The gaps beside the new cells are filled again
filler_placement -prefix ECOFILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

set fill_after [fill_cells]
dict for {name place} $fill_before {
  if {![dict exists $fill_after $name] || [dict get $fill_after $name] ne $place} {
    record fill_removed $name {*}$place
  }
}
dict for {name place} $fill_after {
  if {![dict exists $fill_before $name] || [dict get $fill_before $name] ne $place} {
    record fill_added $name {*}$place
  }
}

close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
