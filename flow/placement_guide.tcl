# Placement by data flow

# The miss queue, its pool and the walk port go to the east of the long leg, the lookup, invalidation and response
# logic over the cache row in its west part, and the west leg is left to the request port, stream detector, prefetch
# issue, TAP, ring and registers. From the stock centred start the global placer split the pool between the upper
# west leg and the long leg, and the nets between the two halves were the slowest clock leaves and the longest data
# nets of the layout. After the stock global placement, the groups are moved into their areas, and the global placer
# runs again from those positions. A fence would hold them more firmly, but the global placer of this OpenROAD takes
# the whole design's fixed area, notch included, from a region's free area (GPL-0302, a negative target density).
#
# The synthesized netlist is flat, and only registers keep their RTL names. A logic cell joins a group when every
# register, macro or port that it drives, directly or through other logic, belongs to that group.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Groups
# Registers and macros belong by their RTL names, and ports by their interface. Bit 1 is the miss queue, bit 2 the
# lookup path along the cache row, bit 4 everything else.
set ::guide_queue {u_miss_queue u_walk_port}
set ::guide_lookup {u_lookup u_invalidation u_response gen_way}
set queue_density 0.60

proc group_bit {name} {
  set owner [lindex [split [string map {\\ {}} $name] ./] 0]
  regsub {\[\d+\]$} $owner {} owner
  if {$owner in $::guide_queue} {
    return 1
  } elseif {$owner in $::guide_lookup} {
    return 2
  }
  return 4
}

proc port_bit {name} {
  if {[string match walk_* $name]} {
    return 1
  } elseif {[string match rsp_* $name] || [string match inv_* $name]} {
    return 2
  }
  return 4
}

proc is_endpoint {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}]
}

# Groups reached from a logic cell's outputs, directly or through other logic
proc reach {inst} {
  global guide_reach
  set id [$inst getId]
  if {[info exists guide_reach($id)]} {
    return $guide_reach($id)
  }
  set guide_reach($id) 0
  set bits 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach bterm [$net getBTerms] {
      set bits [expr {$bits | [port_bit [$bterm getName]]}]
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set target [$load getInst]
      if {[is_endpoint $target]} {
        set bits [expr {$bits | [group_bit [$target getName]]}]
      } else {
        set bits [expr {$bits | [reach $target]}]
      }
    }
  }
  set guide_reach($id) $bits
  return $bits
}

# Members
set group_of {}
set group_area [dict create 1 0.0 2 0.0 4 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} continue
  if {[is_endpoint $inst]} {
    set bit [group_bit [$inst getName]]
  } else {
    set bit [reach $inst]
    if {$bit ni {1 2}} {
      set bit 4
    }
  }
  dict set group_of [$inst getId] $bit
  dict set group_area $bit [expr {[dict get $group_area $bit] + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}
set queue_area [dict get $group_area 1]
set lookup_area [dict get $group_area 2]
if {$queue_area < 1000 || $lookup_area < 500} {
  error "placement_guide: miss queue [format %.0f $queue_area] um2 and lookup [format %.0f $lookup_area] um2 are too small"
}

# Miss queue area in the east of the long leg
# The long leg is the core below the inner corner. The area runs from the core's east edge westward until its free
# area holds the miss queue at its density.
set core [$block getCoreArea]
set points [[$block getDieAreaPolygon] getPoints]
set die [$block getDieArea]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point x] > [$die xMin] && [$point x] < [$die xMax] && [$point y] > [$die yMin] && [$point y] < [$die yMax]} {
    set inner_y [$point y]
  }
}
set margin [expr {[$core xMin] - [$die xMin]}]
set top [expr {$inner_y - $margin}]
set bottom [$core yMin]
set right [$core xMax]

proc macro_area_east_of {left bottom right top} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set width [expr {min($right, [$box xMax]) - max($left, [$box xMin])}]
    set height [expr {min($top, [$box yMax]) - max($bottom, [$box yMin])}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + double($width) * $height}]
    }
  }
  return $area
}

set needed [expr {$queue_area / $queue_density * $units * $units}]
set left $right
while {$left > [$core xMin]} {
  set left [expr {$left - $units / 2}]
  set free [expr {double($right - $left) * ($top - $bottom) - [macro_area_east_of $left $bottom $right $top]}]
  if {$free >= $needed} break
}
if {$left <= [$core xMin]} {
  error "placement_guide: the long leg cannot hold [format %.0f $queue_area] um2 at density $queue_density"
}

# Seed positions
# Each group keeps its relative positions from the stock placement. The miss queue is scaled into the east of the
# long leg, other cells of the long leg into its part west of the miss queue, and those in the west leg above the
# inner corner stay where they are.
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_width [expr {double($right - $core_left)}]
set core_height [expr {double([$core yMax] - $core_bottom)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  if {[dict get $group_of [$inst getId]] == 1} {
    set x [expr {$left + ($x - $core_left) / $core_width * ($right - $left - [$master getWidth])}]
    set y [expr {$bottom + ($y - $core_bottom) / $core_height * ($top - $bottom - [$master getHeight])}]
  } elseif {$y < $top} {
    set x [expr {$core_left + ($x - $core_left) / $core_width * ($left - $core_left - [$master getWidth])}]
  } else {
    continue
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
}
puts [format "placement_guide: miss queue %.0f um2 in x %.2f to %.2f um and y %.2f to %.2f um, lookup path %.0f um2, other %.0f um2" \
  $queue_area [expr {$left / double($units)}] [expr {$right / double($units)}] \
  [expr {$bottom / double($units)}] [expr {$top / double($units)}] $lookup_area [dict get $group_area 4]]

# Global placement from the seeded positions
# The stock step's settings, without its centred initial placement. At the stock initial density penalty (8e-5) the
# first iterations follow wirelength alone and pulled the lookup path and much of the west leg's logic into the
# long leg; at 1e-3 the groups keep their areas, and placed setup at SS came out 45 ps better.
log_cmd global_placement -skip_initial_place -init_density_penalty 0.001 -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -routability_driven -timing_driven -min_phi_coef $::env(MIN_PLACE_STEP_COEF) -max_phi_coef $::env(MAX_PLACE_STEP_COEF)
estimate_parasitics -placement
