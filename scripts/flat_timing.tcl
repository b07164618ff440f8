# ==============================================================================
# flat_timing.tcl  Flat timing of the region and its four partitions
# ==============================================================================

# One corner a session, run by scripts/flat_timing.sh. Times are in ps.
set corner     $::env(FLAT_CORNER)
set partitions {u_xp_nw u_xp_ne u_xp_sw u_xp_se}
set failures   0

set summary [open $::env(FLAT_REPORT) w]
fconfigure $summary -buffering line
close [open $::env(FLAT_PATHS) w]

proc say {line} {
  puts $::summary $line
  puts $line
}

proc fail {line} {
  incr ::failures
  say "FAIL $line"
}

proc title {text} {
  say ""
  say [string repeat = 78]
  say $text
  say [string repeat = 78]
}

title "Flat timing of router_region, corner $corner"

# ------------------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------------------

# Liberty notes on output pin timing groups, and the tap cells, which have no
# Liberty view and link as empty black boxes
suppress_msg 1212 198

define_corners $corner
foreach library $::env(FLAT_LIBERTY) {
  read_liberty -corner $corner $library
}
read_verilog $::env(FLAT_CROSSPOINT_NETLIST)
read_verilog $::env(FLAT_REGION_NETLIST)
link_design router_region
say "netlist    $::env(FLAT_REGION_NETLIST)"
say "partition  $::env(FLAT_CROSSPOINT_NETLIST) as [join $partitions {, }]"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

proc read_parasitics {} {
  read_spef $::env(FLAT_REGION_SPEF)
  foreach partition $::partitions {
    read_spef -path $partition $::env(FLAT_CROSSPOINT_SPEF)
  }
}

set with_parasitics [expr {![info exists ::env(FLAT_NO_SPEF)] || $::env(FLAT_NO_SPEF) ne "1"}]
if {$with_parasitics} {
  say "parasitics $::env(FLAT_REGION_SPEF)"
  say "           $::env(FLAT_CROSSPOINT_SPEF) in each partition"
  read_parasitics
} else {
  say "SKIP read_spef: test run without parasitics (FLAT_NO_SPEF=1), every wire is ideal"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::env(REGION_MODE) func
set ::clock_tree_built 1

# region.sdc sees each partition as a Liberty cell. It ties the outputs that
# have no arc and disables the clk checks of the row inputs on the region edge.
# Flat, the partition's own tie cells and pair straps do both, and the two
# commands would tie every partition output, so they skip partition pins here.
set skipped_cases 0
set skipped_arcs  0
rename set_case_analysis  region_set_case_analysis
rename set_disable_timing region_set_disable_timing

proc set_case_analysis {value objects} {
  set kept {}
  foreach object $objects {
    if {[sta::object_type $object] eq "Pin" && [get_property $object is_hierarchical]} {
      incr ::skipped_cases
    } else {
      lappend kept $object
    }
  }
  if {[llength $kept]} {
    region_set_case_analysis $value $kept
  }
}

proc set_disable_timing {args} {
  set objects [lindex $args end]
  set hierarchical 0
  foreach object $objects {
    if {[sta::object_type $object] eq "Instance" && [get_property $object is_hierarchical]} {
      set hierarchical 1
    }
  }
  if {$hierarchical} {
    incr ::skipped_arcs
    return
  }
  region_set_disable_timing {*}$args
}

read_sdc $::env(PROJECT_ROOT)/constraints/region.sdc

rename set_case_analysis  {}
rename set_disable_timing {}
rename region_set_case_analysis  set_case_analysis
rename region_set_disable_timing set_disable_timing
say "constraints constraints/region.sdc, mode func, clocks propagated"
say "           $skipped_cases case settings and $skipped_arcs disabled arcs on partition pins left to the netlist"

# ------------------------------------------------------------------------------
# Partition settings
# ------------------------------------------------------------------------------

# The register file has only a typical view, so it keeps the double derate
# that the partition's own constraints give it.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Head and tail bits written on a write clock are read on clk under the
# synchronized write pointer, so they have been stable for two cycles. The
# partition bounds them itself, and region.sdc has no such registers, so the
# bound is repeated for the four copies.
set head_tail_cells {}
foreach cell [get_cells -hierarchical *.head_tail_array*] {
  if {"clk" ni [register_clocks $cell]} {
    lappend head_tail_cells $cell
  }
}
set_max_delay 1000 -ignore_clock_latency -from $head_tail_cells -to [get_clocks clk]
set_false_path -hold -from $head_tail_cells -to [get_clocks clk] ;# unrelated clocks, no hold check

# A set_load after the SPEF is timed wrongly until the SPEF is read again.
if {$with_parasitics} {
  read_parasitics
}

# Nets that cross a partition pin are joined from both files. A loaded net
# left without parasitics means that a file does not match its netlist or
# copy. Unused ports and the tree's dummy loads drive no net and are passed.
proc drives_loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 1
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    set loaded [$edges has_next]
    $edges finish
    if {$loaded} {
      return 1
    }
  }
  return 0
}

