# UNCERTAINTY
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 25 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its own delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Port delays count from the mean clock arrival at the registers, which this measures once the tree is built.
source /opt/signoff/sdc.tcl

# FAB_CLK PORTS
set fabric [at_mean_arrival fab_clk]
set fab_inputs [get_ports {in_valid in_data[*] scan_in[15]}]
set fab_outputs [get_ports {in_ready scan_out[15]}]
set_input_delay {*}$fabric -max 690 $fab_inputs
set_input_delay {*}$fabric -min 0 $fab_inputs
set_output_delay {*}$fabric -max 330 $fab_outputs
set_output_delay {*}$fabric -min 0 $fab_outputs

# CORE_CLK PORTS
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {res_ready test_mode}]
set core_inputs [concat $core_inputs [delete_from_list [get_ports scan_in[*]] [get_ports {scan_in[15]}]]]
set core_outputs [get_ports {res_valid res_data[*]}]
set core_outputs [concat $core_outputs [delete_from_list [get_ports scan_out[*]] [get_ports {scan_out[15]}]]]
set_input_delay {*}$core -max 690 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 330 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# SCAN ENABLE
# scan_en reaches the scan flops and clock gates of both domains, so it is timed against both clocks.
set_input_delay {*}$core -max 690 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 690 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]

# SYNCHRONIZER STAGES
# Every pae_sync first stage, found by the register name that the wrapper fixes. The reset synchronizers have their own
# first stages, which take no data and are left out by their cell.
set sync_stages [get_cells -hierarchical -filter {ref_name !~ DFFASRH*} {*.first$*}]

# The reset handshake's two synchronizers are preset by both port resets, so their first stages have a set pin too.
set sync_stages [concat $sync_stages [get_cells {u_resets.u_request.first$* u_resets.u_ack.first$*}]]

proc clocked_by {cells clock} {
  set own [dict create]
  foreach cell [all_registers -cells -clock $clock] {
    dict set own [get_full_name $cell] 1
  }
  set found {}
  foreach cell $cells {
    if {[dict exists $own [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

set core_sync_inputs [get_pins -of_objects [clocked_by $sync_stages core_clk] -filter {lib_pin_name == D}]
set fab_sync_inputs [get_pins -of_objects [clocked_by $sync_stages fab_clk] -filter {lib_pin_name == D}]

# RESET INPUTS
# A port reset asserts every pae_reset_sync at once in both domains, and through their set arcs it reaches the
# pae_sync stages that turn each reset into a request. Bound these paths at one core period and drop removal and hold,
# since the synchronizers retime the release. The resets are asynchronous inputs and take no input delay, so the
# bound counts from the port. With an input delay at the mean clock arrival, the tree's insertion (about 600 ps)
# and the 690 ps budget outside left nothing of the period inside.
set reset_ends [concat [all_registers -async_pins] $core_sync_inputs $fab_sync_inputs]
set_max_delay 937.5 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}] -to $reset_ends
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}] -to $reset_ends

# LEVEL CROSSINGS
# A pae_sync first stage samples a level from the other clock (Gray pointer bits, the open level and the reset
# handshake). Bound the crossing at one core period and drop its hold check against the unrelated clock.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks fab_clk] -to $core_sync_inputs
set_false_path -hold -from [get_clocks fab_clk] -to $core_sync_inputs
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks core_clk] -to $fab_sync_inputs
set_false_path -hold -from [get_clocks core_clk] -to $fab_sync_inputs

# FIFO WORDS
# A slot is written on fab_clk and read on core_clk only after its Gray write pointer has passed two synchronizer stages.
# Bound the word at one core period, like the pointer, and drop its hold check against the unrelated core_clk.
set fifo_slots [clocked_by [get_cells u_ingest.g_slot*] fab_clk]
set_max_delay 937.5 -ignore_clock_latency -from $fifo_slots -to [get_clocks core_clk]
set_false_path -hold -from $fifo_slots -to [get_clocks core_clk]
