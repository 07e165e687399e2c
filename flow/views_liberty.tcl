# One corner per session. With both corners loaded, the FF view would take
# the SS clock to output.
set views $::env(PAE_VIEWS)
set corner $::env(PAE_CORNER)
source $::env(PAE_FLOW)/corner_libraries.tcl
read_db $::env(PAE_ODB)
read_spef $views/pae_slice_$corner.spef
read_sdc $views/pae_slice_model.sdc

set liberty $views/pae_slice_$corner.lib
write_timing_model -library_name pae_slice_$corner $liberty
set file [open $liberty]
set text [read $file]
close $file
regsub {comment\s*: "";} $text "comment : \"written by write_timing_model in flow/views_liberty.tcl from the final database\";" text
set file [open $liberty w]
puts -nonewline $file $text
close $file
