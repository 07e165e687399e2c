# Nets of an ECO's start database whose worst pin slew, on the start's own
# extraction at one corner, lies above the slew limit less PAE_GUARD_MARGIN
# percent. One corner per session. The edit (flow/eco.tcl, SLEW GUARD)
# splits these nets before the ECO route, since that route gives every
# signal net new wires and can lift an untouched net over the limit.
#
# Output, one line per net: net name, worst slew (ps), limit (ps), pin;
# then one line per load of those nets: 'load', net, pin, hold slack (ps).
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
# The hold slack of every load of a listed net. Splitting a net speeds up
# the loads left on its driver, and on ECO1 of r41 a register left beside
# the driver of bank_wr_data[199] went from hold slack to -0.61 ps at FF;
# the edit puts the loads with little hold slack behind the buffer. An
# untimed load is written as such. The nets listed at another corner
# (PAE_GUARD_ALSO, the SS list for the FF session) get their loads' slack
# here too, since hold binds at FF.
set load_nets [dict keys $nets]
if {[info exists ::env(PAE_GUARD_ALSO)] && $::env(PAE_GUARD_ALSO) ne ""} {
  set channel [open $::env(PAE_GUARD_ALSO)]
  foreach line [split [read $channel] "\n"] {
    if {$line ne "" && [string index $line 0] ne "#" && [lindex $line 0] ne "load" && [lindex $line 0] ni $load_nets} {
      lappend load_nets [lindex $line 0]
    }
  }
  close $channel
}
foreach net $load_nets {
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || abs($slack) > 1e6} {
      set slack untimed
    } else {
      set slack [format %.2f $slack]
    }
    puts $out "load $net [get_full_name $pin] $slack"
  }
}
close $out
file rename -force $::env(PAE_GUARD_OUT).new $::env(PAE_GUARD_OUT)
utl::info FLW 992 "Corner $corner: [dict size $nets] nets above [format %.1f $guard_limit] ps."
