proc flavour {master vt} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$vt" twin
  return $twin
}

proc same_footprint {a b} {
  set db [ord::get_db]
  set first [$db findMaster $a]
  set second [$db findMaster $b]
  if {$first eq "NULL" || $second eq "NULL"
      || [$first getWidth] != [$second getWidth] || [$first getHeight] != [$second getHeight]} {
    return 0
  }
  foreach mterm [$first getMTerms] {
    set twin [$second findMTerm [$mterm getName]]
    if {$twin eq "NULL"} {
      return 0
    }
    set box [$mterm getBBox]
    set other [$twin getBBox]
    if {[$box xMin] != [$other xMin] || [$box yMin] != [$other yMin]
        || [$box xMax] != [$other xMax] || [$box yMax] != [$other yMax]} {
      return 0
    }
  }
  return 1
}

proc hold_slack {pin} {
  return [get_property [get_pins $pin] slack_min]
}

# Worst slack over the cell's pins of one direction, in the mode loaded.
proc worst_slack {cell direction property} {
  set worst 1e6
  foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc setup_through {cell} {
  return [worst_slack $cell output slack_max]
}

proc on_clock_net {cell} {
  foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc only_scan_loads {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      if {[get_property $load lib_pin_name] ne "SI"} {
        return 0
      }
    }
  }
  return 1
}

# Cells on the worst path into the endpoint: the combinational cells,
# nearest the endpoint first, then the capturing and launching registers.
proc path_cells {endpoint {delay min}} {
  set path [find_timing_paths -to [get_pins $endpoint] -path_delay $delay -group_path_count 1]
  set cells {}
  set end_cell [get_full_name [get_cells -of_objects [get_pins $endpoint]]]
  set start_pin [get_property $path startpoint]
  set start_cell ""
  if {[string match */* [get_full_name $start_pin]]} {
    set start_cell [get_full_name [get_cells -of_objects $start_pin]]
  }
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {![string match */* [get_full_name $pin]]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {$name eq $end_cell || $name eq $start_cell || [lsearch -exact $cells $name] >= 0
        || [on_clock_net $cell] || [[sta::sta_to_db_inst $cell] isDoNotTouch]} {
      continue
    }
    lappend cells $name
  }
  set cells [lreverse $cells]
  lappend cells $end_cell
  if {$start_cell ne ""} {
    lappend cells $start_cell
  }
  return $cells
}

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

proc is_register {cell} {
  upvar #0 registers registers
  return [dict exists $registers [get_full_name $cell]]
}

proc input_hold {cell} {
  return [worst_slack $cell input slack_min]
}

proc output_arrival {cell} {
  set latest 0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && $time > $latest} {
      set latest $time
    }
  }
  return $latest
}

# The twin chosen stays, and each swap is listed.
proc settle {cell master best} {
  upvar #0 swaps swaps
  replace_cell $cell $best
  if {$best eq $master} {
    return 0
  }
  lappend swaps [get_full_name $cell] $master $best
  return 1
}

# THRESHOLD-VOLTAGE TRIM
# Hold misses left by routing are a few ps (r20: res_ready -5.7, a merge row
# -0.02, one SI pin -1.8 ps). Each cell on the worst hold path may take the
# twin that best raises min(hold at the endpoint, setup through the cell),
# and setup through a cell never drops below the smaller of its old value
# and 1 ps. In shift mode only cells that feed SI pins alone may change, so
# functional setup is untouched.
set hold_target 1.0
set setup_floor 1.0
set swaps {}

proc trim {endpoint scan_only} {
  upvar hold_target hold_target setup_floor setup_floor
  upvar functional_setup functional_setup
  for {set pass 0} {$pass < 3 && [hold_slack $endpoint] < $hold_target} {incr pass} {
    foreach name [path_cells $endpoint] {
      set cell [get_cells $name]
      set register [is_register $cell]
      if {$scan_only && !$register && ![only_scan_loads $cell]} {
        continue
      }
      set master [get_property $cell ref_name]
      if {![regexp {_ASAP7_75t_(SL|L|R)$} $master]} {
        continue
      }
      if {!$scan_only} {
        set setup_before [setup_through $cell]
      } elseif {$register} {
        set setup_before [dict get $functional_setup $name]
      } else {
        set setup_before 1e6
      }
      set end_setup [expr {$scan_only ? 1e6 : [get_property [get_pins $endpoint] slack_max]}]
      set floor [expr {min($setup_before, $setup_floor)}]
      set end_floor [expr {min($end_setup, $setup_floor)}]
      set hold_floor [expr {$register ? min([input_hold $cell], $hold_target) : -1e6}]
      set arrival_before [output_arrival $cell]
      set best $master
      set best_score [expr {min([hold_slack $endpoint], $setup_before, $end_setup)}]
      foreach vt {SL L R} {
        set twin [flavour $master $vt]
        if {$twin eq $master || ![same_footprint $master $twin]} {
          continue
        }
        replace_cell $cell $twin
        set hold [hold_slack $endpoint]
        if {$scan_only} {
          # Functional setup through the cell, less the extra delay that the
          # twin shows in this mode at the slow corner.
          set setup [expr {$setup_before - ([output_arrival $cell] - $arrival_before)}]
          set end [expr {1e6}]
        } else {
          set setup [setup_through $cell]
          set end [get_property [get_pins $endpoint] slack_max]
        }
        if {$setup >= $floor && $end >= $end_floor && (!$register || [input_hold $cell] >= $hold_floor)
            && min($hold, $setup, $end) > $best_score + 0.05} {
          set best $twin
          set best_score [expr {min($hold, $setup, $end)}]
        }
      }
      if {[settle $cell $master $best]} {
        utl::info FLW 990 "$name: $master to $best, [get_full_name [get_pins $endpoint]] hold\
          [format %.2f [hold_slack $endpoint]] ps, setup through the cell [format %.2f [setup_through $cell]] ps."
      }
      if {[hold_slack $endpoint] >= $hold_target} {
        break
      }
    }
  }
}

