# Every plain flop becomes a mux-scan flop of the same drive and Vt. SDFH has
# no Q pin, and dbInst swapMaster refuses masters with other pins, so each
# flop is rebuilt under its own name. The asynchronous reset synchronizer
# flops (DFFASRHQN) have no scan twin and stay out of the chains.
#
# This runs on the synthesized database before the floorplan loads the SDC.
# In a stage hook OpenSTA would drop every exception that names a rebuilt
# flop, such as the FIFO slots, and write them out with an empty -from.
read_db $::env(PAE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN?x([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    continue
  }
  if {![string match DFFHQN* $master_name]} {
    utl::error FLW 930 "Flop [$inst getName] is $master_name, which has no scan twin with Q."
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 931 "No scan flop for $master_name."
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr replaced
}

utl::info FLW 932 "Replaced $replaced flops by scan flops."
write_db $::env(PAE_ODB)
