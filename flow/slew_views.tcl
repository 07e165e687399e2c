# The pins over the slew limit on extracted parasitics, and their slew
# under the placement and the global-route estimates of the same layout.
source [file join [file dirname [info script]] corner_design.tcl]
read_spef $::env(PAE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PAE_SDC)
set_propagated_clock [all_clocks]

sta::redirect_string_begin
report_check_types -max_slew -violators
set pins [regexp -all -inline -line {^\S+(?=\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\))} [sta::redirect_string_end]]

proc pin_slews {pins} {
  lmap pin $pins {get_property [get_pins $pin] slew_max}
}

set extracted [pin_slews $pins]
estimate_parasitics -placement
set placement [pin_slews $pins]
estimate_parasitics -global_routing
set routing [pin_slews $pins]

set report [open $::env(PAE_REPORT) w]
puts $report "[file tail $::env(PAE_ODB)], corner $corner, [llength $pins] pins over slew on extracted parasitics"
puts $report [format "%-14s %8s %10s %10s %10s %14s" estimate over 0-10% 10-20% below "median ratio"]
foreach {name slews} [list placement $placement "global route" $routing] {
  set bands {0 0 0 0}
  set ratios {}
  foreach slew $slews true $extracted {
    set band [expr {$slew > 320 ? 0 : $slew > 288 ? 1 : $slew > 256 ? 2 : 3}]
    lset bands $band [expr {[lindex $bands $band] + 1}]
    lappend ratios [expr {$true / $slew}]
  }
  set ratios [lsort -real $ratios]
  puts $report [format "%-14s %8d %10d %10d %10d %14.2f" $name {*}$bands [lindex $ratios [expr {[llength $ratios] / 2}]]]
}
puts $report "\npin  extracted  placement  global_route (ps)"
foreach pin [lrange $pins 0 9] true [lrange $extracted 0 9] early [lrange $placement 0 9] late [lrange $routing 0 9] {
  puts $report [format "%s %.1f %.1f %.1f" $pin $true $early $late]
}
close $report