# SETUP TRIM
# A setup miss left on the routed database, such as an ECO patch behind base
# logic that the edit holds, is trimmed the other way: each cell on the worst
# setup path may take the twin that best raises setup at the endpoint, while
# hold through the cell, and at a register's own inputs, stays above the
# smaller of its old value and the hold target.
proc hold_through {cell} {
  return [worst_slack $cell output slack_min]
}

proc setup_slack {pin} {
  return [get_property [get_pins $pin] slack_max]
}

proc trim_setup {endpoint} {
  upvar hold_target hold_target setup_floor setup_floor
  for {set pass 0} {$pass < 3 && [setup_slack $endpoint] < $setup_floor} {incr pass} {
    foreach name [path_cells $endpoint max] {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      if {![regexp {_ASAP7_75t_(SL|L|R)$} $master]} {
        continue
      }
      set register [is_register $cell]
      set floor [expr {min([hold_through $cell], $hold_target)}]
      set input_floor [expr {$register ? min([input_hold $cell], $hold_target) : -1e6}]
      set best $master
      set best_setup [setup_slack $endpoint]
      foreach vt {SL L R} {
        set twin [flavour $master $vt]
        if {$twin eq $master || ![same_footprint $master $twin]} {
          continue
        }
        replace_cell $cell $twin
        set setup [setup_slack $endpoint]
        if {[hold_through $cell] >= $floor && (!$register || [input_hold $cell] >= $input_floor)
            && $setup > $best_setup + 0.05} {
          set best $twin
          set best_setup $setup
        }
      }
      if {[settle $cell $master $best]} {
        utl::info FLW 994 "$name: $master to $best, [get_full_name [get_pins $endpoint]] setup\
          [format %.2f [setup_slack $endpoint]] ps, hold through the cell [format %.2f [hold_through $cell]] ps."
      }
      if {[setup_slack $endpoint] >= $setup_floor} {
        break
      }
    }
  }
}

proc setup_endpoints {} {
  upvar setup_floor setup_floor
  set ends {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_floor \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  return $ends
}

proc hold_endpoints {scan_only} {
  upvar hold_target hold_target
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_target \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {$scan_only && [get_property $pin lib_pin_name] ne "SI"} {
      continue
    }
    lappend ends [get_full_name $pin]
  }
  return $ends
}

proc report_trim {title} {
  utl::info FLW 991 "$title: setup WNS [sta::format_time [sta::worst_slack_cmd max] 2] ps,\
    hold WNS [sta::format_time [sta::worst_slack_cmd min] 2] ps."
}

# FUNCTIONAL MODE
report_trim "Functional mode"
set setup_ends [setup_endpoints]
utl::info FLW 995 "[llength $setup_ends] endpoints below $setup_floor ps of setup."
foreach endpoint $setup_ends {
  trim_setup $endpoint
}
set functional_ends [hold_endpoints 0]
utl::info FLW 992 "[llength $functional_ends] functional endpoints below $hold_target ps of hold."
foreach endpoint $functional_ends {
  trim $endpoint 0
}

