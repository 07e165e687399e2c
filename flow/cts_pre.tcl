# SRAM CLOCK PINS
# The SRAM clock pins leave the core_clk net before the tree is built, so that
# the tree balances the registers and clock gates alone. cts_post.tcl hangs
# each bank's two SRAMs on a buffer of their own, one level above the leaves
# of that bank's port (design review row R11).
set ::pae_sram_clocks [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne "core_clk"} {
    utl::error FLW 950 "SRAM [$inst getName] is not clocked by core_clk."
  }
  dict set ::pae_sram_clocks [$inst getName] [$net getName]
  $iterm disconnect
}
if {[dict size $::pae_sram_clocks] != 16} {
  utl::error FLW 951 "Found [dict size $::pae_sram_clocks] SRAMs, expected 16."
}
utl::info FLW 952 "Took [dict size $::pae_sram_clocks] SRAM clock pins off core_clk for the tree."

# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at the signal average of 51 ohm/um, but
# clock nets are routed on M4 to M7 (19 to 12 ohm/um). With the M5 value the
# tree's insertion delay falls from 747 to 637 ps and its skew from 256 to
# 179 ps in the placement estimate.
set_wire_rc -clock -layer M5