if {$with_parasitics} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  set partial {}
  set list unannotated
  foreach line [split $annotation \n] {
    if {[string match "Found * partially unannotated drivers*" $line]} {
      set list partial
    } elseif {[string match " *" $line] && [drives_loads [string trim $line]]} {
      lappend $list [string trim $line]
    }
  }
  say "           [llength $unannotated] loaded drivers without parasitics, [llength $partial] with some loads missing"
  foreach name [lrange [concat $unannotated $partial] 0 19] {
    fail "parasitics: $name not annotated"
  }
}

if {[info exists ::env(FLAT_EDIT)] && $::env(FLAT_EDIT) ne ""} {
  say "edit       $::env(FLAT_EDIT)"
  source $::env(FLAT_EDIT)
}

# ------------------------------------------------------------------------------
# Clock groups
# ------------------------------------------------------------------------------

title "Slack by clock group (ps)"

# Worst slack, total negative slack and misses of each path group. Path ends
# are freed by the next search, so each is read at once.
set groups [dict create]
foreach group [sta::path_group_names] {
  foreach delay {max min} {
    set worst [lmap end [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1] {
      sta::time_sta_ui [$end slack]
    }]
    if {![llength $worst]} continue
    set negative [lmap end [find_timing_paths -path_group [list $group] -path_delay $delay -slack_max 0 \
                              -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      sta::time_sta_ui [$end slack]
    }]
    dict set groups $group $delay [list [lindex $worst 0] [tcl::mathop::+ 0 {*}$negative] [llength $negative]]
  }
}

say [format "%-22s %10s %12s %8s %10s %12s %8s" group "setup WNS" "setup TNS" misses "hold WNS" "hold TNS" misses]
foreach group [lsort [dict keys $groups]] {
  set row [list $group]
  foreach delay {max min} {
    if {[dict exists $groups $group $delay]} {
      lassign [dict get $groups $group $delay] worst total misses
      lappend row [format %.1f $worst] [format %.1f $total] $misses
    } else {
      lappend row - - -
    }
  }
  say [format "%-22s %10s %12s %8s %10s %12s %8s" {*}$row]
}
# A group that misses is named with its failing paths, up to ten endpoints,
# and its worst path is written in full to the paths file.
foreach group [lsort [dict keys $groups]] {
  foreach delay {max min} check {setup hold} {
    if {![dict exists $groups $group $delay] || [lindex [dict get $groups $group $delay] 0] >= 0} continue
    fail "$check $group WNS [format %.1f [lindex [dict get $groups $group $delay] 0]] ps"
    set options [list -path_group [list $group] -path_delay $delay -slack_max 0 \
                   -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end [find_timing_paths {*}$options] {
      set start [[$end path] start_path]
      say [format "    %8.1f  %s > %s" [sta::time_sta_ui [$end slack]] \
             [get_full_name [$start pin]] [get_full_name [$end pin]]]
    }
    set paths [open $::env(FLAT_PATHS) a]
    puts $paths "\n---- $group ($check miss)"
    close $paths
    sta::redirect_file_append_begin $::env(FLAT_PATHS)
    report_checks -path_group [list $group] -path_delay $delay -format full_clock_expanded -digits 1
    sta::redirect_file_end
  }
}

# ------------------------------------------------------------------------------
# Links between partitions
# ------------------------------------------------------------------------------

title "Row and column latency paths, stages between levels (ps)"

# Worst setup and hold path through the given pins, also written in full
proc through_worst {label from through to} {
  set row {}
  foreach delay {max min} check {setup hold} {
    set options [list -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $from]}    { lappend options -from $from }
    if {[llength $through]} { lappend options -through $through }
    if {[llength $to]}      { lappend options -to $to }
    set ends [find_timing_paths {*}$options]
    if {![llength $ends]} {
      lappend row - "no path"
      continue
    }
    set end [lindex $ends 0]
    set start [[$end path] start_path]
    lappend row [format %.1f [sta::time_sta_ui [$end slack]]] \
                "[get_full_name [$start pin]] > [get_full_name [$end pin]]"
    set paths [open $::env(FLAT_PATHS) a]
    puts $paths "\n---- $label ($check)"
    close $paths
    sta::redirect_file_append_begin $::env(FLAT_PATHS)
    report_checks {*}$options -format full_clock_expanded -digits 1
    sta::redirect_file_end
  }
  return $row
}

