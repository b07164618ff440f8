# ==============================================================================
# scan_broken.tcl  One scan flop bypassed, for the shift simulation
# ==============================================================================

# The first flop whose serial input comes from another scan flop takes that
# flop's serial input instead, so its chain is one flop short.
set block [ord::get_db_block]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set serial_in [$inst findITerm SI]
  foreach iterm [[$serial_in getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set skipped [$iterm getInst]
      $serial_in disconnect
      $serial_in connect [[$skipped findITerm SI] getNet]
      utl::info FLW 90 "[$skipped getName] left out of its chain"
      return
    }
  }
}
