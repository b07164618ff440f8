# ==============================================================================
# cts_post.tcl  Top registers balanced to partition registers, repair
# ==============================================================================

source /opt/signoff/sdc.tcl
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Partition insertion delay
# ------------------------------------------------------------------------------

# The partition's registers sit one insertion delay behind each clock pin.
# The view gives that delay as the pin's clock tree path.
global insertion
set insertion {}
foreach corner {slow fast} {
  set view [lsearch -inline [set ::env([string toupper $corner]_LIB_FILES)] *crosspoint_$corner.lib]

  # Clock tree path of each pin
  set stream [open $view]
  set pin    ""
  set type   ""
  set table  ""
  foreach line [split [read $stream] \n] {
    regexp {^\s*pin\("(\w+)"\)} $line -> pin
    regexp {timing_type : (\w+);} $line -> type
    regexp {^\s*(\w+)\(scalar\)} $line -> table
    if {$type eq "max_clock_tree_path" && $table eq "cell_rise"
        && [regexp {values\("([-0-9.]+)"\)} $line -> delay]} {
      dict set insertion $corner $pin $delay
      set type ""
    }
  }
  close $stream

  # A routed view has the mean register arrival of each clock pin beside it,
  # and that mean replaces the clock tree path. The path differs from the
  # mean by up to 9.3 ps (xp-17: clk 173.9 ps against a mean of 165.5 ps at
  # the fast corner), and the top was balanced that much off.
  set means [file rootname $view].insertion
  if {[file exists $means]} {
    set stream [open $means]
    set found {}
    foreach line [split [read $stream] \n] {
      if {[regexp {^(\w+) ([-0-9.]+) \d+$} $line -> pin delay]} {
        dict set insertion $corner $pin $delay
        lappend found $pin
      }
    }
    close $stream
    foreach pin {clk clk_outer clk_west clk_east} {
      if {$pin ni $found} {
        utl::error FLW 37 "$means gives no mean arrival for $pin"
      }
    }
    utl::info FLW 39 "partition insertion at $corner: mean register arrivals from $means"
  }

  foreach pin {clk clk_outer clk_west clk_east} {
    if {![dict exists $insertion $corner $pin]} {
      utl::error FLW 48 "no clock tree path for $pin in $view"
    }
    utl::info FLW 40 "partition $pin insertion delay [format %.1f [dict get $insertion $corner $pin]] ps at $corner"
  }
}

# ------------------------------------------------------------------------------
# Arrival queries
# ------------------------------------------------------------------------------