set flit_fields {valid vc* head tail data*}
proc flit_pins {partition direction} {
  return [get_pins [lmap field $::flit_fields {string cat $partition / $direction _ $field}]]
}

# Cross-level stages of each latency path, named by the edges of the
# specification's latency table
set latency_paths {
  row    "nw_west to ne_east"   {{W0-W1 station into u_xp_nw}   {u_xp_nw west_rx}
                                  {E4-E5 channel into u_xp_ne}   {u_xp_ne west_rx}
                                  {E7-E8 u_xp_ne to station}     {u_xp_ne east_tx}}
  row    "ne_east to nw_west"   {{W0-W1 station into u_xp_ne}   {u_xp_ne east_rx}
                                  {E4-E5 channel into u_xp_nw}   {u_xp_nw east_rx}
                                  {E7-E8 u_xp_nw to station}     {u_xp_nw west_tx}}
  row    "sw_west to se_east"   {{W0-W1 station into u_xp_sw}   {u_xp_sw west_rx}
                                  {E4-E5 channel into u_xp_se}   {u_xp_se west_rx}
                                  {E7-E8 u_xp_se to station}     {u_xp_se east_tx}}
  row    "se_east to sw_west"   {{W0-W1 station into u_xp_se}   {u_xp_se east_rx}
                                  {E4-E5 channel into u_xp_sw}   {u_xp_sw east_rx}
                                  {E7-E8 u_xp_sw to station}     {u_xp_sw west_tx}}
  column "nw_north to sw_south" {{W0-W1 station into u_xp_nw}   {u_xp_nw outer_rx}
                                  {E4-E5 u_xp_nw to spine}       {u_xp_nw inner_tx}
                                  {E5-E6 spine into u_xp_sw}     {u_xp_sw inner_rx}
                                  {E8-E9 u_xp_sw to station}     {u_xp_sw outer_tx}}
  column "sw_south to nw_north" {{W0-W1 station into u_xp_sw}   {u_xp_sw outer_rx}
                                  {E4-E5 u_xp_sw to spine}       {u_xp_sw inner_tx}
                                  {E5-E6 spine into u_xp_nw}     {u_xp_nw inner_rx}
                                  {E8-E9 u_xp_nw to station}     {u_xp_nw outer_tx}}
  column "ne_north to se_south" {{W0-W1 station into u_xp_ne}   {u_xp_ne outer_rx}
                                  {E4-E5 u_xp_ne to spine}       {u_xp_ne inner_tx}
                                  {E5-E6 spine into u_xp_se}     {u_xp_se inner_rx}
                                  {E8-E9 u_xp_se to station}     {u_xp_se outer_tx}}
  column "se_south to ne_north" {{W0-W1 station into u_xp_se}   {u_xp_se outer_rx}
                                  {E4-E5 u_xp_se to spine}       {u_xp_se inner_tx}
                                  {E5-E6 spine into u_xp_ne}     {u_xp_ne inner_rx}
                                  {E8-E9 u_xp_ne to station}     {u_xp_ne outer_tx}}
}

set misses {}
say [format "%-7s %-21s %-30s %8s %8s  %s" path flits stage setup hold "worst setup path"]
foreach {kind name stages} $latency_paths {
  foreach {stage pins} $stages {
    lassign $pins partition direction
    lassign [through_worst "$name $stage" {} [flit_pins $partition $direction] {}] \
      setup setup_path hold hold_path
    say [format "%-7s %-21s %-30s %8s %8s  %s" $kind $name $stage $setup $hold $setup_path]
    foreach slack [list $setup $hold] check {setup hold} {
      if {$slack eq "-"} {
        lappend misses "$check $name $stage: no timed path"
      } elseif {$slack < 0} {
        lappend misses "$check $name $stage: slack $slack ps"
      }
    }
  }
}
foreach miss $misses {
  fail $miss
}

# ------------------------------------------------------------------------------
# Top ports and partition registers
# ------------------------------------------------------------------------------

title "Top ports to and from partition registers (ps)"

