# One corner per run, SS or FF, since latencies mix when corners share a
# session.
set platform $::env(PLATFORM_DIR)
set corner $::env(PAE_CORNER)
source $::env(PAE_FLOW)/corner_libraries.tcl
read_db $::env(PAE_ODB)
set ::clock_tree_built 1
read_sdc $::env(PAE_SDC)

# A routed layout is read with its extraction for the corner, a placed one
# with estimates.
if {[info exists ::env(PAE_SPEF)]} {
  read_spef [string map [list CORNER $corner] $::env(PAE_SPEF)]
  set parasitics "extracted parasitics"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

set block [ord::get_db_block]
set report [open $::env(PAE_REPORT) w]
puts $report "corner $corner, $parasitics, clocks propagated"

# LATENCY AT REGISTERS AND SRAMS
puts $report "\nclock     sinks   min_ps  mean_ps   max_ps  spread_ps"
foreach clock {core_clk fab_clk} {
  set times {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    lappend times [get_property $pin arrival_max_rise]
  }
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "%-8s %6d %8.1f %8.1f %8.1f %10.1f" $clock [llength $times] \
    [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}
set times {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend times [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]
  }
}
set sorted [lsort -real $times]
puts $report [format "%-8s %6d %8.1f %8s %8.1f" sram [llength $times] [lindex $sorted 0] - [lindex $sorted end]]

# SKEW
sta::redirect_string_begin
report_clock_skew -setup
report_clock_skew -hold
puts $report "\n[sta::redirect_string_end]"

# CLOCK PIN SLEW
# Every input pin that carries a clock: tree buffers, clock gates, register
# and SRAM clock pins.
set worst 0.0
set worst_pin ""
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {![get_property $pin is_clock]} {
      continue
    }
    incr pins
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts $report [format "\nclock pins %d, worst slew %.1f ps at %s" $pins $worst $worst_pin]

# TREE AND HOLD CELLS
set tree 0
set hold 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(clkbuf|clkload|delaybuf|sram_clk_buf)} $name]} {
    incr tree
  }
  if {[string match hold* $name]} {
    incr hold
  }
}
puts $report "tree buffers $tree, hold buffers $hold"
close $report
