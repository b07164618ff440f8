# ==============================================================================
# scan_stitch.tcl  Crosspoint scan chains by clock and location
# ==============================================================================

read_db $::env(RESULTS_DIR)/3_5_place_dp.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------

# Follows a clock pin back through clock gates, buffers and inverters to the
# port that drives it.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Flops are also grouped by the cell that drives their clock pin (a clock
# gate or the port), because hold between flops of different gates costs
# delay cells on the serial input.
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set clock [clock_port $clock_pin]
  if {$clock ni {clk clk_outer clk_west clk_east}} {
    utl::error FLW 20 "[$inst getName]: clock pin traces to '$clock'"
  }
  set group $clock
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set group [[$iterm getInst] getName]
    }
  }
  set location [$inst getLocation]
  dict lappend flops $clock [list [lindex $location 0] [lindex $location 1] $inst $group]
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Orders flops up the left half of their box and down the right half, in
# bands of four rows with the direction alternating.
proc serpentine {points} {
  set band [ord::microns_to_dbu 1.08]
  set points [lsort -integer -index 0 $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] \
          upward {1 0} {
    set bands [dict create]
    foreach point $part {
      dict lappend bands [expr {[lindex $point 1] / $band}] $point
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$upward} {
      set keys [lreverse $keys]
    }
    set leftward 0
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $bands $key]]
      if {$leftward} {
        set row [lreverse $row]
      }
      lappend order {*}[lmap point $row {lindex $point 2}]
      set leftward [expr {!$leftward}]
    }
  }
  return $order
}

# Groups follow each other in columns of 28 um, up one column and down the
# next, and the clk sequence is cut into five chains of equal length.
proc domain_order {points} {
  set column [ord::microns_to_dbu 28.0]
  set groups [dict create]
  foreach point $points {
    dict lappend groups [lindex $point 3] $point
  }
  set centers {}
  dict for {group members} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / [llength $members]}]
    set index [expr {$x / $column}]
    lappend centers [list $index [expr {$index % 2 ? -$y : $y}] $group]
  }
  set order {}
  foreach center [lsort -integer -index 0 [lsort -integer -index 1 $centers]] {
    lappend order {*}[serpentine [dict get $groups [lindex $center 2]]]
  }
  return $order
}

set clk_order [domain_order [dict get $flops clk]]
set length [expr {([llength $clk_order] + 4) / 5}]
set chains [dict create]
for {set chain 0} {$chain < 5} {incr chain} {
  dict set chains $chain [lrange $clk_order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
dict set chains 5 [domain_order [dict get $flops clk_outer]]
dict set chains 6 [domain_order [dict get $flops clk_west]]
dict set chains 7 [domain_order [dict get $flops clk_east]]

# A chain must not end on a synchronizer's first stage, whose output would
# then also reach a port. Such a flop trades places with an earlier one.
proc first_stage {inst} {
  return [string match {*.stage$*} [$inst getName]]
}

dict for {chain order} $chains {
  if {![first_stage [lindex $order end]]} continue
  for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $order $index]]} break
  }
  set last [lindex $order end]
  lset order end [lindex $order $index]
  lset order $index $last
  dict set chains $chain $order
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# Places a new buffer on the pin that it serves, for the legalizer to move.
proc port_buffer {block master name bterm} {
  set buffer [odb::dbInst_create $block $master $name]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain order} $chains {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set input_buffer [port_buffer $block $buffer_master scan_in_buffer_$chain $scan_in]
  [$input_buffer findITerm A] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$input_buffer findITerm Y] connect $previous

  foreach inst $order {
    set serial_in [$inst findITerm SI]
    $serial_in disconnect
    $serial_in connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_[$inst getId]_qn]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low. The port moves to a net of its own, and the
  # tie goes once nothing else reads it.
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {[llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  set chain_out [odb::dbNet_create $block scan_out_net_$chain]
  $scan_out connect $chain_out
  set output_buffer [port_buffer $block $buffer_master scan_out_buffer_$chain $scan_out]
  [$output_buffer findITerm A] connect $previous
  [$output_buffer findITerm Y] connect $chain_out

  puts $chain_file "$chain [llength $order] [string map {\\ {}} [[lindex $order end] getName]]"
  utl::info FLW 21 "chain $chain: [llength $order] flops, [clock_port [[lindex $order 0] findITerm CLK]]"
}
close $chain_file

# ------------------------------------------------------------------------------
# Legalize and save
# ------------------------------------------------------------------------------

# The port buffers join the supplies here, so that the stitched database
# passes check-floorplan's supply check.
global_connect
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement

write_db $::env(RESULTS_DIR)/3_place.odb
