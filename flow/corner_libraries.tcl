# The platform's library lists for one corner (WC_NLDM_LIB_FILES or
# BC_NLDM_LIB_FILES) in the three flavors that the flow uses, and the SRAM's
# typical view, which stands for every corner.
set platform $::env(PLATFORM_DIR)
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $family $vt $corner]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
