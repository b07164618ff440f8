# ==============================================================================
# clock_report.tcl  Insertion delay and skew of each tree, against its target
# ==============================================================================

# One corner a run (CLOCK_CORNER), from a database with its SPEF, or with
# placement parasitics and clock wires on M5, as the tree was built, where no
# SPEF is given. CLOCK_SDC names the level's constraints, and CLOCK_EDIT may
# name a script that alters the timing first, to prove that a miss fails.
# With TIMING_VIEW set the constraints give the clock ports no driving cell,
# as in the timing views.
#
# At each corner every tree's mean must lie within CLOCK_TOLERANCE of that
# corner's target (CLOCK_TARGET_SLOW or CLOCK_TARGET_FAST, ps), one figure for
# every clock or a list of clocks and figures. At the top, a partition's
# registers count at their clock pin's arrival plus the insertion delay that
# its view of the same corner gives for that pin (the mean register arrival
# beside a routed view, else its latest register), and the mean of the top's
# own registers must lie within CLOCK_TOLERANCE of theirs. Register files are
# listed with their lead on the registers of the same clock, and not judged.
set corner $::env(CLOCK_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(CLOCK_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
  source $::env(CLOCK_EDIT)
}

# ------------------------------------------------------------------------------
# Partition insertion delay by clock pin
# ------------------------------------------------------------------------------

set partition_delay [dict create]
if {[info exists ::env(CLOCK_PARTITION_LIB)] && $::env(CLOCK_PARTITION_LIB) ne ""} {
  set stream [open $::env(CLOCK_PARTITION_LIB)]
  set pin ""
  set type ""
  foreach line [split [read $stream] \n] {
    regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin
    regexp {timing_type : (\w+);} $line -> type
    if {$type eq "max_clock_tree_path" && [regexp {values\("([-0-9.]+)"\)} $line -> value]} {
      dict set partition_delay $pin $value
      set type ""
    }
  }
  close $stream
  if {![dict size $partition_delay]} {
    puts "FAIL no clock tree path in $::env(CLOCK_PARTITION_LIB)"
    exit 1
  }
  # A routed view has the mean register arrival of each pin beside it, which
  # replaces the latest register that the clock tree path gives.
  set means [file rootname $::env(CLOCK_PARTITION_LIB)].insertion
  if {[file exists $means]} {
    set stream [open $means]
    set read_pins 0
    foreach line [split [read $stream] \n] {
      if {[regexp {^(\w+) ([-0-9.]+) \d+$} $line -> pin value]} {
        dict set partition_delay $pin $value
        incr read_pins
      } elseif {$line ne "" && ![string match #* $line]} {
        puts "FAIL unread line in $means: $line"
        exit 1
      }
    }
    close $stream
    if {$read_pins == 0} {
      puts "FAIL no mean register arrival in $means"
      exit 1
    }
    puts "partition insertion: mean register arrivals of $read_pins clock pins from $means"
  }
}

# ------------------------------------------------------------------------------
# Register arrivals by clock
# ------------------------------------------------------------------------------

# Rising-edge latency at each clock pin, midway between the early and the late
# arrival, so the derates do not count as skew. Clock gates and register
# files are not sinks of the register tree.
proc mid_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early_path [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late_path  [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early_path eq "NULL" || $late_path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [expr {([$early_path arrival] + [$late_path arrival]) / 2}]]
}

set arrivals [dict create]
report_worst_slack -max
report_worst_slack -min
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {[string match ICG* $master] || [string match fakeregfile* $master]} continue
  set arrival [mid_arrival $pin]
  if {$arrival eq ""} {
    puts "no clock arrival at [get_full_name $pin]"
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals [get_name $clock] $arrival
  }
}

# all_registers gives one clock pin of a register file, so both are taken
# from the cell.
set file_arrivals [dict create]
foreach cell [get_cells -quiet -filter "ref_name =~ fakeregfile*" *] {
  foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
    set arrival [mid_arrival $pin]
    if {$arrival eq ""} continue
    foreach clock [get_property $pin clocks] {
      dict lappend file_arrivals [get_name $clock] [get_property $pin lib_pin_name] $arrival
    }
  }
}

set partition_pins 0
set partition_arrivals [dict create]
foreach cell [get_cells -quiet -filter "ref_name == crosspoint" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {![dict exists $partition_delay $name]} continue
    set arrival [mid_arrival $pin]
    if {$arrival eq ""} continue
    foreach clock [get_property $pin clocks] {
      dict lappend partition_arrivals [get_name $clock] [expr {$arrival + [dict get $partition_delay $name]}]
    }
    incr partition_pins
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set targets   $::env(CLOCK_TARGET_[string toupper $corner])
set tolerance $::env(CLOCK_TOLERANCE)
set failures 0
set report [open $::env(CLOCK_REPORT) w]
if {[info exists ::env(TIMING_VIEW)]} {
  puts $report "clock ports: no driving cell, as in the timing views"
} else {
  puts $report "clock ports: driving cell of the constraints"
}
puts $report "partition clock pins counted: $partition_pins"
puts $report [format "%-10s %-8s %7s %9s %9s %9s %9s" clock corner sinks "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
if {![dict size $arrivals]} {
  puts $report "FAIL no register clock arrival found"
  incr failures
}
proc summary {times} {
  set minimum [tcl::mathfunc::min {*}$times]
  set maximum [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] $minimum $mean $maximum [expr {$maximum - $minimum}]]
}

dict for {clock times} $arrivals {
  lassign [summary $times] count minimum mean maximum skew
  puts $report [format "%-10s %-8s %7d %9.1f %9.1f %9.1f %9.1f" $clock $corner $count $minimum $mean $maximum $skew]
  set file_pins [dict create]
  if {[dict exists $file_arrivals $clock]} {
    foreach {name arrival} [dict get $file_arrivals $clock] {
      dict lappend file_pins $name $arrival
    }
  }
  dict for {name times} $file_pins {
    lassign [summary $times] count minimum file_mean maximum skew
    set lead [expr {$mean - $file_mean}]
    puts $report [format "%-10s %-8s %7d %9.1f %9.1f %9.1f %9.1f  (register files %s, %.1f ps %s the registers)" \
      $clock $corner $count $minimum $file_mean $maximum $skew $name [expr {abs($lead)}] \
      [expr {$lead >= 0 ? "before" : "after"}]]
  }
  if {$clock ni $::env(CLOCK_JUDGED)} continue
  if {[dict exists $partition_arrivals $clock]} {
    lassign [summary [dict get $partition_arrivals $clock]] count minimum reference maximum skew
    puts $report [format "%-10s %-8s %7d %9.1f %9.1f %9.1f %9.1f  (partition registers)" \
      $clock $corner $count $minimum $reference $maximum $skew]
    set what "the partitions' registers"
  } elseif {[llength $targets] == 1} {
    set reference $targets
    set what "the target"
  } elseif {[dict exists $targets $clock]} {
    set reference [dict get $targets $clock]
    set what "its target"
  } else {
    puts $report "FAIL $clock has no target at the $corner corner"
    incr failures
    continue
  }
  if {abs($mean - $reference) > $tolerance} {
    puts $report [format "FAIL %s mean %.1f ps is off %s (%.1f ps) by more than %.1f ps" \
      $clock $mean $what $reference $tolerance]
    incr failures
  }
}
close $report
puts [exec cat $::env(CLOCK_REPORT)]
if {$failures} {
  exit 1
}
