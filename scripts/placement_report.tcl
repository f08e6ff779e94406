# Placement report: long nets between the legs of the L, setup at the slow corner and the congestion estimate

# Run through the flow's run target (see the placement-report target in the Makefile), which supplies the Liberty
# lists.
# A net counts when the box of its pins is over 100 um long and it has pins in the upper west leg (above the inner
# corner) and in the long leg east of the west leg.
foreach name {REPORT_DB REPORT_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "placement_report: $name is not set or cannot be read"
  }
}
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Inner corner of the L
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set inner_x ""
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point x] > [$die xMin] && [$point x] < [$die xMax] && [$point y] > [$die yMin] && [$point y] < [$die yMax]} {
    set inner_x [$point x]
    set inner_y [$point y]
  }
}
if {$inner_x eq ""} {
  error "placement_report: the die area is not an L"
}

# Pin locations of each signal net
set long_nets 0
set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] < 2} continue
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set length [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $units}]
  if {$length <= 100.0} continue
  incr long_nets
  set upper_west 0
  set east 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y > $inner_y} { set upper_west 1 }
    if {$x > $inner_x && $y < $inner_y} { set east 1 }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box yMin] > $inner_y} { set upper_west 1 }
      if {[$box xMin] > $inner_x && [$box yMax] < $inner_y} { set east 1 }
    }
  }
  if {$upper_west && $east} {
    lappend crossing [list [$net getName] $length]
  }
}
puts [format "placement_report: %d signal nets over 100 um, %d of them between the upper west leg and the long leg's east" \
  $long_nets [llength $crossing]]
foreach entry [lrange [lsort -real -decreasing -index 1 $crossing] 0 19] {
  puts [format "  %7.1f um  %s" [lindex $entry 1] [lindex $entry 0]]
}

# Setup at the slow corner on placement estimates
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# Congestion estimate (RUDY), drawn over the layout
if {[info exists ::env(REPORT_PICTURE)] && $::env(REPORT_PICTURE) ne ""} {
  save_image -resolution 0.3 -display_option {"Heat Maps/Estimated Congestion (RUDY)" true} $::env(REPORT_PICTURE)
  if {![file exists $::env(REPORT_PICTURE)]} {
    error "placement_report: no picture written to $::env(REPORT_PICTURE)"
  }
}
