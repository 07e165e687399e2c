# Nets of an ECO's start database whose worst pin slew, on the start's own
# extraction at one corner, lies above the slew limit less PAE_GUARD_MARGIN
# percent. One corner per session. The edit (flow/eco.tcl, SLEW GUARD)
# splits these nets before the ECO route, since that route gives every
# signal net new wires and can lift an untouched net over the limit.
#
# Output, one line per net: net name, worst slew (ps), limit (ps), pin.
source [file join [file dirname [info script]] corner_design.tcl]
read_spef $::env(PAE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PAE_SDC)
set_propagated_clock [all_clocks]
# test_mode is held by case analysis, which leaves its nets without a slew;
# sign-off's test modes lift it, so the list is made without it.
unset_case_analysis [get_ports test_mode]

proc slew_rows {args} {
  sta::redirect_string_begin
  report_check_types -max_slew {*}$args
  set text [sta::redirect_string_end]
  set rows {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)( \((VIOLATED|MET)\))?$} $line -> pin limit slew slack]} {
      lappend rows [list $pin $limit $slew]
    } elseif {[regexp {VIOLATED|MET} $line]} {
      utl::error FLW 990 "Slew report line not understood: $line"
    }
  }
  return $rows
}

# The library limit is that of the pin with the least slew slack, read
# before the design limit below it is set.
set worst [slew_rows]
if {[llength $worst] != 1} {
  utl::error FLW 993 "The slew report gives [llength $worst] worst pins, not one."
}
set library_limit [lindex $worst 0 1]
set margin $::env(PAE_GUARD_MARGIN)
set guard_limit [expr {$library_limit * (1.0 - $margin / 100.0)}]
set_max_transition $guard_limit [current_design]
set rows [slew_rows -violators]

set nets [dict create]
foreach row $rows {
  lassign $row pin limit slew
  if {abs($limit - $guard_limit) > 0.05} {
    utl::error FLW 991 "Pin $pin reads a slew limit of $limit ps, not the guard's [format %.1f $guard_limit] ps."
  }
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  if {![dict exists $nets $net] || [lindex [dict get $nets $net] 0] < $slew} {
    dict set nets $net [list $slew $pin]
  }
}
set out [open $::env(PAE_GUARD_OUT).new w]
puts $out "# [file tail $::env(PAE_ODB)], corner $corner: nets with a pin over [format %.1f $guard_limit] ps\
 ($library_limit ps less $margin%) on extracted parasitics"
dict for {net entry} $nets {
  lassign $entry slew pin
  puts $out [format "%s %.1f %.1f %s" $net $slew $library_limit $pin]
}
close $out
file rename -force $::env(PAE_GUARD_OUT).new $::env(PAE_GUARD_OUT)
utl::info FLW 992 "Corner $corner: [dict size $nets] nets above [format %.1f $guard_limit] ps."
