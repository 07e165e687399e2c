# The port delays refer to the register nearest the mean clock arrival, which
# is chosen here at SS on the extracted layout and written out by name.
set views $::env(PAE_VIEWS)
set corner SS
source $::env(PAE_FLOW)/corner_libraries.tcl
read_db $::env(PAE_ODB)
read_spef $views/pae_slice_SS.spef

set ::clock_tree_built 1
read_sdc constraints/$::env(PAE_MODE).sdc
write_sdc -no_timestamp $views/pae_slice_$::env(PAE_MODE).sdc
