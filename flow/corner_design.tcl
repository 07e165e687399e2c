# One corner per session, SS or FF, since latencies mix when corners share
# a session.
set platform $::env(PLATFORM_DIR)
set corner $::env(PAE_CORNER)
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(PAE_ODB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
