# Both Liberty views and the abstract must read back with the same pins, and
# every clock to output of the FF view must be well below the SS one.
set views $::env(PAE_VIEWS)
set platform $::env(PLATFORM_DIR)

# ABSTRACT
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/pae_slice.lef
set master [[ord::get_db] findMaster pae_slice]
if {$master eq "NULL"} {
  error "pae_slice.lef holds no pae_slice macro"
}
puts "abstract: [$master getWidth] x [$master getHeight] dbu, [llength [$master getMTerms]] pins"

# CLOCK TO OUTPUT BY PIN
# {pin clock cell_rise|cell_fall} -> delays over the load index, read from
# the text of the file. The insertion delay of each clock goes to an array.
proc clock_to_output {liberty corner} {
  global insertion liberty_pins
  set file [open $liberty]
  set lines [split [read $file] \n]
  close $file
  set arcs {}
  set pin ""
  set clock ""
  set type ""
  set table ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      lappend liberty_pins($corner) $pin
      set clock ""
      set type ""
      set table ""
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
    } elseif {[regexp {^\s*(rise_transition|fall_transition|rise_constraint|fall_constraint)} $line]} {
      set table ""
    } elseif {$table ne "" && [regexp {values\("([^"]+)"\)} $line -> values]} {
      if {$type eq "rising_edge"} {
        dict set arcs [list $pin $clock $table] [split [string map {" " ""} $values] ,]
      } elseif {[string match *_clock_tree_path $type] && $table eq "cell_rise"} {
        set insertion($corner,$pin,$type) $values
      }
      set table ""
    }
  }
  return $arcs
}

foreach corner {SS FF} {
  set liberty $views/pae_slice_$corner.lib
  read_liberty $liberty
  set arcs($corner) [clock_to_output $liberty $corner]
  if {[dict size $arcs($corner)] == 0} {
    error "$liberty has no clock-to-output arc"
  }
}
# PINS
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}
foreach corner {SS FF} {
  if {[lsort $liberty_pins($corner)] ne [lsort $lef_pins]} {
    error "the $corner view's pins differ from the abstract's"
  }
}
puts "pins: [llength $lef_pins] signal pins in the abstract and both views"

if {[lsort [dict keys $arcs(SS)]] ne [lsort [dict keys $arcs(FF)]]} {
  error "the SS and FF views have different clock-to-output arcs"
}

# On r10 the FF view read 0.52 to 0.72 of SS over the load table, and a view
# written with both corners loaded 0.80 to 1.01, mostly just below SS. The
# bound is therefore 90% of SS rather than SS itself.
set failed 0
dict for {key slow} $arcs(SS) {
  foreach slow_value $slow fast_value [dict get $arcs(FF) $key] {
    if {$fast_value > 0.9 * $slow_value} {
      puts "FAIL [join $key /]: FF $fast_value ps is above 90% of SS $slow_value ps"
      incr failed
      break
    }
  }
}

# SUMMARY AT THE SMALLEST LOAD
foreach clock {core_clk fab_clk} {
  foreach corner {SS FF} {
    set values {}
    dict for {key delays} $arcs($corner) {
      if {[lindex $key 1] eq $clock} {
        lappend values [lindex $delays 0]
      }
    }
    set values [lsort -real $values]
    puts [format "%s %s: %d arcs, clock to output %.1f to %.1f ps" $clock $corner [llength $values] [lindex $values 0] [lindex $values end]]
  }
}
foreach clock {core_clk fab_clk} {
  foreach corner {SS FF} {
    puts [format "%s %s: insertion %.1f to %.1f ps" $clock $corner \
      $insertion($corner,$clock,min_clock_tree_path) $insertion($corner,$clock,max_clock_tree_path)]
  }
}
if {$failed} {
  error "$failed clock-to-output arcs are not faster at FF"
}
puts "PASS: every clock to output at FF is below 90% of SS"
