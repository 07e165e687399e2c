source $::env(PAE_FLOW)/geometry.tcl

# LANE CELLS BY QUERY
# Flat synthesis names only the lane's flops (g_lane). A gate joins the lane
# once every load of its output is a lane cell, so logic that the lane shares
# with fold or the output stage stays free.
set lane [dict create]
foreach inst [$pae::block getInsts] {
  if {[string match {g_lane*} [$inst getName]] && ![[$inst getMaster] isBlock]} {
    dict set lane [$inst getName] $inst
  }
}
set flops [dict size $lane]
if {$flops == 0} {
  utl::error FLW 950 "Found no lane flops."
}

proc pae::only_lane_loads {inst lane} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        if {![dict exists $lane [[$load getInst] getName]]} {
          return 0
        }
        incr loads
      }
    }
  }
  return [expr {$loads > 0}]
}

set frontier [dict values $lane]
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      set master [$source getMaster]
      if {[dict exists $lane [$source getName]] || [$master isBlock] || [$master isSequential]
          || [$source isFixed] || ![pae::only_lane_loads $source $lane]} {
        continue
      }
      dict set lane [$source getName] $source
      lappend next $source
    }
  }
  set frontier $next
}

# NOTCH BLOCKAGE
# The polygon floorplan puts a placement blockage over the notch, and the
# global placer counts every blockage against a region, also one outside it
# (GPL-0301 at 230%). It is removed, since the notch has no rows anyway.
# The database refuses to delete a system blockage (ODB-1112), so the flag
# is cleared first. Running the region on through the notch instead left
# 577 lane cells there for the detailed placer, which failed (DPL-0017).
foreach blockage [$pae::block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] >= $pae::notch_x && [$box yMin] >= $pae::notch_y} {
    $blockage setIsSystemReserved 0
    odb::dbBlockage_destroy $blockage
  }
}

# EAST ARM REGION
# The lane takes the arm under the notch, from the notch's inner edge to the
# east core edge. The region is inclusive, so repair buffers, which join no
# group, may still be placed inside it.
set inner_x [expr {$pae::notch_x - $pae::die_ux + $pae::core_ux}]
set inner_y [expr {$pae::notch_y - $pae::die_uy + $pae::core_uy}]
set region [odb::dbRegion_create $pae::block lane]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $inner_x $pae::core_ly $pae::core_ux $inner_y
set group [odb::dbGroup_create $region lane]
set area 0.0
dict for {name inst} $lane {
  $group addInst $inst
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set region_area [expr {double($pae::core_ux - $inner_x) * ($inner_y - $pae::core_ly)}]
utl::info FLW 951 [format "Lane region of %.1f x %.1f um holds %d cells (%d named), %.0f um2, %.0f%% of it." \
  [expr {double($pae::core_ux - $inner_x) / $pae::dbu}] [expr {double($inner_y - $pae::core_ly) / $pae::dbu}] \
  [dict size $lane] $flops [expr {$area / $pae::dbu / $pae::dbu}] [expr {100.0 * $area / $region_area}]]
