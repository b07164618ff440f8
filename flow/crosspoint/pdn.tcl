# ==============================================================================
# pdn.tcl  Crosspoint power grid, rails to M6
# ==============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------

# M6 straps are the partition's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
# One pair at each row end that the regular pitch leaves fed from one side
# (geometry.tcl). Cut at the register files like the regular pairs.
foreach offset $end_straps {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_width \
    -offset $offset -number_of_straps 1
}
# The M6 pairs sit mid-period (2.364 um from each die edge), which leaves the
# link pins on the outer and inner edges a band of 36 free M6 tracks to turn
# sideways in. The offset counts from the core, which stands 0.54 um inside.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.824
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# Register files
# ------------------------------------------------------------------------------

# Their supplies are eighteen M4 bars each. A wide M5 pair over the middle
# of each file gives every bar and every M6 crossing a seven-cut via. With
# only the core grid's 0.12 um strap and its two-cut vias, a file's 9.6 mA
# dropped 1.5% (xp-17 placement).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.408 -spacing 0.096 -pitch 8.0 -offset 3.724
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
