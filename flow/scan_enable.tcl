# SHIFT MODE
# The functional SDC holds scan_en low, so no repair sees its hold in shift
# mode, where the fab_clk input delay puts it at the SE pins long before the
# core_clk leaves. One delay chain at the root of its tree serves every SE
# pin; hold buffers at the leaves would take over a thousand cells.
set ::clock_tree_built 1
source $::env(PAE_ROOT)/constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]
estimate_parasitics -placement

# Worst scan_en slack at one corner, in ps, over both clocks' path groups.
proc scan_enable_slack {corner delay} {
  set slacks {}
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $delay -scenes $corner -group_path_count 1] {
    lappend slacks [sta::time_sta_ui [$path slack]]
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc report_scan_enable {title} {
  set figures {}
  foreach corner $::env(CORNERS) {
    lappend figures "$corner hold [format %.1f [scan_enable_slack $corner min]]"
  }
  lappend figures "slow setup [format %.1f [scan_enable_slack slow max]]"
  utl::info FLW 980 "scan_en $title: [join $figures {, }] ps"
}

report_scan_enable "before its delay"

# ROOT OF THE TREE
# insert_buffer on the net of the tree's driver puts the new cell right
# behind it, so the first cell inserted ends the chain. The port's own
# buffer is the driver where it has one.
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
set loads [[$port getNet] getITerms]
set driver NULL
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set driver [[lindex $loads 0] getInst]
}
set box [$port getBBox]
set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]

proc delay_scan_enable {port driver location cell count} {
  for {set stage 0} {$stage < $count} {incr stage} {
    set root [expr {$driver eq "NULL" ? [$port getNet] : [[$driver findITerm Y] getNet]}]
    insert_buffer -buffer_cell $cell -net [get_nets [$root getName]] -location $location \
      -buffer_name scan_enable_delay -net_name scan_enable_delay
  }
  estimate_parasitics -placement
}

proc scan_enable_slacks {} {
  set slacks {}
  foreach corner $::env(CORNERS) {
    dict set slacks $corner [scan_enable_slack $corner min]
  }
  return $slacks
}

# DELAY CHAIN
# A BUFx4 drives the tree, and HB4xp67 stages go ahead of it until hold is
# met at both corners, each stage's delay counted from the first. Sign-off
# on the routed tree of run r10 saw the SE pins 11 to 15 ps shorter than
# this view, which the margin adds to the flow's own.
set margin [expr {$::env(HOLD_SLACK_MARGIN) + 15}]
delay_scan_enable $port $driver $location BUFx4_ASAP7_75t_R 1
set before [scan_enable_slacks]
delay_scan_enable $port $driver $location HB4xp67_ASAP7_75t_R 1
set stages 1
while {1} {
  set slacks [scan_enable_slacks]
  set more 0
  dict for {corner slack} $slacks {
    set step [expr {($slack - [dict get $before $corner]) / $stages}]
    set more [expr {max($more, int(ceil(($margin - $slack) / $step)))}]
  }
  if {$more <= 0} {
    break
  }
  if {$stages + $more > 15} {
    utl::error FLW 981 "scan_en needs more than 15 delay stages."
  }
  delay_scan_enable $port $driver $location HB4xp67_ASAP7_75t_R $more
  incr stages $more
}
utl::info FLW 982 "scan_en delay: $stages HB4xp67 stages and a BUFx4 driver."
report_scan_enable "after its delay"
if {[scan_enable_slack slow max] < 0} {
  utl::error FLW 983 "The scan_en delay breaks its setup in shift mode."
}

# Later repairs run in functional mode, where scan_en is constant.
# The chain is kept from them.
foreach inst [$block getInsts] {
  if {[string match scan_enable_delay* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

detailed_placement
check_placement -verbose
source $::env(PAE_FLOW)/supplies.tcl

# FUNCTIONAL MODE AGAIN
# The database keeps the functional constraints for the later stages.
source $::env(PAE_ROOT)/flow/flow.sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
