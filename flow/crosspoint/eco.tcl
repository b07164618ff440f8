# ==============================================================================
# eco.tcl  Reroute the nets around detailed-routing violations
# ==============================================================================

# The router can end with a few shorts where the inner link nets crowd the
# corner of the inner register file pair. Their wires and those of every net
# with a pin near them are removed, and the router runs again on the routed
# database, keeping the global-route guides.
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]
set margin [ord::microns_to_dbu 3.0]

# ------------------------------------------------------------------------------
# Violations of the routing stage
# ------------------------------------------------------------------------------

proc read_violations {path} {
  set violations {}
  set stream [open $path]
  set nets {}
  while {[gets $stream line] >= 0} {
    if {[regexp {srcs:(.*)$} $line -> sources]} {
      set nets [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend violations [list $nets $x1 $y1 $x2 $y2]
    }
  }
  close $stream
  return $violations
}

set violations [read_violations $::env(REPORTS_DIR)/5_route_drc.rpt]
utl::info FLW 60 "[llength $violations] violations after detailed routing"
if {![llength $violations]} {
  write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# ------------------------------------------------------------------------------
# Nets to reroute
# ------------------------------------------------------------------------------

proc add_net {net} {
  global reroute
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} return
  dict set reroute [$net getName] $net
}

proc overlaps {box window} {
  lassign $window x1 y1 x2 y2
  return [expr {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1}]
}

set reroute [dict create]
foreach violation $violations {
  lassign $violation names x1 y1 x2 y2
  foreach name $names {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
      utl::error FLW 61 "net $name of a violation is not in the database"
    }
    add_net $net
  }
  set window [list [expr {[ord::microns_to_dbu $x1] - $margin}] [expr {[ord::microns_to_dbu $y1] - $margin}] \
                   [expr {[ord::microns_to_dbu $x2] + $margin}] [expr {[ord::microns_to_dbu $y2] + $margin}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![overlaps [$inst getBBox] $window]} continue
    foreach iterm [$inst getITerms] {
      add_net [$iterm getNet]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[overlaps [$bterm getBBox] $window]} {
      add_net [$bterm getNet]
    }
  }
}

foreach net [dict values $reroute] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 62 "[dict size $reroute] nets unrouted for rerouting"

# ------------------------------------------------------------------------------
# Reroute
# ------------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter 64 -verbose 1

set left [llength [read_violations $::env(REPORTS_DIR)/5_route_eco_drc.rpt]]
utl::info FLW 63 "$left violations after rerouting"
write_db $::env(RESULTS_DIR)/5_route.odb
