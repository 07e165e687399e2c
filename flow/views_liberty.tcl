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

# The model gives the supplies as plain inputs and leaves out the semicolon
# after the area. The supplies become pg_pin groups at the corner's voltage.
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
regsub {\n(\s*)nom_voltage[^\n]*} $text "&\n\\1voltage_map (VDD, $voltage);\n\\1voltage_map (VSS, 0.0);" text
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set pin_group "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : 0.0000;\\s*\\}"
  if {![regsub $pin_group $text "pg_pin ($supply) {\n      voltage_name : $supply;\n      pg_type : $type;\n    }" text]} {
    error "no supply pin $supply in $liberty"
  }
}
regsub {(\n\s*area : [0-9.]+)\s*\n} $text "\\1;\n" text
set file [open $liberty w]
puts -nonewline $file $text
close $file
