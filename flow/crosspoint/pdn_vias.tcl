# ==============================================================================
# pdn_vias.tcl  Register file supply vias, after the grid is built
# ==============================================================================

# The register files' M4 supply bars are 0.096 um tall, and pdngen gives the
# M4 to M5 via arrays under their strap pairs the same height. In the GDS,
# where the register files have no metal, that enclosure is an M4 shape 4
# times the 0.024 um minimum width, which the kit's deck forbids (M4.W.3:
# a vertical width may not be an even multiple of the minimum); region-18's
# drc found 359 of them. Each such via gets 0.012 um less enclosure above
# and below its cuts (0.024 um left, against 0.011 um in V4.M4.EN.1), so
# that its M4 is 3 widths tall and stays inside the bar.

set block [ord::get_db_block]
set min_width [ord::microns_to_dbu 0.024]
set trim      [ord::microns_to_dbu 0.012]
set trimmed 0
foreach via [$block getVias] {
  if {![$via hasParams]} continue
  set params [$via getViaParams]
  if {[[$params getBottomLayer] getName] ne "M4"} continue
  set rows   [$params getNumCutRows]
  set height [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing] \
                    + 2 * [$params getYBottomEnclosure]}]
  if {$height % $min_width != 0 || ($height / $min_width) % 2 != 0} continue
  $params setYBottomEnclosure [expr {[$params getYBottomEnclosure] - $trim}]
  $via setViaParams $params
  incr trimmed
}
utl::info FLW 40 "M4 enclosure of $trimmed via arrays trimmed to an odd number of widths"
