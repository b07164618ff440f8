# ==============================================================================
# scan_broken_region.tcl  Two crosspoint chains crossed, for the shift simulation
# ==============================================================================

# The region's nets into u_xp_ne's scan_in[3] and scan_in[4] trade places, so
# chains 11 and 12 each come out on the other's port.
set block [ord::get_db_block]
set partition [$block findInst u_xp_ne]
set third  [$partition findITerm "scan_in\[3\]"]
set fourth [$partition findITerm "scan_in\[4\]"]
set third_net  [$third getNet]
set fourth_net [$fourth getNet]
$third disconnect
$fourth disconnect
$third connect $fourth_net
$fourth connect $third_net
utl::info FLW 91 "u_xp_ne scan_in\[3\] and scan_in\[4\] crossed"
