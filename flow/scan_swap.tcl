# ==============================================================================
# scan_swap.tcl  Replace plain flops by scan flops
# ==============================================================================

# Every DFFHQN becomes the SDFH of the same drive, with its name kept. Scan
# enable goes to the scan_en port and scan in to the flop's own output until
# the chains are stitched. Flops with an asynchronous reset have no scan twin
# and stay. The swap runs on the synthesized database before any SDC is read,
# because deleting a flop empties the timing exceptions that name it.
read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 10 "no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_([LRS]L?)$} $name -> drive vt]} continue
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 11 "no scan flop for $name"
  }
  set inst_name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
utl::info FLW 12 "$swapped flops swapped for scan flops"

write_db $::env(RESULTS_DIR)/1_synth.odb
