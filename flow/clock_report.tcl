source [file join [file dirname [info script]] corner_design.tcl]
set ::clock_tree_built 1
read_sdc $::env(PAE_SDC)

# PARASITICS
# A routed layout is read with its extraction for the corner. The placement
# estimate draws every net straight, so it misses the detours of clock nets
# around and over the SRAMs. With PAE_PARASITICS=global_route the tree is
# globally routed first, as the flow's routing stage would.
if {[info exists ::env(PAE_SPEF)]} {
  read_spef [string map [list CORNER $corner] $::env(PAE_SPEF)]
  set parasitics "extracted parasitics"
} elseif {[info exists ::env(PAE_PARASITICS)] && $::env(PAE_PARASITICS) eq "global_route"} {
  set parasitics "global route parasitics"
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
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
set over 0
set over_pins {}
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
    if {$slew > 60.0} {
      incr over
      lappend over_pins [list $slew [get_full_name $pin]]
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
puts $report [format "\nclock pins %d, worst slew %.1f ps at %s, %d over 60 ps" $pins $worst $worst_pin $over]
foreach entry [lrange [lsort -real -decreasing -index 0 $over_pins] 0 9] {
  puts $report [format "%8.1f  %s" {*}$entry]
}

# CHAIN ENDS
# The register behind each scan_out port, against the mean core_clk or
# fab_clk arrival at the registers.
set means [dict create]
foreach clock {core_clk fab_clk} {
  set times {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
puts $report "\nchain  arrival_ps  offset_ps  register"
set worst_offset 0.0
set ports {}
foreach port [get_ports scan_out*] {
  lappend ports [get_full_name $port]
}
foreach port [lsort -dictionary $ports] {
  regexp {\[([0-9]+)\]} $port -> chain
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match SDF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$driver eq ""} {
    puts $report "$port: no register found"
    continue
  }
  set clock [expr {$chain == 15 ? "fab_clk" : "core_clk"}]
  set arrival [get_property [get_pins "[$driver getName]/CLK"] arrival_max_rise]
  set offset [expr {$arrival - [dict get $means $clock]}]
  if {abs($offset) > abs($worst_offset)} {
    set worst_offset $offset
  }
  puts $report [format "%5d %11.1f %10.1f  %s" $chain $arrival $offset [$driver getName]]
}
puts $report [format "worst chain end offset %.1f ps" $worst_offset]

# TREE AND HOLD CELLS
set tree 0
set hold 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(clkbuf|clkload|delaybuf|clkbal|sram_clk_buf)} $name]} {
    incr tree
  }
  if {[string match hold* $name]} {
    incr hold
  }
}
puts $report "tree buffers $tree, hold buffers $hold"
close $report
