# ==============================================================================
# floorplan_broken.tcl  Break one of each floorplan target
# ==============================================================================

set block [ord::get_db_block]
source flow/crosspoint/geometry.tcl

# Register file turned to R90
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}

# Outer link pin moved to the inner edge
set bpin [lindex [[$block findBTerm outer_rx_valid] getBPins] 0]
foreach box [$bpin getBoxes] {
  odb::dbBox_destroy $box
}
odb::dbBox_create $bpin [[$block getTech] findLayer M5] 2000 0 2024 200

# Outer link pin lifted to M7
set bpin [lindex [[$block findBTerm outer_tx_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set x [[lindex [$bpin getBoxes] 0] xMin]
set y [[lindex [$bpin getBoxes] 0] yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin [[$block getTech] findLayer M7] $x [expr {$y - 200}] [expr {$x + 32}] $y

# Buffer placed in the outer pin channel
lassign [lindex [dict get $keepouts outer] 0] x1 y1 x2 y2
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [ord::microns_to_dbu [expr {($x1 + $x2) / 2}]] [ord::microns_to_dbu [expr {($y1 + $y2) / 2}]]
    break
  }
}

# Scan flop put back to a plain flop
foreach inst [$block getInsts] {
  if {[string match SDFHx1* [[$inst getMaster] getName]]} {
    set name [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] $name
    break
  }
}

# Utilization target moved far from the real one
set utilization_target 70.0

# Every RVT cell with an SLVT twin swapped to it
set database [ord::get_db]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} {
    set master [$database findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}

# One supply pin taken off its net, and a register file pushed onto another
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      $iterm disconnect
      break
    }
  }
  break
}
set files {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend files $inst
  }
}
set target [[lindex $files 2] getBBox]
[lindex $files 3] setPlacementStatus PLACED
[lindex $files 3] setLocation [expr {[$target xMin] + 1000}] [$target yMin]
[lindex $files 3] setPlacementStatus FIRM
