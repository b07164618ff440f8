# ==============================================================================
# hold_buffers.tcl  Hold buffers grouped by the endpoints they serve
# ==============================================================================

# Usage, one corner a session:
#   BUFFER_CORNER=fast BUFFER_LIBERTY="LIB..." BUFFER_DATABASE=6_final.odb BUFFER_SPEF=6_final.spef \
#   BUFFER_SDC=constraints/crosspoint.sdc BUFFER_REPORT=hold_buffers.txt \
#   openroad -no_init -no_splash -exit scripts/hold_buffers.tcl
# Each of the repair's hold buffers (instances hold*) is counted for the end
# of the worst hold path through it, and its delay is the early arrival at
# its output less that at its input. The constraints are read in the flow's
# merged mode, in which hold was repaired.
foreach name {BUFFER_CORNER BUFFER_LIBERTY BUFFER_DATABASE BUFFER_SPEF BUFFER_SDC BUFFER_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set corner $::env(BUFFER_CORNER)
define_corners $corner
foreach library $::env(BUFFER_LIBERTY) {
  read_liberty -corner $corner $library
}
read_db $::env(BUFFER_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(BUFFER_SDC)
read_spef $::env(BUFFER_SPEF)
worst_slack -min

# ------------------------------------------------------------------------------
# Hold buffers and clock means
# ------------------------------------------------------------------------------

set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend buffers $inst
  }
}
if {![llength $buffers]} {
  puts "FAIL no hold buffer in $::env(BUFFER_DATABASE)"
  exit 1
}

proc early_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Mean clock arrival at the registers of each clock, as check-clocks counts it
proc mid_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late  [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early eq "NULL" || $late eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [expr {([$early arrival] + [$late arrival]) / 2}]]
}

