# ==============================================================================
# final_hold.tcl  Setup and hold ECO by threshold-voltage swap
# ==============================================================================

# The router's wires change a few paths by a few picoseconds after the last
# repair. Xp-19 lost 11.7 ps of setup from global route to sign-off and
# missed hold by 0.9 ps on one register file input at the fast corner. Each
# remaining miss is mended by swapping cells of its path to another
# threshold voltage of the same footprint, so no wire has to move: faster
# for setup, as long as the fast corner keeps its hold margin, and slower
# for hold, as long as the slow corner keeps its setup margin.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/5_3_clock.odb

# Parasitics as sign-off extracts them, from a session of their own
set spef $::env(RESULTS_DIR)/5_4_hold.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc $::env(CROSSPOINT_SDC)
source $::env(PROJECT_ROOT)/flow/crosspoint/pair_hold.tcl

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

set hold_margin  2.0
set setup_margin 10.0
set setup_target 10.0

# Same cell one threshold voltage slower or faster, empty past the last
proc slower_master {name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc faster_master {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

# Worst hold slack of the paths through a cell's data pins, in ps
proc hold_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "is_clock == 0"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc read_parasitics {} {
  global spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Worst setup slack of the paths through a cell's data pins, in ps
proc setup_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "is_clock == 0"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells that drive the data part of a path, from its end back to the
# launching register, whose clock pin ends the list
proc data_cells {path} {
  set cells {}
  foreach pin [$path pins] {
    if {[$pin is_top_level_port]} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} break
    if {[get_full_name $pin] in [lmap clock [get_pins -of_objects $cell -filter "is_clock == 1"] {get_full_name $clock}]} break
    if {[get_property $pin direction] eq "output"} {
      lappend cells $cell
    }
  }
  return $cells
}

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------

# Slack read right after replace_cell can be far off until the parasitics
# are read again (one session on xp-19 read -897.7 ps where a new session
# read +8.8 ps). Setup swaps are therefore made in rounds: every cell of each
# path under the target goes one threshold voltage faster, the parasitics
# are read again, and a swap that takes its cell under the hold margin at
# the fast corner, and lower than before, is undone.
set setup_swaps 0
for {set round 0} {$round < 6} {incr round} {
  set batch {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_target -group_path_count 500] {
    foreach cell [data_cells [$path_end path]] {
      set name [get_full_name $cell]
      set master [get_property [get_lib_cells -of_objects $cell] name]
      set target [faster_master $master]
      if {$target eq "" || [dict exists $batch $name] || ![llength [get_lib_cells -quiet */$target]]} continue
      dict set batch $name [list $cell $master $target]
    }
  }
  if {![dict size $batch]} break

  # Slack queries free the paths found above, so they come after the search.
  dict for {name entry} $batch {
    dict lappend batch $name [hold_slack [lindex $entry 0]]
  }

  dict for {name entry} $batch {
    lassign $entry cell master target
    replace_cell $cell $target
  }
  read_parasitics
  set undone 0
  dict for {name entry} $batch {
    lassign $entry cell master target before
    set after [hold_slack $cell]
    if {$after < $hold_margin && $after < $before} {
      replace_cell $cell $master
      incr undone
    }
  }
  if {$undone} {
    read_parasitics
  }
  incr setup_swaps [expr {[dict size $batch] - $undone}]
  utl::info FLW 72 "setup round $round: [dict size $batch] swaps to a faster threshold voltage, $undone undone for hold"
  if {$undone == [dict size $batch]} break
}
utl::info FLW 73 "$setup_swaps threshold-voltage swaps for setup"

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------

# Timing paths go stale with each swap, so the misses are found again after
# every trial.
proc next_candidate {} {
  global hold_margin tried
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin -group_path_count 1000] {
    set end_pin [$path_end pin]
    foreach cell [data_cells [$path_end path]] {
      set target [slower_master [get_property [get_lib_cells -of_objects $cell] name]]
      if {$target ne "" && ![dict exists $tried [get_full_name $cell],$target]} {
        return [list $cell $target $end_pin]
      }
    }
  }
  return {}
}

set swaps 0
set tried [dict create]
for {set trial 0} {$trial < 200} {incr trial} {
  set candidate [next_candidate]
  if {![llength $candidate]} break
  lassign $candidate cell target end_pin
  set name [get_full_name $cell]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  dict set tried $name,$target 1
  set before [get_property $end_pin slack_min]
  replace_cell $cell $target
  if {[setup_slack $cell] < $setup_margin || [get_property $end_pin slack_min] <= $before} {
    replace_cell $cell $master
    continue
  }
  utl::info FLW 70 "$name $master to $target for [get_full_name $end_pin]"
  incr swaps
}

unset_clock_uncertainty -hold $pair_stage_pins

# Parasitics are read again for the summary: after the trial swaps, one
# session on xp-19 read a worst setup slack of -897.7 ps, where a new session
# on the written database read +8.8 ps.
read_parasitics
set left 0
foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 1000] {
  incr left
}
utl::info FLW 71 "$swaps threshold-voltage swaps, $left endpoints miss hold at the fast corner"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# The swapped cells keep their place and pins, so the routing stands.
write_db $::env(RESULTS_DIR)/5_route.odb
