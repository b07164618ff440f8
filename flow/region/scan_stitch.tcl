# ==============================================================================
# scan_stitch.tcl  Region top scan chains by clock and location
# ==============================================================================

read_db $::env(RESULTS_DIR)/3_5_place_dp.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------

# Follows a pin back through clock gates, buffers and inverters to the port
# that drives it.
proc source_port {iterm} {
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

# Chains 32 to 37, one a clock
set chain_clocks {clk clk_north clk_south clk_east clk_west hclk}

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set clock [source_port $clock_pin]
  if {$clock ni $chain_clocks} {
    utl::error FLW 30 "[$inst getName]: clock pin traces to '$clock'"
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
# Scan enable and test enable
# ------------------------------------------------------------------------------

# The scan swap gave every scan flop scan_en, which placement may have buffered.
# A flop that lost it is joined to the port's net again.
set scan_enable [[$block findBTerm scan_en] getNet]
set rejoined 0
dict for {clock members} $flops {
  foreach member $members {
    set enable_pin [[lindex $member 2] findITerm SE]
    if {[source_port $enable_pin] eq "scan_en"} continue
    $enable_pin disconnect
    $enable_pin connect $scan_enable
    incr rejoined
  }
}
utl::info FLW 31 "$rejoined scan enables joined to scan_en"

# A clock gate must open on scan_mode, or its flops stop during shift.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [source_port [$inst findITerm SE]]
  if {$test_enable ne "scan_mode"} {
    utl::error FLW 32 "[$inst getName]: test enable traces to '$test_enable'"
  }
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# The top's flops sit in stations spread over the whole outline, so a group
# is walked in columns of 28 um, up one column and down the next, with bands
# of four rows inside a column alternating in direction.
proc column_order {points} {
  set column [ord::microns_to_dbu 28.0]
  set band   [ord::microns_to_dbu 1.08]
  set keyed {}
  foreach point $points {
    set index [expr {[lindex $point 0] / $column}]
    set row   [expr {[lindex $point 1] / $band}]
    set row_key [expr {$index % 2 ? -$row : $row}]
    set x_key [expr {$row % 2 ? -[lindex $point 0] : [lindex $point 0]}]
    lappend keyed [list $index $row_key $x_key [lindex $point 2]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 3}]
}

# Flops stay together by the cell that drives their clock pin, because hold
# between flops of different gates costs delay cells on the serial input.
# Groups follow each other in columns of 28 um.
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
    lappend order {*}[column_order [dict get $groups [lindex $center 2]]]
  }
  return $order
}

set chains [dict create]
foreach clock $chain_clocks chain {32 33 34 35 36 37} {
  if {![dict exists $flops $clock]} {
    utl::error FLW 33 "no scan flops on $clock"
  }
  dict set chains $chain [domain_order [dict get $flops $clock]]
}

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
  if {$index < 0} {
    utl::error FLW 34 "chain $chain holds only first stages"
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

# Each flop's serial input takes the previous flop's QN, so every flop
# inverts the shifted bit. The shift simulation expects that.
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain order} $chains {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set input_net [$scan_in getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block scan_in_net_$chain]
    $scan_in connect $input_net
  }
  set input_buffer [port_buffer $block $buffer_master scan_in_buffer_$chain $scan_in]
  [$input_buffer findITerm A] connect $input_net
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
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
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
  utl::info FLW 35 "chain $chain: [llength $order] flops, [source_port [[lindex $order 0] findITerm CLK]]"
}
close $chain_file

# ------------------------------------------------------------------------------
# Legalize and save
# ------------------------------------------------------------------------------

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement

write_db $::env(RESULTS_DIR)/3_place.odb