set clock_sums [dict create]
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  if {[string match ICG* $master] || [string match fakeregfile* $master] || [string match crosspoint* $master]} continue
  set arrival [mid_arrival $pin]
  if {$arrival eq ""} continue
  foreach clock [get_property $pin clocks] {
    dict lappend clock_sums [get_name $clock] $arrival
  }
}
set clock_mean [dict create]
dict for {clock times} $clock_sums {
  dict set clock_mean $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# ------------------------------------------------------------------------------
# Endpoint classes
# ------------------------------------------------------------------------------

# Register names lose their bit and copy indices, so one class holds every
# bit of a bus in every buffer.
proc register_group {name} {
  regsub {\$_[A-Z_]+$} $name {} name
  regsub -all {\\?\[[0-9]+\\?\]} $name {} name
  regsub -all {_[0-9]+__} $name {__} name
  set parts [split $name .]
  if {[llength $parts] > 3} {
    set parts [lrange $parts end-2 end]
  }
  return [join $parts .]
}

proc start_kind {path_end} {
  set pin [get_property $path_end startpoint]
  if {[$pin is_top_level_port]} {
    return "port"
  }
  set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  if {[string match crosspoint* $master]} {
    return "partition output"
  }
  return "register"
}

# Group and class of the endpoint that a path ends on
proc endpoint_class {path_end} {
  set start [start_kind $path_end]
  set pin [$path_end pin]
  if {[$pin is_top_level_port]} {
    regsub -all {\[[0-9]+\]} [get_full_name $pin] {} port
    return [list "$start to output port" "$start to output $port"]
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  regsub -all {\[[0-9]+\]} [get_property $pin lib_pin_name] {} port
  if {[string match fakeregfile* $master]} {
    set clock [get_name [get_property $path_end endpoint_clock]]
    return [list "$start to register file" "$start to register file $port on $clock"]
  }
  if {[string match crosspoint* $master]} {
    return [list "$start to partition input" "$start to partition input $port"]
  }
  if {$port eq "SI"} {
    return [list "scan link" "scan link"]
  }
  set group [register_group [get_full_name $cell]]
  if {[string match *stage* $group]} {
    return [list "$start to synchronizer stage" "$start to $group"]
  }
  return [list "$start to register" "$start to $group"]
}

# Clock arrival at a register's clock pin less the mean of its clock, or
# empty for a port
proc clock_offset {pin clock} {
  global clock_mean
  if {$pin eq "" || $clock eq "" || $clock eq "NULL" || ![dict exists $clock_mean [get_name $clock]]} {
    return ""
  }
  set arrival [mid_arrival $pin]
  if {$arrival eq ""} {
    return ""
  }
  return [expr {$arrival - [dict get $clock_mean [get_name $clock]]}]
}

# ------------------------------------------------------------------------------
# Buffers by endpoint
# ------------------------------------------------------------------------------

set served [dict create]
set unclassed 0
foreach inst $buffers {
  set name [$inst getName]
  set input [get_pins $name/A]
  set path_ends [find_timing_paths -path_delay min -through $input -group_path_count 1]
  if {![llength $path_ends]} {
    incr unclassed
    continue
  }
  set path_end [lindex $path_ends 0]
  set end_pin [$path_end pin]
  set end_name [get_full_name $end_pin]
  if {![dict exists $served $end_name]} {
    lassign [endpoint_class $path_end] group class
    set capture_pin ""
    if {![$end_pin is_top_level_port]} {
      set capture_pin [get_pins -quiet -of_objects [get_cells -of_objects $end_pin] -filter "is_clock == 1"]
      if {[llength $capture_pin] != 1} {
        set capture_pin ""
      }
    }
    set launch_pin [get_property $path_end startpoint]
    if {[$launch_pin is_top_level_port]} {
      set launch_pin ""
    } else {
      set launch_pin [get_pins -quiet -of_objects [get_cells -of_objects $launch_pin] -filter "is_clock == 1"]
      if {[llength $launch_pin] != 1} {
        set launch_pin ""
      }
    }
    dict set served $end_name [dict create group $group class $class hold 0 other 0 delay 0.0 \
      capture [clock_offset $capture_pin [get_property $path_end endpoint_clock]] \
      launch [clock_offset $launch_pin [get_property $path_end startpoint_clock]] \
      slack [sta::time_sta_ui [$path_end slack]]]
  }
  if {[string match HB* [[$inst getMaster] getName]]} {
    dict with served $end_name {incr hold}
  } else {
    dict with served $end_name {incr other}
  }
  set before [early_arrival $input]
  set after  [early_arrival [get_pins $name/Y]]
  if {$before ne "" && $after ne ""} {
    dict with served $end_name {set delay [expr {$delay + $after - $before}]}
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc mean_of {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  if {![llength $values]} {
    return "-"
  }
  return [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

proc max_of {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  if {![llength $values]} {
    return "-"
  }
  return [format %.1f [tcl::mathfunc::max {*}$values]]
}

# Rows of endpoints gathered by one key, most buffers first
proc table {key} {
  global served
  set gathered [dict create]
  dict for {end_name entry} $served {
    dict lappend gathered [dict get $entry $key] $entry
  }
  set rows {}
  dict for {name entries} $gathered {
    set hold_cells 0
    set other 0
    foreach field {delay capture launch slack} {
      set $field {}
    }
    foreach entry $entries {
      incr hold_cells [dict get $entry hold]
      incr other [dict get $entry other]
      foreach field {delay capture launch slack} {
        lappend $field [dict get $entry $field]
      }
    }
    lappend rows [list $name [llength $entries] $hold_cells $other [expr {$hold_cells + $other}] \
      [mean_of $delay] [max_of $delay] [mean_of $launch] [mean_of $capture] \
      [format %.1f [tcl::mathfunc::min {*}$slack]]]
  }
  return [lsort -integer -decreasing -index 4 $rows]
}

set report [open $::env(BUFFER_REPORT) w]
puts $report "hold buffers: [llength $buffers] serving [dict size $served] endpoints, $corner corner, $::env(BUFFER_DATABASE)"
dict for {clock mean} $clock_mean {
  puts $report [format "mean register clock arrival %-10s %7.1f ps" $clock $mean]
}
puts $report "delay: added by the buffers of an endpoint; launch, capture: clock arrival less the mean of its clock"
foreach {title key width} {group group 40 class class 64} {
  puts $report ""
  puts $report [format "%-${width}s %9s %6s %6s %6s %9s %9s %9s %9s %9s" $title endpoints HB other all \
    "delay ps" "max ps" "launch ps" "capture" "slack ps"]
  foreach row [table $key] {
    puts $report [format "%-${width}s %9d %6d %6d %6d %9s %9s %9s %9s %9s" {*}$row]
  }
}
if {$unclassed} {
  puts $report "FAIL $unclassed buffers on no timed path"
}
close $report
puts [exec cat $::env(BUFFER_REPORT)]
if {$unclassed} {
  exit 1
}
