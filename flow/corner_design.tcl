# One corner per session, SS or FF, since latencies mix when corners share
# a session.
set corner $::env(PAE_CORNER)
source [file join [file dirname [info script]] corner_libraries.tcl]
read_db $::env(PAE_ODB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