# Pin clock arrival, ps
# The arrival is taken midway between early and late.
proc arrival {pin clock corner} {
  set times  {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $corner && [regexp "\\^$side $clock " [$path tag]]} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Partition clock pins of a clock
proc partition_pins {clock} {
  set found {}
  foreach pin [get_pins -quiet u_xp_*/clk*] {
    if {$clock in [lmap other [get_property $pin clocks] {get_name $other}]} {
      lappend found $pin
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# Tap above a register
proc tap_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set level 0} {$level < 24 && $net ne "NULL"} {incr level} {
    if {[$net getName] in $::env(CTS_CLOCK_TAPS)} {
      return [$net getName]
    }
    set output [$net getFirstOutput]
    if {$output eq "NULL" || [[$output getInst] findITerm A] eq "NULL"} {
      return ""
    }
    set net [[[$output getInst] findITerm A] getNet]
  }
  return ""
}

# Mean register arrival per tap
proc tap_means {taps clock corner} {
  worst_slack -max
  set times [dict create]
  dict for {name tap} $taps {
    if {![string match ${clock}_tap_* $tap]} continue
    set time [arrival [get_pins $name] $clock $corner]
    if {$time ne ""} {
      dict lappend times $tap $time
    }
  }
  return [dict map {tap values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# Buffers at a tap driver's input
proc pad_tap {tap count cell prefix} {
  set driver [[[[ord::get_db_block] findNet $tap] getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -load_pins [list [$driver getName]/A] -buffer_cell $cell \
      -buffer_name ${prefix}_$index -location $location
  }
}

# Register taps
set taps [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_xp_* $name]} continue
  set tap [tap_of $pin]
  if {$tap ne ""} {
    dict set taps $name $tap
  }
}

# On clk the band branches are longer than the spine's, so each tap is
# padded up to the latest one of its clock. The first round pads four fifths
# of the gap at an assumed step of 20 ps, the second the rest at the
# measured step.
set balance_buffer $::env(CTS_BALANCE_BUFFER)
foreach clock {clk clk_north clk_south clk_east clk_west} {
  set step  20.0
  set added 0
  foreach round {1 2} {
    set before [tap_means $taps $clock slow]
    if {![dict size $before]} {
      utl::error FLW 54 "$clock has no registers below its taps"
    }
    set latest [tcl::mathfunc::max {*}[dict values $before]]
    set counts [dict create]
    dict for {tap mean} $before {
      set gap [expr {$latest - $mean}]
      if {$round == 1} {
        set count [expr {int(0.8 * $gap / $step)}]
      } else {
        set count [expr {int($gap / $step + 0.5)}]
      }
      if {$count > 0} {
        pad_tap $tap $count $balance_buffer ${tap}_pad_$round
        dict set counts $tap $count
        incr added $count
      }
    }
    estimate_parasitics -placement

    # Measured step, median over the padded taps
    if {$round == 1 && [dict size $counts]} {
      set after [tap_means $taps $clock slow]
      set steps {}
      dict for {tap count} $counts {
        lappend steps [expr {([dict get $after $tap] - [dict get $before $tap]) / $count}]
      }
      set median [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
      set step   [expr {max(5.0, $median)}]
    }
  }
  utl::info FLW 52 "$clock taps: $added buffers"
}

# ------------------------------------------------------------------------------
# Leaf skew
# ------------------------------------------------------------------------------

# Whether a clock net feeds further buffers
# The tree builder's dummy loads are buffers with open outputs, so they do
# not count.
proc drives_tree {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![string match {[BI][UN][FV]*} [[[$iterm getInst] getMaster] getName]]} continue
    set output [[$iterm getInst] getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
      return 1
    }
  }
  return 0
}

# Leaf groups of a clock
# Returns {driver {pin arrival ...}} for the top's registers and for the
# partitions' clock pins apart. A register on an inner node of the tree is
# padded at its own pin, so that the subtree beside it keeps its delay.
proc leaf_groups {clock corner} {
  worst_slack -max
  set registers [dict create]
  set inner     [dict create]
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_xp_* $name]} continue
    set time [arrival $pin $clock $corner]
    if {$time eq ""} continue
    set net    [[sta::sta_to_db_pin $pin] getNet]
    set output [$net getFirstOutput]
    if {$output eq "NULL" || [[$output getInst] findITerm A] eq "NULL"} continue
    set driver [[$output getInst] getName]
    dict lappend registers $driver $name $time
    if {![dict exists $inner $driver]} {
      dict set inner $driver [drives_tree $net]
    }
  }

  dict for {driver entries} $registers {
    if {[dict get $inner $driver]} {
      dict unset registers $driver
      foreach {name time} $entries {
        dict set registers $name [list $name $time]
      }
    }
  }

  set partitions [dict create]
  foreach pin [partition_pins $clock] {
    set name [get_full_name $pin]
    dict set partitions $name [list $name [arrival $pin $clock $corner]]
  }
  return [list $registers $partitions]
}

