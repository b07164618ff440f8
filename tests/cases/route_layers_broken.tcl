# ==============================================================================
# route_layers_broken.tcl  Route one signal and one supply too high
# ==============================================================================

set block [ord::get_db_block]
set tech  [$block getTech]
set high  [$tech findRoutingLayer [expr {[[$tech findLayer M6] getRoutingLevel] + 1}]]

set die   [$block getDieArea]
set x     [expr {([$die xMin] + [$die xMax]) / 2}]
set y     [expr {([$die yMin] + [$die yMax]) / 2}]

# Path on M7 added to the first routed signal net
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $high ROUTED
  $encoder addPoint $x $y
  $encoder addPoint [expr {$x + 2000}] $y
  $encoder end
  break
}

# VDD stripe on M7 across the die
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $high [$die xMin] $y [$die xMax] [expr {$y + 288}] STRIPE