# LAUNCH CLOCK TRIM
# Where the cells of a hold path have taken their best twins and hold is
# still short, the leaf buffer that clocks the launching register may take a
# slower twin, which delays the clock of every register on that leaf and
# needs no new wire. On r46 the path from g_bank[2].u_port.rd_data[59] to
# u_fold.g_merge[0].word[59] ended the trim at -2.08 ps at FF with its
# register, slew buffer, AND4 and inverter all in RVT, while its capture
# clock came about 100 ps after its launch clock. The fastest twin that
# brings the endpoint to the hold target is kept, and only where no data
# input of the leaf's registers falls below the smaller of its old hold
# slack and the target, no path that they launch falls below the smaller of
# its old setup slack and the setup floor, and the slew at the leaf's clock
# pins rises by less than a quarter. Both corners are loaded, so each slack
# is the worse of SS and FF. A revision keeps its start's clock tree, so
# PAE_TRIM_LAUNCH_CLOCK=0 leaves this step out there.
proc launch_leaf {endpoint} {
  set path [find_timing_paths -to [get_pins $endpoint] -path_delay min -group_path_count 1]
  set start [get_property $path startpoint]
  if {![string match */* [get_full_name $start]]} {
    return ""
  }
  set launch [get_cells -of_objects $start]
  if {![is_register $launch]} {
    return ""
  }
  foreach pin [get_pins -of_objects $launch -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        return ""
      }
      set leaf [get_cells -of_objects $driver]
      if {![string match clkbuf_leaf_* [get_full_name $leaf]]
          || ![regexp {_ASAP7_75t_(SL|L|R)$} [get_property $leaf ref_name]]} {
        return ""
      }
      return [get_full_name $leaf]
    }
  }
  return ""
}

# Worst hold over the data inputs and worst setup over the outputs of the
# registers on a leaf, and the largest slew at its clock pins.
proc leaf_figures {leaf} {
  set net [get_nets -of_objects [get_pins -of_objects [get_cells $leaf] -filter "direction == output"]]
  set hold 1e6
  set setup 1e6
  set slew 0
  foreach clock_pin [get_pins -of_objects $net -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $clock_pin slew_max])}]
    set cell [get_cells -of_objects $clock_pin]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_full_name $pin] eq [get_full_name $clock_pin]} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $hold} {
        set hold $slack
      }
    }
    set setup [expr {min($setup, [worst_slack $cell output slack_max])}]
  }
  return [list $hold $setup $slew]
}

proc trim_launch_clock {endpoint} {
  upvar hold_target hold_target setup_floor setup_floor
  set name [launch_leaf $endpoint]
  if {$name eq ""} {
    utl::info FLW 996 "[get_full_name [get_pins $endpoint]]: no leaf buffer of its own tree launches it."
    return
  }
  set leaf [get_cells $name]
  set master [get_property $leaf ref_name]
  lassign [leaf_figures $name] hold_before setup_before slew_before
  set hold_floor [expr {min($hold_before, $hold_target)}]
  set setup_floor_here [expr {min($setup_before, $setup_floor)}]
  set slower [dict get {SL {L R} L {R} R {}} [regsub {^.*_ASAP7_75t_} $master {}]]
  set best $master
  set best_hold [hold_slack $endpoint]
  foreach vt $slower {
    set twin [flavour $master $vt]
    if {![same_footprint $master $twin]} {
      continue
    }
    replace_cell $leaf $twin
    set hold [hold_slack $endpoint]
    lassign [leaf_figures $name] leaf_hold leaf_setup slew
    utl::info FLW 997 [format "%s as %s: %s hold %.2f ps; leaf registers: hold %.2f ps, setup %.2f ps, clock slew %.1f ps." \
      $name $twin [get_full_name [get_pins $endpoint]] $hold $leaf_hold $leaf_setup $slew]
    if {$leaf_hold >= $hold_floor && $leaf_setup >= $setup_floor_here
        && $slew < 1.25 * $slew_before && $hold > $best_hold + 0.05} {
      set best $twin
      set best_hold $hold
      if {$hold >= $hold_target} {
        break
      }
    }
  }
  if {[settle $leaf $master $best]} {
    utl::info FLW 998 "$name: $master to $best, [get_full_name [get_pins $endpoint]] hold\
      [format %.2f [hold_slack $endpoint]] ps."
  }
}

if {![info exists ::env(PAE_TRIM_LAUNCH_CLOCK)] || $::env(PAE_TRIM_LAUNCH_CLOCK) ni {0 1}} {
  utl::error FLW 999 "PAE_TRIM_LAUNCH_CLOCK must be 0 or 1."
}
if {$::env(PAE_TRIM_LAUNCH_CLOCK)} {
  foreach endpoint $functional_ends {
    if {[hold_slack $endpoint] < $hold_target} {
      trim_launch_clock $endpoint
    }
  }
}
# The summary of worst slacks is stale after the swaps until the SDC is read
# again (r22 printed -1,422 ps here), so it is printed at the end only.
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end

# SHIFT MODE
# As in the repair stage: the scan ports are freed and hold is judged on the
# SI pins. Functional setup through each cell is kept from here, since shift
# mode times against the 10 ns shift clock.
set functional_setup [dict create]
foreach name [dict keys $registers] {
  dict set functional_setup $name [setup_through [get_cells $name]]
}
source $::env(PAE_ROOT)/constraints/shift.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]
report_trim "Shift mode"
set shift_ends [hold_endpoints 1]
utl::info FLW 992 "[llength $shift_ends] SI pins below $hold_target ps of hold."
foreach endpoint $shift_ends {
  trim $endpoint 1
}
report_trim "Shift mode after the trim"
report_checks -path_delay min -group_path_count 5 -format end

# Functional setup is checked once more after the shift-mode swaps.
source $::env(PAE_ROOT)/flow/flow.sdc
source $::env(PAE_FLOW)/global_route_pre.tcl
report_trim "Functional mode at the end"

utl::info FLW 993 "[expr {[llength $swaps] / 3}] cells took another threshold voltage."