# Mean arrival per group
proc group_means {groups} {
  set means [dict create]
  dict for {group entries} $groups {
    set times [lmap {pin time} $entries {set time}]
    dict set means $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# Buffers in front of early groups
# A group gets one buffer per step that it is early of the target, rounded.
proc pad_groups {means target step cell prefix} {
  set added 0
  dict for {group mean} $means {
    set count    [expr {int(($target - $mean) / $step + 0.5)}]
    set load     [expr {[string match */* $group] ? $group : "$group/A"}]
    set box      [[sta::sta_to_db_pin [get_pins $load]] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -load_pins [list $load] -buffer_cell $cell -buffer_name ${prefix}_$added -location $location
      incr added
    }
  }
  return $added
}

# Leaves more than 10 ps ahead of the latest tenth of their clock are padded
# with buffers at their inputs, and so are early partition pins, counted to
# the partition's registers. The first round measures what one buffer adds,
# and the second corrects with that step.
foreach clock {clk clk_north clk_south clk_east clk_west} {
  set added 0
  set step  20.0
  lassign [leaf_groups $clock slow] registers partitions
  set ranked [lsort -real [dict values [group_means $registers]]]
  set target [lindex $ranked [expr {[llength $ranked] * 9 / 10}]]
  foreach round {1 2} {
    # Early registers
    lassign [leaf_groups $clock slow] registers partitions
    set before [group_means $registers]
    set padded [dict filter $before script {group mean} {expr {$mean < $target - 10.0}}]
    incr added [pad_groups $padded $target $step $balance_buffer ${clock}_leaf_$round]

    # Early partition pins
    set pins [dict create]
    dict for {pin mean} [group_means $partitions] {
      set lib_pin [get_property [get_pins $pin] lib_pin_name]
      dict set pins $pin [expr {$mean + [dict get $insertion slow $lib_pin]}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $pins]]
    set early  [dict filter $pins script {group mean} {expr {$mean < $latest - 10.0}}]
    incr added [pad_groups $early $latest $step $balance_buffer ${clock}_pin_$round]
    estimate_parasitics -placement

    # Measured step, median over the padded groups
    if {$round == 1 && [dict size $padded]} {
      lassign [leaf_groups $clock slow] registers partitions
      set after [group_means $registers]
      set steps {}
      dict for {group mean} $padded {
        set count [expr {int(($target - $mean) / $step + 0.5)}]
        if {$count > 0 && [dict exists $after $group]} {
          lappend steps [expr {([dict get $after $group] - $mean) / $count}]
        }
      }
      if {[llength $steps]} {
        set median [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
        set step   [expr {max(5.0, $median)}]
      }
      utl::info FLW 45 "$clock: one [format %s $balance_buffer] adds [format %.1f $step] ps"
    }
  }
  lassign [leaf_groups $clock slow] registers partitions
  set ranked [lsort -real [dict values [group_means $registers]]]
  utl::info FLW 44 [format "%s: %d buffers, leaves from %.1f to %.1f ps" $clock $added \
    [lindex $ranked 0] [lindex $ranked end]]
}

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

# What remains between the top's registers and the partitions' registers is
# padded at the root of the register side, or of the pin side when the
# registers are late. These are the two roots at each trunk's center.
#
# The top's register side has more wire than the partitions' trees, and wire
# delay does not scale with the corner as cells do, so one balance cannot
# null both corners. In region-18 the top's clk registers were 8 ps late at
# the slow corner and 19 ps late at the fast one, against the partitions'
# mean register arrival. The count of buffers is the one that leaves the
# smaller of the two corners' worst errors.

# Mean partition register arrival
# Each pin's arrival plus its insertion delay
proc partition_arrival {clock corner} {
  global insertion
  worst_slack -max
  set times [lmap pin [partition_pins $clock] {
    expr {[arrival $pin $clock $corner] + [dict get $insertion $corner [get_property $pin lib_pin_name]]}
  }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Mean partition pin arrival
proc pin_arrival {clock corner} {
  worst_slack -max
  set times [lmap pin [partition_pins $clock] {arrival $pin $clock $corner}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Register error per corner, ps
# The top's registers minus the partitions' registers
proc register_errors {clock} {
  return [lmap corner {slow fast} {
    expr {[mean_clock_arrival $clock $corner] - [partition_arrival $clock $corner]}
  }]
}

# Worst corner error after count buffers
# Each buffer moves the error by its step at that corner, with sign +1 at
# the register root and -1 at the pin root.
proc worst_error {errors steps sign count} {
  return [tcl::mathfunc::max {*}[lmap error $errors step $steps {
    expr {abs($error + $sign * $count * $step)}
  }]]
}

# Best buffer count, up to 40
proc best_count {errors steps sign} {
  set best 0
  for {set count 1} {$count <= 40} {incr count} {
    if {[worst_error $errors $steps $sign $count] < [worst_error $errors $steps $sign $best]} {
      set best $count
    }
  }
  return $best
}

set block [ord::get_db_block]
foreach clock {clk clk_north clk_south clk_east clk_west} {
  set register_root [$block findInst ${clock}_trunk_registers_root]
  set macro_root    [$block findInst ${clock}_trunk_pins_root]
  if {$register_root eq "NULL" || $macro_root eq "NULL"} {
    utl::warn FLW 41 "$clock has no separate register and macro trees"
    continue
  }

  # Only the early side is padded. The first round adds one buffer to
  # measure what it adds at each corner, later rounds add the best count.
  set errors [register_errors $clock]
  if {[tcl::mathop::+ {*}$errors] < 0} {
    set root $register_root
    set sign 1
  } else {
    set root $macro_root
    set sign -1
  }
  lassign [$root getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set added 0
  set steps {15.0 9.0}
  foreach round {1 2 3 4} {
    set count [best_count $errors $steps $sign]
    utl::info FLW 49 [format "%s round %d: registers %+.1f ps (slow) and %+.1f ps (fast) from the partitions' registers, steps %.1f and %.1f ps, %d buffers" \
      $clock $round {*}$errors {*}$steps $count]
    if {$count == 0} break
    if {$round == 1} {
      set count 1
    }
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -load_pins [list [$root getName]/A] -buffer_cell $balance_buffer \
        -buffer_name ${clock}_balance_$added -location $location
      incr added
    }
    estimate_parasitics -placement
    set before $errors
    set errors [register_errors $clock]
    set steps  [lmap after $errors earlier $before {expr {max(2.0, abs($after - $earlier) / $count)}}]
  }

  # A whole buffer moves the error by about 24 ps at the slow corner, so the
  # last one is sized to whichever drive leaves the smallest worst error.
  if {$added > 0} {
    set driver      [[[$root findITerm A] getNet] getFirstOutput]
    set last        [get_cells [[$driver getInst] getName]]
    set best_master [get_property [get_lib_cells -of_objects $last] name]
    set best_worst  [tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]]
    set trim_masters {
      BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
      BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    }
    foreach master $trim_masters {
      replace_cell $last $master
      estimate_parasitics -placement
      set worst [tcl::mathfunc::max {*}[lmap error [register_errors $clock] {expr {abs($error)}}]]
      if {$worst < $best_worst} {
        set best_master $master
        set best_worst  $worst
      }
    }
    replace_cell $last $best_master
    estimate_parasitics -placement
    utl::info FLW 38 [format "%s: last balance buffer %s, worst error %.1f ps" $clock $best_master $best_worst]
  }

  # Balance report
  foreach corner {slow fast} {
    set pins      [pin_arrival $clock $corner]
    set registers [mean_clock_arrival $clock $corner]
    set target    [partition_arrival $clock $corner]
    utl::info FLW 42 [format "%s %s: partition pins %.1f ps, registers %.1f ps, target %.1f ps, %+.1f ps, %d balance buffers" \
      $clock $corner $pins $registers $target [expr {$registers - $target}] $added]
  }
}

# Taps against partition registers
foreach clock {clk clk_north clk_south clk_east clk_west} {
  foreach corner {slow fast} {
    set target [partition_arrival $clock $corner]
    dict for {tap mean} [tap_means $taps $clock $corner] {
      utl::info FLW 47 [format "%-26s %s %6.1f ps, %+6.1f ps from the partitions' registers" $tap $corner $mean [expr {$mean - $target}]]
    }
  }
}

# ------------------------------------------------------------------------------
# Repair against the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(REGION_SDC)

# A row port on the region edge has its pair strap tied low, which turns off
# the bypass from its pins to the clk registers inside. The view keeps those
# checks for the pair placement, so they are disabled here on the edge ports,
# or hold repair would pad 532 neighbor-clock bits against clk.
foreach inst [get_cells -filter "ref_name == crosspoint" u_xp_*] {
  set name [get_full_name $inst]
  foreach side {west east} {
    set strap_pin [get_pins $name/strap_${side}_pair]
    set strap     [[[sta::sta_to_db_pin $strap_pin] getNet] getFirstOutput]
    if {$strap eq "NULL" || ![string match TIELO* [[[$strap getInst] getMaster] getName]]} continue
    foreach pin [get_pins $name/${side}_rx_* -filter "direction == input"] {
      set_disable_timing -from clk -to [get_property $pin lib_pin_name] $inst
    }
    utl::info FLW 46 "$name $side edge: checks against clk disabled"
  }
}
estimate_parasitics -placement
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Hold repair gets a fixed budget of buffers. Input ports and partition
# outputs miss by the 5% derates on the insertion delay beyond their common
# trunk, so their first registers take one or two buffers each. A repair that
# runs out of the budget points to the tree, not to the data paths.
repair_design_helper
if {$::env(HOLD_DELAY_CELLS) ne ""} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
set budget_percent [expr {100.0 * $::env(HOLD_BUFFER_BUDGET) / [llength [$block getInsts]]}]
# The inputs into the top's own clk registers are repaired with the margin
# that region.sdc describes, and the constraints are read back after.
set ::env(REGION_INPUT_HOLD_MARGIN) $::env(TOP_INPUT_HOLD_MARGIN)
read_sdc $::env(REGION_SDC)
if {[catch {repair_timing_helper -max_buffer_percent $budget_percent} message]} {
  utl::warn FLW 53 "hold repair stopped at its budget of $::env(HOLD_BUFFER_BUDGET) buffers: $message"
}
unset ::env(REGION_INPUT_HOLD_MARGIN)
read_sdc $::env(REGION_SDC)

# Detailed placement
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# Final timing
estimate_parasitics -placement
report_clock_skew
foreach clock {clk clk_north clk_south clk_east clk_west hclk} {
  utl::info FLW 43 "$clock mean insertion [format %.1f [mean_clock_arrival $clock slow]] ps slow,\
    [format %.1f [mean_clock_arrival $clock fast]] ps fast"
}
report_worst_slack -max
report_worst_slack -min
report_tns
