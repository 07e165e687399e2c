# One mode per session. PAE_SPEF names extracted parasitics; without it the
# placement estimate is used.
source [file join [file dirname [info script]] corner_design.tcl]

# The SDC measures the mean clock arrival, so the parasitics come first.
if {[info exists ::env(PAE_SPEF)]} {
  read_spef $::env(PAE_SPEF)
  set parasitics "extracted ([file tail $::env(PAE_SPEF)])"
} else {
  estimate_parasitics -placement
  set parasitics placement
}
set ::clock_tree_built 1
read_sdc $::env(PAE_SDC)
set_propagated_clock [all_clocks]

proc count_violations {args} {
  sta::redirect_string_begin
  report_check_types {*}$args -violators
  return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}

proc worst {delay args} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    lappend slacks [sta::time_sta_ui [$path slack]]
  }
  if {$slacks eq {}} {
    return "none"
  }
  return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}

proc failing {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 {*}$args]
  return [llength $paths]
}

set report [open $::env(PAE_REPORT) w]
puts $report "[file tail $::env(PAE_ODB)], [file tail $::env(PAE_SDC)], corner $corner, $parasitics parasitics"
puts $report [format "%-22s %10s %10s" "" "worst_ps" "endpoints"]
puts $report [format "%-22s %10s %10d" setup [worst max] [failing max]]
puts $report [format "%-22s %10s %10d" hold [worst min] [failing min]]
puts $report [format "%-22s %10s %10d" "hold from scan_en" [worst min -from [get_ports scan_en]] \
  [failing min -from [get_ports scan_en]]]
puts $report [format "%-22s %10s %10d" "setup from scan_en" [worst max -from [get_ports scan_en]] \
  [failing max -from [get_ports scan_en]]]
puts $report "pins over slew: [count_violations -max_slew], over capacitance: [count_violations -max_capacitance]"
sta::redirect_string_begin
report_check_types -max_slew -max_count 5
puts $report [sta::redirect_string_end]
close $report
