# ==============================================================================
# bump_sources.tcl  Region supply bumps as sign-off feed points
# ==============================================================================

# Usage: BUMP_DATABASE=region.odb openroad -no_splash -exit scripts/bump_sources.tcl
#
# Prints the [power] sources for signoff/region.toml. The bumps of each rail
# stand on a 50 um grid, those of VSS offset by half a pitch from VDD, each
# at a crossing of its rail's M8 and M9 straps.
read_db $::env(BUMP_DATABASE)
set block [ord::get_db_block]
set bump_pitch 50.0

# Centers of a net's straps on one layer
proc strap_centers {net layer_name direction} {
  set centers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      if {$direction eq "vertical"} {
        lappend centers [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      } else {
        lappend centers [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return [lsort -real -unique $centers]
}

# Every other strap from the first, so that bumps of a rail are a pitch apart
proc every_pitch {centers pitch start} {
  set chosen {}
  set next $start
  foreach center $centers {
    if {$center >= $next} {
      lappend chosen $center
      set next [expr {$center + $pitch - 1.0}]
    }
  }
  return $chosen
}

puts "\[power\]"
foreach {name start} [list VDD 0.0 VSS [expr {$bump_pitch / 2}]] {
  set net [$block findNet $name]
  set xs [every_pitch [strap_centers $net M9 vertical] $bump_pitch $start]
  set ys [every_pitch [strap_centers $net M8 horizontal] $bump_pitch $start]
  if {![llength $xs] || ![llength $ys]} {
    error "bump_sources: $name has no M8 or M9 straps"
  }
  set points {}
  foreach x $xs {
    foreach y $ys {
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
    }
  }
  puts "sources.$name = \[[join $points {, }]\]"
}
