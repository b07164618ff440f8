# ==============================================================================
# cts_pre.tcl  Clock wire estimate and register files off the tree
# ==============================================================================

# The platform estimates clock wires at 51 ohm/um. The trunks run on M5,
# which has 19.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Register file clocks
# ------------------------------------------------------------------------------

# The tree builder would put the register files on a macro tree of their own,
# clocked well ahead of the flops. Their clock pins leave the net here and
# join the register tree after it is built.
global sram_clocks
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend sram_clocks [list $inst $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 30 "[llength $sram_clocks] register file clock pins held off the tree"
