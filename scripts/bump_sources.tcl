# ==============================================================================
# bump_sources.tcl  Region supply bumps as sign-off feed points
# ==============================================================================

# Usage: BUMP_DATABASE=region.odb BUMP_OUTPUT=power.toml openroad -no_splash -exit scripts/bump_sources.tcl
#
# Writes the [power] sources for signoff/region.toml. The package's bumps of
# each rail stand on a 50 um grid, 25 um from the die's lower left corner for
# VDD and 50 um for VSS, so the two rails interleave. A bump is its 16 um pad,
# which lands on every M9 strap of its rail beneath it, so each pad gives
# points along those straps, one strap width apart.
read_db $::env(BUMP_DATABASE)
set block [ord::get_db_block]
set bump_pitch 50.0
set pad_size   16.0

# Left and right edges of a net's M9 straps
proc straps {net} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend found [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
  }
  return [lsort -unique $found]
}

set die_width  [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set half [expr {$pad_size / 2}]

# Written to a file, because the tool's log splits and mixes long lines
set output [open $::env(BUMP_OUTPUT) w]
puts $output "\[power\]"
foreach {name origin} [list VDD [expr {$bump_pitch / 2}] VSS $bump_pitch] {
  set columns [straps [$block findNet $name]]
  if {![llength $columns]} {
    error "bump_sources: $name has no M9 straps"
  }
  set points {}
  for {set x $origin} {$x + $half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $origin} {$y + $half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      foreach strap $columns {
        lassign $strap left right
        set width [expr {$right - $left}]
        if {$left < $x - $half || $right > $x + $half} continue
        set center [expr {($left + $right) / 2}]
        for {set along [expr {$y - $half + $width / 2}]} {$along <= $y + $half - $width / 2 + 1e-6} {set along [expr {$along + $width}]} {
          lappend points [format {["M9", %.3f, %.3f]} $center $along]
        }
      }
    }
  }
  if {![llength $points]} {
    error "bump_sources: no $name strap lies under a pad"
  }
  set lines {}
  for {set index 0} {$index < [llength $points]} {incr index 4} {
    lappend lines "  [join [lrange $points $index [expr {$index + 3}]] {, }]"
  }
  puts $output "sources.$name = \[\n[join $lines ,\n]\n\]"
}
close $output
