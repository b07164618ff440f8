# ==============================================================================
# check_floorplan.tcl  Hold a placed or finished database to its targets
# ==============================================================================

# Usage: openroad -exit scripts/check_floorplan.tcl with CHECK_DATABASE and
# CHECK_TARGETS set, from the project root. CHECK_EDIT may name a script that
# alters the database first, to prove that a broken target fails.
foreach variable {CHECK_DATABASE CHECK_TARGETS} {
  if {![info exists ::env($variable)]} {
    puts "check_floorplan: $variable is not set"
    exit 2
  }
}

read_db $::env(CHECK_DATABASE)
source $::env(CHECK_TARGETS)
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

set block    [ord::get_db_block]
set die      [$block getDieArea]
set flush_tolerance [ord::microns_to_dbu 0.048]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Cells, taps and macros over the core, as the sign-off placement check counts
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
if {[info exists utilization_target]} {
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "utilization %.1f%% is off the %.1f%% target by more than %.1f points" \
      $utilization $utilization_target $utilization_tolerance]
  } else {
    puts [format "utilization %.1f%%" $utilization]
  }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail "no instance of $macro_master"
}
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getOrient] ni $macro_orientations} {
    fail "$name is [$inst getOrient], not one of $macro_orientations"
  }
  if {$macros_flush} {
    set box [$inst getBBox]
    set gap [expr {min([$box xMin] - [$core xMin], [$core xMax] - [$box xMax],
                       [$box yMin] - [$core yMin], [$core yMax] - [$box yMax])}]
    set placed 0
    foreach standoff $macro_standoffs {
      if {abs($gap - [ord::microns_to_dbu $standoff]) <= $flush_tolerance} {
        set placed 1
      }
    }
    if {!$placed} {
      fail [format "%s stands %.3f um off its core edge, not at one of %s um" $name [microns $gap] $macro_standoffs]
    }
  }
}
puts "[llength $macros] macros checked for orientation and edge"

# Macros inside the core, on the manufacturing grid, apart and fixed
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
        [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# Plain channels between abutting macros of one row
if {[info exists channel_limit]} {
  foreach first $macros {
    foreach second $macros {
      set left  [$first getBBox]
      set right [$second getBBox]
      if {[$left xMax] > [$right xMin] || [$left yMax] <= [$right yMin] || [$left yMin] >= [$right yMax]} continue
      set gap [microns [expr {[$right xMin] - [$left xMax]}]]
      if {$gap > $channel_limit} {
        fail [format "channel of %.3f um between %s and %s, above %.1f um" $gap [$first getName] [$second getName] $channel_limit]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Keep-out channels
# ------------------------------------------------------------------------------

# Fill cells of a finished database fill the channels too, and hold no logic
if {[info exists geometry_script]} {
  source $geometry_script
  dict for {buffer boxes} $keepouts {
    foreach box $boxes {
      lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
          fail "[$inst getName] lies in the $buffer pin channel"
        }
      }
    }
  }
  puts "[dict size $keepouts] keep-out channels searched"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_edge {box} {
  global die
  set distances [dict create \
    left   [expr {[$box xMin] - [$die xMin]}] \
    right  [expr {[$die xMax] - [$box xMax]}] \
    bottom [expr {[$box yMin] - [$die yMin]}] \
    top    [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

# Signal and supply limits from the level's limits file
set top_layer    [exec sed -n {s/^top_layer *= *"\(M[0-9]\)".*/\1/p} $limits_file]
set supply_layer [exec sed -n {s/^top_supply_layer *= *"\(M[0-9]\)".*/\1/p} $limits_file]
set top_level    [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set supply_level [[[$block getTech] findLayer $supply_layer] getRoutingLevel]
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  foreach {pattern edge} $pin_edges {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [pin_edge $box]
      if {$edge ne $expected} {
        fail "pin $name is on the $edge edge, not the $expected edge"
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin $name is on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
  incr pins
}
puts "$pins pins checked for edge and layer"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# Supply boxes by their layer, vias by their top layer
proc box_level {box} {
  if {![$box isVia]} {
    return [[$box getTechLayer] getRoutingLevel]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [[$via getTopLayer] getRoutingLevel]
}

set supply_wires 0
set high_supplies 0
foreach net [$block getNets] {
  set level 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr supply_wires
      set level [expr {max($level, [box_level $box])}]
    }
  }
  if {$level > $supply_level} {
    if {$high_supplies < 5} {
      fail "[$net getName] has a supply wire on [[[$block getTech] findRoutingLayer $level] getName], above $supply_layer"
    }
    incr high_supplies
  }
}
if {$high_supplies > 5} {
  fail "[expr {$high_supplies - 5}] more nets have supply wires above $supply_layer"
}

# Each signal wire is decoded for the layer of every path, junction and short
# and the top layer of every via. At the end the decoder keeps returning
# END_DECODE, so the loop must stop on that code alone, or it never ends.
set decoder [odb::dbWireDecoder]
set path_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                     $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set signal_wires 0
set high_signals 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr signal_wires
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $path_codes} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      continue
    }
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      if {$high_signals < 5} {
        fail "[$net getName] is routed on [$layer getName], above $top_layer"
      }
      incr high_signals
      break
    }
  }
}
if {$high_signals > 5} {
  fail "[expr {$high_signals - 5}] more nets are routed above $top_layer"
}
puts "$signal_wires signal wires checked against $top_layer, $supply_wires supply boxes against $supply_layer"

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# Flops with an asynchronous reset (the reset synchronizers) have no scan twin.
if {$scan_required} {
  set scan 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr scan
    } elseif {[regexp {^DFF[HL]Q} $master]} {
      fail "[$inst getName] is a $master without scan"
    }
  }
  if {!$scan} {
    fail "no scan flop"
  }
  puts "$scan scan flops"
}

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

# Every power and ground pin of every cell and macro on a net of its kind
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 5} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 5} {
  fail "[expr {$unconnected - 5}] more supply pins are not on a net of their kind"
}
if {!$unconnected} {
  puts "every supply pin connected"
}

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

# Standard cells without fill, by the flavor suffix of the master name
if {[info exists slvt_share_max]} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
  if {$share > $slvt_share_max} {
    fail [format "SLVT share %.1f%% of %d cells is above %.1f%%" $share $cells $slvt_share_max]
  } else {
    puts [format "SLVT share %.1f%% of %d cells" $share $cells]
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures in $::env(CHECK_DATABASE)"
  exit 1
}
puts "check_floorplan: all targets met in $::env(CHECK_DATABASE)"
