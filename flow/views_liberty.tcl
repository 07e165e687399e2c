# One corner per session. With both corners loaded, the FF view would take
# the SS clock to output.
set views $::env(PAE_VIEWS)
set corner $::env(PAE_CORNER)
source $::env(PAE_FLOW)/corner_libraries.tcl
read_db $::env(PAE_ODB)
read_spef $views/pae_slice_$corner.spef

# MODEL CONSTRAINTS
# The functional SDC as written out flat, less two kinds of line. The
# driving cell would count into every arc of the model, and the top sets its
# own. The global 5% derate is left to the top, which applies its own to
# these arcs as to any cell. The SRAM's 10% for its typical-only view stays.
set file [open $views/pae_slice_func.sdc]
set lines [split [read $file] \n]
close $file
set model_sdc $views/pae_slice_model_$corner.sdc
set file [open $model_sdc w]
foreach line $lines {
  if {[string match set_driving_cell* $line]} {
    continue
  }
  if {[string match set_timing_derate* $line] && ![string match *get_lib_cells* $line]} {
    continue
  }
  puts $file $line
}
close $file
read_sdc $model_sdc

set liberty $views/pae_slice_$corner.lib
write_timing_model -library_name pae_slice_$corner $liberty
set file [open $liberty]
set text [read $file]
close $file
regsub {comment\s*: "";} $text "comment : \"written by write_timing_model in flow/views_liberty.tcl from the final database\";" text
set file [open $liberty w]
puts -nonewline $file $text
close $file
