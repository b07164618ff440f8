# ==============================================================================
# grid_drop.tcl  Region grid drop estimate at the partition pins
# ==============================================================================

# Usage, one grid and one rail a session:
#   PROJECT_ROOT=. GRID_DATABASE=2_3_floorplan_tapcell.odb GRID_LIBERTY="LIB..." GRID_NET=VDD \
#   GRID_M7_PITCH=5.4 GRID_TOP_WIDTH=2.0 GRID_TOP_SPACING=1.0 GRID_TOP_PITCH=6.0 \
#   GRID_SOURCES=pads|crossings GRID_REPORT=grid.txt \
#   openroad -no_init -no_splash -exit scripts/grid_drop.tcl
# The grid of flow/region/pdn.tcl is built on the floorplan before its grid,
# with the M7 pitch and the M8 and M9 straps of the grid tried. Each partition
# draws 93.3 mW at its supply pins and the top's cells 16 mW spread over the
# tap cells, the loads for which the grid was sized. Resistances are
# sign-off's.
# With pads, each bump is its 16 um pad on the M9 straps of its rail that lie
# wholly beneath it, as scripts/bump_sources.tcl gives them to sign-off.
# With crossings, each bump feeds one strap width square at the crossing of
# its rail's M8 and M9 straps nearest to its centre.
foreach name {GRID_DATABASE GRID_LIBERTY GRID_NET GRID_M7_PITCH GRID_TOP_WIDTH GRID_TOP_SPACING
              GRID_TOP_PITCH GRID_SOURCES GRID_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set partition_mw 93.3
set top_mw       16.0
set supply       0.7

foreach library $::env(GRID_LIBERTY) {
  read_liberty $library
}
read_db $::env(GRID_DATABASE)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

# The stripes of M7, M8 and M9 are rewritten in the flow's own grid script,
# so every other strap, via rule and row-end pair is the flow's.
set stream [open $::env(PROJECT_ROOT)/flow/region/pdn.tcl]
set script [read $stream]
close $stream
set top_stripe "-width $::env(GRID_TOP_WIDTH) -spacing $::env(GRID_TOP_SPACING) -pitch $::env(GRID_TOP_PITCH)"
foreach {pattern replacement} [list \
    {(-layer M7 +-width [0-9.]+ +-spacing [0-9.]+ +-pitch) +[0-9.]+} "\\1 $::env(GRID_M7_PITCH)" \
    {-layer M8 +-width [0-9.]+ +-spacing [0-9.]+ +-pitch +[0-9.]+} "-layer M8 $top_stripe" \
    {-layer M9 +-width [0-9.]+ +-spacing [0-9.]+ +-pitch +[0-9.]+} "-layer M9 $top_stripe"] {
  if {![regsub -- $pattern $script $replacement script]} {
    puts "FAIL no stripe matches $pattern in flow/region/pdn.tcl"
    exit 1
  }
}
eval $script
pdngen

# ------------------------------------------------------------------------------
# Resistances and loads
# ------------------------------------------------------------------------------

# Ohms a square or a cut, as sign-off's drop check counts them
foreach {layer resistance} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401
                            M8 0.401 M9 0.401 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2
                            V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $resistance
}

# The tie cells placed at the floorplan stand on row pieces that get their
# rail vias only with the placed design, and the solver stops on them, so
# they are left out. They draw no current.
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE_TIE* [$master getType]]} {
    $inst setPlacementStatus NONE
  } elseif {[$master getName] eq "crosspoint"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw / 1000.0}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
  } else {
    set_pdnsim_inst_power -inst [$inst getName] -power 0
  }
}
if {![llength $taps]} {
  puts "FAIL no tap cell in $::env(GRID_DATABASE)"
  exit 1
}
foreach inst $taps {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$top_mw / 1000.0 / [llength $taps]}]
}

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------

# Bumps of each rail stand 50 um apart, VDD from 25 um and VSS from 50 um.
set net [$block findNet $::env(GRID_NET)]
set origin [expr {$::env(GRID_NET) eq "VDD" ? 25.0 : 50.0}]
set pitch 50.0
set half  8.0
set die_width  [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

set columns {}
set rows {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} continue
    set layer [[$box getTechLayer] getName]
    if {$layer eq "M9"} {
      lappend columns [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    } elseif {$layer eq "M8"} {
      lappend rows [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}
set columns [lsort -unique $columns]
set rows    [lsort -unique $rows]

# Centre of the strap nearest to a position
proc nearest {straps position} {
  set best ""
  foreach strap $straps {
    set center [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
    if {$best eq "" || abs($center - $position) < abs($best - $position)} {
      set best $center
    }
  }
  return $best
}

set sources {}
for {set x $origin} {$x + $half <= $die_width} {set x [expr {$x + $pitch}]} {
  for {set y $origin} {$y + $half <= $die_height} {set y [expr {$y + $pitch}]} {
    if {$::env(GRID_SOURCES) eq "crossings"} {
      lappend sources [list [nearest $columns $x] [nearest $rows $y] $::env(GRID_TOP_WIDTH)]
      continue
    }
    foreach strap $columns {
      lassign $strap left right
      set width [expr {$right - $left}]
      if {$left < $x - $half || $right > $x + $half} continue
      set center [expr {($left + $right) / 2}]
      for {set along [expr {$y - $half + $width / 2}]} {$along <= $y + $half - $width / 2 + 1e-6} \
          {set along [expr {$along + $width}]} {
        lappend sources [list $center $along $width]
      }
    }
  }
}
if {![llength $sources]} {
  puts "FAIL no bump of $::env(GRID_NET) lands on a strap"
  exit 1
}
set source_file [file rootname $::env(GRID_REPORT)].vsrc
set stream [open $source_file w]
foreach source $sources {
  puts $stream [format "%.3f,%.3f,%.3f,%.3f" {*}$source $supply]
}
close $stream

# ------------------------------------------------------------------------------
# Drop
# ------------------------------------------------------------------------------

set_pdnsim_net_voltage -net $::env(GRID_NET) -voltage $supply
set voltages [file rootname $::env(GRID_REPORT)].voltage
analyze_power_grid -net $::env(GRID_NET) -vsrc $source_file -voltage_file $voltages

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set worst_partition $supply
set worst_any $supply
set stream [open $voltages]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line ,] instance terminal layer x y voltage
  set worst_any [expr {min($worst_any, $voltage)}]
  if {[[[$block findInst $instance] getMaster] getName] eq "crosspoint"} {
    set worst_partition [expr {min($worst_partition, $voltage)}]
  }
}
close $stream
if {$worst_partition == $supply} {
  puts "FAIL no partition pin in $voltages"
  exit 1
}

set report [open $::env(GRID_REPORT) w]
puts $report [format "%s M7 pitch %s um, M8 and M9 %s um wide, %s apart, pitch %s um, %s, %d source points" \
  $::env(GRID_NET) $::env(GRID_M7_PITCH) $::env(GRID_TOP_WIDTH) $::env(GRID_TOP_SPACING) \
  $::env(GRID_TOP_PITCH) $::env(GRID_SOURCES) [llength $sources]]
puts $report [format "partitions %.1f mW each, top %.1f mW on %d taps" $partition_mw $top_mw [llength $taps]]
foreach {label voltage} [list "worst at the partition pins" $worst_partition "worst anywhere" $worst_any] {
  set drop [expr {$supply - $voltage}]
  puts $report [format "%-28s %6.2f mV  %5.2f%%" $label [expr {1000 * $drop}] [expr {100 * $drop / $supply}]]
}
close $report
puts [exec cat $::env(GRID_REPORT)]