set misses {}
say [format "%-9s %-9s %8s %8s  %s" partition direction setup hold "worst setup path"]
foreach partition $partitions {
  set inputs  [get_pins $partition/* -filter "direction == input"]
  set outputs [get_pins $partition/* -filter "direction == output"]
  foreach direction {in out} {
    if {$direction eq "in"} {
      set row [through_worst "ports into $partition" [all_inputs -no_clocks] $inputs {}]
    } else {
      set row [through_worst "$partition to ports" {} $outputs [all_outputs]]
    }
    lassign $row setup setup_path hold hold_path
    say [format "%-9s %-9s %8s %8s  %s" $partition $direction $setup $hold $setup_path]
    foreach slack [list $setup $hold] check {setup hold} {
      if {$slack ne "-" && $slack < 0} {
        lappend misses "$check ports $direction $partition: slack $slack ps"
      }
    }
  }
}
foreach miss $misses {
  fail $miss
}

# ------------------------------------------------------------------------------
# Partition budgets in place
# ------------------------------------------------------------------------------

title "Partition port budgets in each placement (ps)"

# Budgets of the partition, as its constraints give them: inputs arrive
# within 450 ps of the mean clock arrival at its registers (device inputs
# 500 ps, returned credits 600 ps) and not before it (device inputs and
# device credits 40 ps before it), and outputs leave within 250 ps and hold
# for 50 ps after it. The clock uncertainty is charged to the top's share,
# as in the budget table of the Physical Design Plan, section 10. Required
# times at outputs already hold it.
set input_budget      450
set credit_budget     600
set output_budget     250
set device_budget     500
set device_hold_lead  40
set output_hold_lag   50
set setup_uncertainty 30
set hold_uncertainty  8

# Mean clock arrival at each copy's registers, by top clock. Register files
# and clock gates are no sinks of the register tree.
set means [dict create]
dict for {clock pins} [::clock_arrival::latencies fakeregfile_64x64] {
  set sums [dict create]
  dict for {pin corners} $pins {
    set owner [lindex [split [get_full_name $pin] /] 0]
    if {$owner ni $partitions} {
      set owner top
    }
    dict lappend sums $owner [sta::time_sta_ui [dict get $corners $corner]]
  }
  dict for {owner times} $sums {
    dict set means $owner $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
}

set top_means {}
dict for {clock mean} [dict get $means top] {
  lappend top_means "$clock [format %.1f $mean]"
}
say "mean clock arrival at the top's own registers: [join $top_means {, }]"

# Top clock on a partition clock pin, from the first cell inside
proc pin_clock {partition pin} {
  foreach load [get_pins -of_objects [get_nets $partition/$pin]] {
    foreach clock [get_property $load clocks] {
      return [get_name $clock]
    }
  }
  return ""
}

# Port groups, each with the partition clock that its pins are timed against.
# Scan ports carry data only in shift mode, at 100 MHz, and are left out of
# this func-mode table.
set port_groups {
  outer_rx       in  {clk_outer {outer_rx_valid outer_rx_vc* outer_rx_head outer_rx_tail outer_rx_data*}}
  outer_credit   out {clk_outer {outer_rx_credit*}}
  west_rx        in  {clk_west  {west_rx_valid west_rx_vc* west_rx_head west_rx_tail west_rx_data*}}
  west_credit    out {clk_west  {west_rx_credit*}}
  east_rx        in  {clk_east  {east_rx_valid east_rx_vc* east_rx_head east_rx_tail east_rx_data*}}
  east_credit    out {clk_east  {east_rx_credit*}}
  inner_rx       in  {clk       {inner_rx_valid inner_rx_vc* inner_rx_head inner_rx_tail inner_rx_data*}}
  inner_credit   out {clk       {inner_rx_credit*}}
  device_rx      in  {clk       {device_rx_valid device_rx_vc* device_rx_head device_rx_tail device_rx_data*}}
  device_credit  out {clk       {device_rx_credit*}}
  tx             out {clk       {*_tx_valid *_tx_vc* *_tx_head *_tx_tail *_tx_data*}}
  tx_credit      in  {clk       {*_tx_credit*}}
  ctrl_in        in  {clk       {ctrl_withhold ctrl_load ctrl_window_*}}
  ctrl_out       out {clk       {ctrl_drained ctrl_error_*}}
}

# Worst times of one clock at leaf pins, in ps: latest and earliest arrival,
# and the tightest setup and hold required times, empty where nothing checks
proc leaf_times {leaves clock} {
  set late {}
  set early {}
  set setup {}
  set hold {}
  foreach leaf $leaves {
    # Slack queries make the timer fill in required times at the pin.
    get_property $leaf slack_max
    get_property $leaf slack_min
    set vertex [lindex [$leaf vertices] 0]
    foreach edge {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          # Tags left by a search through named pins repeat the others.
          if {[lindex [$path tag] 3] ne $clock || [string match "*Filter*" [$path tag]]} continue
          set arrival  [sta::time_sta_ui [$path arrival]]
          set required [$path required]
          if {$side eq "max"} {
            lappend late $arrival
            if {abs($required) < 1e-6} {
              lappend setup [sta::time_sta_ui $required]
            }
          } else {
            lappend early $arrival
            if {abs($required) < 1e-6} {
              lappend hold [sta::time_sta_ui $required]
            }
          }
        }
        $paths finish
      }
    }
  }
  set result {}
  foreach values [list $late $early $setup $hold] pick {max min min max} {
    lappend result [expr {[llength $values] ? [tcl::mathfunc::$pick {*}$values] : ""}]
  }
  return $result
}

set misses {}
say [format "%-9s %-14s %-10s %8s %6s %10s %10s  %s" partition ports clock mean pins setup hold verdict]
foreach partition $partitions {
  set clocks [dict create]
  foreach pin {clk clk_outer clk_west clk_east} {
    dict set clocks $pin [pin_clock $partition $pin]
  }
  foreach {group direction timing} $port_groups {
    set leaf_direction [expr {$direction eq "in" ? "input" : "output"}]
    set setup_margin {}
    set hold_margin {}
    set judged 0
    set missing_clock 0
    foreach {partition_clock patterns} $timing {
      set clock [dict get $clocks $partition_clock]
      if {$clock eq "" || ![dict exists $means $partition $clock]} {
        lappend misses "budget $partition $group: no clock arrival at the registers of $partition_clock"
        set missing_clock 1
        continue
      }
      set mean [dict get $means $partition $clock]
      foreach pin [get_pins -quiet [lmap pattern $patterns {string cat $partition / $pattern}]] {
        if {[get_property $pin direction] ne $leaf_direction} continue

        # Inputs are measured at the first cells inside and outputs at their
        # driver, so the short wire between pin and port buffer counts against
        # the top.
        set port [string range [get_full_name $pin] [string length $partition/] end]
        set inside [get_pins -quiet -of_objects [get_nets $partition/$port] -filter "direction == $leaf_direction"]
        lassign [leaf_times $inside $clock] late early setup hold
        if {$direction eq "in"} {
          set budget [expr {$group eq "tx_credit" ? $credit_budget : $group eq "device_rx" ? $device_budget : $input_budget}]
          set lead [expr {[string match "device_*" $port] ? $device_hold_lead : 0}]
          set pin_setup [expr {$setup ne "" ? $mean + $budget - $setup_uncertainty - $late : ""}]
          set pin_hold  [expr {$hold  ne "" ? $early - ($mean - $lead + $hold_uncertainty) : ""}]
        } else {
          set pin_setup [expr {$setup ne "" ? $setup - ($mean + $output_budget) : ""}]
          set pin_hold  [expr {$hold  ne "" ? $mean + $output_hold_lag - $hold : ""}]
        }
        if {$pin_setup ne "" || $pin_hold ne ""} {
          incr judged
        }
        foreach margin [list $pin_setup $pin_hold] check {setup hold} {
          if {$margin eq ""} continue
          lappend ${check}_margin [list $margin [get_full_name $pin]]
        }
      }
    }
    foreach check {setup hold} {
      set margins [lsort -real -index 0 [set ${check}_margin]]
      set failing 0
      foreach entry $margins {
        if {[lindex $entry 0] < 0} {
          incr failing
        }
      }
      set ${check}_worst [expr {[llength $margins] ? [format %.1f [lindex $margins 0 0]] : "-"}]
      if {$failing} {
        lassign [lindex $margins 0] margin pin
        lappend misses [format "budget %s %s %s: %d of %d pins miss, worst %s by %.1f ps" \
                $partition $group $check $failing [llength $margins] $pin [expr {-$margin}]]
      }
    }
    if {[llength $timing] == 2 && !$missing_clock} {
      set shown_clock $clock
      set shown_mean [format %.1f $mean]
    } else {
      set shown_clock "by chain"
      set shown_mean -
    }
    if {$missing_clock || ($setup_worst ne "-" && $setup_worst < 0) || ($hold_worst ne "-" && $hold_worst < 0)} {
      set verdict missed
    } elseif {$judged} {
      set verdict holds
    } else {
      set verdict "not timed"
    }
    say [format "%-9s %-14s %-10s %8s %6d %10s %10s  %s" $partition $group $shown_clock $shown_mean $judged \
           $setup_worst $hold_worst $verdict]
  }
}
foreach miss $misses {
  fail $miss
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

title "Verdict"
if {!$with_parasitics} {
  say "test run without parasitics, not a sign-off result"
}
if {$failures} {
  say "FLAT TIMING FAIL $corner ($failures misses)"
} else {
  say "FLAT TIMING PASS $corner"
}
close $summary
exit [expr {$failures ? 1 : 0}]
