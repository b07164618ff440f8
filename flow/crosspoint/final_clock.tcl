# ==============================================================================
# final_clock.tcl  Clock leaf buffer moves on the routed crosspoint
# ==============================================================================

# The tree stage moves far leaf buffers before routing, so this stage
# normally finds none and only writes the database. A leaf buffer that still
# stands far from its registers is moved halfway toward them, and the nets
# around it are routed again. The router redoes nearly the whole block then
# (83 minutes on eight threads for xp-19).
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]

source $::env(PROJECT_ROOT)/flow/crosspoint/clock_leaves.tcl
set moves [far_leaf_moves $block 40.0]
if {![llength $moves]} {
  utl::info FLW 82 "no clock leaf buffer to move"
  write_db $::env(RESULTS_DIR)/5_3_clock.odb
  exit
}

# ------------------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

remove_fillers
set moved [place_leaf_moves $moves]

# Every other cell keeps its place while the moved buffers are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $moved || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

foreach move $moves {
  lassign $move buffer input_net output_net
  foreach net [list $input_net $output_net] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  lassign [box_center [$buffer getBBox]] x y
  utl::info FLW 83 [format "%s moved to %.2f %.2f" [$buffer getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# On xp-19 the router stopped with DRT-1231 on the scan enable pins of
# registers far from the moved buffers, one more in each attempt, and with
# every scan enable net unrouted it stopped 83 minutes in with DRT-0206 on
# the old wire of clk_west, whose root rule is wider. Every scan enable net
# and every clock net is routed again.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
  set reroute [expr {[$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set reroute 1
      break
    }
  }
  if {$reroute} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
utl::info FLW 87 "$unrouted scan enable and clock nets unrouted"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Reroute
# ------------------------------------------------------------------------------

# Should the router stop with DRT-1231 on another pin, that pin's net is
# unrouted as well and the route is run again.
set_thread_count $::env(NUM_CORES)
proc route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_clock_drc.rpt -droute_end_iter 30 -verbose 1
}

set route_log $::env(LOG_DIR)/5_3_clock_route.log
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {tee -file $route_log route} message]
  if {!$failed} break

  set stream [open $route_log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
  close $stream
  if {$attempt == 4 || ![llength $pins]} {
    utl::error FLW 84 "detailed routing failed on attempt $attempt: $message"
  }
  foreach {line pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 85 "pin $pin of a routing error is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    utl::info FLW 86 "[$net getName] unrouted for its pin $pin without access"
  }
}

set stream [open $::env(REPORTS_DIR)/5_3_clock_drc.rpt]
set violations [regexp -all {violation type} [read $stream]]
close $stream
if {$violations} {
  utl::error FLW 88 "$violations routing violations after the clock ECO"
}

filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(RESULTS_DIR)/5_3_clock.odb
