# SLOW CORNER ONLY
set platform $::env(PLATFORM_DIR)
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(PAE_ODB)
read_sdc $::env(PAE_SDC)
source $platform/setRC.tcl

# The SDC sets the same derates. They are repeated so that this judgement
# does not move with the SDC. The SRAM has only a typical view and takes 10%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $::env(PAE_REPORT) w]

proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+|g_[a-z]+\\?\[[0-9]+\\?\])} $name -> unit]} {
    return [string map {\\ {}} $unit]
  }
  return top
}

# SETUP BY CLOCK
puts $report "clock     wns_ps    tns_ps  failing"
foreach clock {core_clk fab_clk} {
  set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $paths {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set worst [lindex [find_timing_paths -path_delay max -path_group $clock] 0]
  set wns [expr {$worst eq "" ? 0.0 : [get_property $worst slack]}]
  puts $report [format "%-8s %8.1f %9.1f %8d" $clock $wns $tns [llength $paths]]
}

# FAILING ENDPOINTS BY UNIT PAIR
set pairs [dict create]
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set pair "[unit_of [get_full_name $start]] -> [unit_of [get_full_name $end]]"
  dict incr pairs $pair
  if {![dict exists $worst $pair]} {
    dict set worst $pair [list $start $end]
  }
}
puts $report "\nfailing endpoints by start and end unit"
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
  puts $report [format "%6d  %s" $count $pair]
}
close $report

# WORST PATHS
report_checks -path_delay max -path_group core_clk -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(PAE_PATHS)
report_checks -path_delay max -path_group fab_clk -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(PAE_PATHS)
dict for {pair ends} $worst {
  lassign $ends start end
  report_checks -path_delay max -from $start -to $end -fields {slew cap fanout} -digits 1 >> $::env(PAE_PATHS)
}

# VT SHARE
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
    dict incr counts $vt
    incr cells
  }
}
set report [open $::env(PAE_REPORT) a]
puts $report "\nlogic cells $cells, LVT [dict get $counts L], RVT [dict get $counts R], SLVT [dict get $counts SL] ([format %.1f [expr {100.0 * [dict get $counts SL] / $cells}]]%)"
close $report

# CONGESTION
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_report_file $::env(PAE_CONGESTION)
