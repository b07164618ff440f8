# ==============================================================================
# cts_post.tcl  Top registers balanced to partition registers, repair
# ==============================================================================

set block [ord::get_db_block]
source /opt/signoff/sdc.tcl
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Partition insertion delay
# ------------------------------------------------------------------------------

# The partition's registers sit one insertion delay behind its clock pins.
# The view gives that delay as its clock tree path.
foreach corner {slow fast} {
  set view [lsearch -inline [set ::env([string toupper $corner]_LIB_FILES)] *crosspoint_$corner.lib]
  set stream [open $view]
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} [read $stream] -> delay
  close $stream
  set insertion($corner) $delay
  utl::info FLW 40 "partition insertion delay [format %.1f $delay] ps at $corner"
}

# Clock arrival at one pin, midway between early and late, in ps
proc arrival {pin clock corner} {
  set times {}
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

# Partition clock pins of one clock
proc partition_pins {clock} {
  set found {}
  foreach pin [get_pins -quiet u_xp_*/clk*] {
    if {$clock in [lmap other [get_property $pin clocks] {get_name $other}]} {
      lappend found $pin
    }
  }
  return $found
}

# Mean arrival at the partitions' pins of one clock
proc pin_arrival {clock corner} {
  worst_slack -max
  set times [lmap pin [partition_pins $clock] {arrival $pin $clock $corner}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Whether a clock net feeds further buffers, apart from the tree builder's
# dummy loads, whose outputs are left open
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

# Pins of each clock driver, as {driver {pin arrival ...}}, for the top's
# registers and the partitions' clock pins apart
proc leaf_groups {clock corner} {
  worst_slack -max
  set registers [dict create]
  set inner [dict create]
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_xp_* $name]} continue
    set time [arrival $pin $clock $corner]
    if {$time eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set output [$net getFirstOutput]
    if {$output eq "NULL" || [[$output getInst] findITerm A] eq "NULL"} continue
    set driver [[$output getInst] getName]
    dict lappend registers $driver $name $time
    if {![dict exists $inner $driver]} {
      dict set inner $driver [drives_tree $net]
    }
  }

  # A register on an inner node of the tree is padded at its own pin, so
  # that the subtree beside it keeps its delay.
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

# Mean arrival of each group
proc group_means {groups} {
  set means [dict create]
  dict for {group entries} $groups {
    set times [lmap {pin time} $entries {set time}]
    dict set means $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# Buffers in front of each group that is more than half a step early of the
# target, as many as the step gives
proc pad_groups {means target step cell prefix} {
  set added 0
  dict for {group mean} $means {
    set count [expr {int(($target - $mean) / $step + 0.5)}]
    set load [expr {[string match */* $group] ? $group : "$group/A"}]
    set box [[sta::sta_to_db_pin [get_pins $load]] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -load_pins [list $load] -buffer_cell $cell -buffer_name ${prefix}_$added -location $location
      incr added
    }
  }
  return $added
}

# ------------------------------------------------------------------------------
# Leaf skew
# ------------------------------------------------------------------------------

# The H-tree spans the spine, the bands and the row channels around the
# partitions, and its far leaves come up to 130 ps late. Leaves more than
# 10 ps ahead of the latest tenth are padded with buffers at their inputs,
# and so are early partition pins. The first round measures what one buffer
# adds, and the second corrects with that step.
set balance_buffer $::env(CTS_BALANCE_BUFFER)
foreach clock {clk clk_north clk_south clk_east clk_west} {
  set added 0
  set step 20.0
  lassign [leaf_groups $clock slow] registers partitions
  set ranked [lsort -real [dict values [group_means $registers]]]
  set target [lindex $ranked [expr {[llength $ranked] * 9 / 10}]]
  foreach round {1 2} {
    lassign [leaf_groups $clock slow] registers partitions
    set before [group_means $registers]
    set padded [dict filter $before script {group mean} {expr {$mean < $target - 10.0}}]
    incr added [pad_groups $padded $target $step $balance_buffer ${clock}_leaf_$round]
    set pins [group_means $partitions]
    set latest [tcl::mathfunc::max {*}[dict values $pins]]
    set early [dict filter $pins script {group mean} {expr {$mean < $latest - 10.0}}]
    incr added [pad_groups $early $latest $step $balance_buffer ${clock}_pin_$round]
    estimate_parasitics -placement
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
        set step [expr {max(5.0, [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]])}]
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

# The tree builder already delays the register tree by the view's insertion
# delay, but against its own estimate. What remains is padded here below the
# root of the register tree, or of the macro tree when the registers are late.
foreach clock {clk clk_north clk_south clk_east clk_west} {
  set register_root "NULL"
  foreach inst [$block getInsts] {
    if {[regexp "^clkbuf_regs_\\d+_$clock\$" [$inst getName]]} {
      set register_root $inst
    }
  }
  set macro_root [$block findInst clkbuf_0_$clock]
  if {$register_root eq "NULL" || $macro_root eq "NULL"} {
    utl::warn FLW 41 "$clock has no separate register and macro trees"
    continue
  }
  set added 0
  while {$added < 24} {
    set pins [pin_arrival $clock slow]
    set registers [mean_clock_arrival $clock slow]
    set late [expr {$registers - $pins - $insertion(slow)}]
    if {abs($late) <= 8.0} break
    set root [expr {$late < 0 ? $register_root : $macro_root}]
    lassign [$root getLocation] x y
    insert_buffer -net [[[$root findITerm Y] getNet] getName] \
      -buffer_cell $balance_buffer -buffer_name ${clock}_balance_$added \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr added
    estimate_parasitics -placement
  }
  foreach corner {slow fast} {
    set pins [pin_arrival $clock $corner]
    set registers [mean_clock_arrival $clock $corner]
    utl::info FLW 42 [format "%s %s: partition pins %.1f ps, registers %.1f ps, target %.1f ps, %d balance buffers" \
      $clock $corner $pins $registers [expr {$pins + $insertion($corner)}] $added]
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
  foreach side {west east} {
    set strap [[[sta::sta_to_db_pin [get_pins [get_full_name $inst]/strap_${side}_pair]] getNet] getFirstOutput]
    if {$strap eq "NULL" || ![string match TIELO* [[[$strap getInst] getMaster] getName]]} continue
    foreach pin [get_pins [get_full_name $inst]/${side}_rx_* -filter "direction == input"] {
      set_disable_timing -from clk -to [get_property $pin lib_pin_name] $inst
    }
    utl::info FLW 46 "[get_full_name $inst] $side edge: checks against clk disabled"
  }
}
estimate_parasitics -placement

# Every input port's first register and every partition output's register
# needs hold buffers, because the ports' minimum delay counts from the mean
# clock arrival and the 5% derates act on 600 ps of insertion. The stock cap
# of buffers (a fifth of the instances) is too low for that.
repair_design_helper
repair_timing_helper -max_buffer_percent 60

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
foreach clock {clk clk_north clk_south clk_east clk_west hclk} {
  utl::info FLW 43 "$clock mean insertion [format %.1f [mean_clock_arrival $clock slow]] ps slow,\
    [format %.1f [mean_clock_arrival $clock fast]] ps fast"
}
report_worst_slack -max
report_worst_slack -min
report_tns
