# SRAM CLOCK BUFFERS
# Each bank's two SRAMs get one buffer, fed from the net that clocks the
# bank's write gate. The SRAMs are then clocked a gate and a subtree ahead of
# the write-data registers: their 50 ps hold on address and write data is met
# by that skew, and the read data gains it as setup slack (R11). A buffer fed
# from the tree level above the port's ungated leaves came 160 ps late at FF,
# because that level's node lies far from the bank.
namespace eval pae {}
set pae::block [ord::get_db_block]
set pae::buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

proc pae::gate_clock {bank} {
  set name "g_bank\\\[$bank\\\].u_port.u_write_gate.u_icg"
  set gate [$pae::block findInst $name]
  if {$gate eq "NULL"} {
    utl::error FLW 953 "Bank $bank has no write gate $name."
  }
  set net [[$gate findITerm CLK] getNet]
  utl::info FLW 954 "Bank $bank: SRAM clock from [$net getName]."
  return $net
}

for {set bank 0} {$bank < 8} {incr bank} {
  set parent [pae::gate_clock $bank]
  set macros {}
  foreach half {low high} {
    set name "g_bank\\\[$bank\\\].u_port.u_$half.u_macro"
    set macro [$pae::block findInst $name]
    if {$macro eq "NULL" || ![dict exists $::pae_sram_clocks $name]} {
      utl::error FLW 955 "SRAM $name was not taken off the tree."
    }
    lappend macros $macro
  }
  # The buffer goes between the two clock pins, which face each other
  # across the bank's channel; legalization moves it to the nearest site.
  set xs {}
  set ys {}
  foreach macro $macros {
    set box [[$macro findITerm clk] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set buffer [odb::dbInst_create $pae::block $pae::buffer_master "sram_clk_buf_$bank"]
  $buffer setLocation [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}] [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $pae::block "sram_clk_$bank"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach macro $macros {
    [$macro findITerm clk] connect $net
  }
}

# SUPPLIES
source $::env(PAE_FLOW)/supplies.tcl

# TIMING REPAIR
# Port delays count from the registers' mean clock arrival, which the SDC
# measures once it is read again with the tree built. scan_en stays held low
# here: left free against the functional clocks it makes false core_clk to
# fab_clk paths of -3 ns. Scan-in pins are timed in either case.
set ::clock_tree_built 1
source $::env(PAE_ROOT)/flow/flow.sdc
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
source $::env(PAE_FLOW)/supplies.tcl
source $::env(PAE_FLOW)/scan_enable.tcl
