# ==============================================================================
# pdn.tcl  Region power grid, M1 to M9
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Top grid
# ------------------------------------------------------------------------------

# Rails and M5/M6 straps feed the top's own cells in the spine, bands and
# channels. M7 crosses everything and is the only layer over the partitions,
# M8 and M9 carry the supply from the bumps. The partitions draw about 93 mW
# each through M7, so M7 takes a pair of straps every 5.4 um, and M8 and M9
# straps of the widest M8 width every 6 um, which puts two or three straps of
# each rail under every 16 um bump pad wherever the package places it.
# The M5 straps take the partitions' phase, so the station band pins that
# line up with partition pins stay clear of them.
set partition_x [ord::dbu_to_microns [lindex [[[ord::get_db_block] findInst u_xp_nw] getLocation] 0]]
set m5_offset   [expr {fmod($partition_x, 5.4) + 0.3}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16  -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays break the V6 and V8 spacing rules, so their cuts are
# spread to the deck's pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# Each partition's M6 straps are its supply pins, reached from the top's M7.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells crosspoint \
  -orient {R0 MX} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
