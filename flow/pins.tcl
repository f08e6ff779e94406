# Pins by interface

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# Outline and macros
set die [$block getDieArea]
set die_x [expr {[$die xMin] / double($units)}]
set die_y [expr {[$die yMin] / double($units)}]
set die_top [expr {[$die yMax] / double($units)}]
set die_right [expr {[$die xMax] / double($units)}]
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point x] > [$die xMin] && [$point x] < [$die xMax] && [$point y] > [$die yMin] && [$point y] < [$die yMax]} {
    set inner_x [expr {[$point x] / double($units)}]
    set inner_y [expr {[$point y] / double($units)}]
  }
}

set cache_top 0
set cache_right 0
foreach inst [$block getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set cache_top [expr {max($cache_top, [$box yMax] / double($units))}]
  set cache_right [expr {max($cache_right, [$box xMax] / double($units))}]
}
if {$cache_top == 0} {
  error "the cache row is not placed"
}
# A product whose macros may stand elsewhere gives the spans as fixed values (both products give release 1.2's),
# so that its pins stay where release 1.2's are.
if {[info exists ::env(TPF_CACHE_TOP)] && $::env(TPF_CACHE_TOP) ne ""} {
  set cache_top $::env(TPF_CACHE_TOP)
  set cache_right $::env(TPF_CACHE_RIGHT)
}

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Nearest track of a layer to a coordinate across the layer's direction
proc on_track {layer position} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set pattern [$grid getGridPatternX 0]
  } else {
    set pattern [$grid getGridPatternY 0]
  }
  lassign $pattern origin count step
  set index [expr {round(($position * $units - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($units)}]
}

# Spread ports evenly along one edge, alternating between two layers
# The side is where the edge faces (the notch's south edge faces north), and from and to bound the span.
proc spread {names side edge from to layers} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0}]
  set depth 0.5
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set along [on_track $layer [expr {$from + $index * $step}]]
    switch $side {
      west {
        set location [list [expr {$edge + $depth / 2}] $along]
        set size [list $depth $width]
      }
      south {
        set location [list $along [expr {$edge + $depth / 2}]]
        set size [list $width $depth]
      }
      north {
        set location [list $along [expr {$edge - $depth / 2}]]
        set size [list $width $depth]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# Translation request and response
# West edge of the lower west leg, between the cache row and the inner corner, beside the request port.
spread [ports {^(req|rsp)_}] west $die_x [expr {$cache_top + 2.0}] [expr {$inner_y - 3.0}] {M4 M6}

# Core clock and reset
# West edge at the inner corner's height, where the core clock tree is rooted.
spread [ports {^core_(clk|rst_n)$}] west $die_x [expr {$inner_y - 1.0}] [expr {$inner_y + 1.0}] {M4 M6}

# Walk request and response
# South edge under the miss queue and walk port, east of the cache row.
spread [ports {^walk_}] south $die_y [expr {$cache_right + 3.0}] [expr {$die_right - 3.0}] {M5 M7}

# Invalidation and acknowledge
# South edge of the notch, from the inner corner eastward, 0.384 um (eight M5 tracks) apart so that the
# bus stays short and close to the corner.
set inv_ports [ports {^inv_}]
spread $inv_ports north $inner_y [expr {$inner_x + 2.0}] [expr {$inner_x + 2.0 + 0.384 * [llength $inv_ports]}] {M5 M7}

# Register ring, TAP, scan and test mode
# North edge of the west leg, over the ring node, TAP, registers and BIST sequencer.
set north_ports [concat [ports {^ring_}] [ports {^tap_}] [ports {^(scan_|test_mode$)}]]
spread $north_ports north $die_top [expr {$die_x + 3.0}] [expr {$inner_x - 3.0}] {M5 M7}

# Unplaced ports
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "ports without a pin: [lrange $missing 0 9]"
}

# Comparison with a reference product's pins
# A product's flow stops here, before placement, when any pin differs from release 1.2's.
if {[info exists ::env(TPF_PIN_REFERENCE)] && $::env(TPF_PIN_REFERENCE) ne ""} {
  source [file join $::env(PROJECT_DIR) flow pin_check.tcl]
  pin_check $block $::env(TPF_PIN_REFERENCE)
}
