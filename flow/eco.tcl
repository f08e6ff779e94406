# Routed ECO of tpf: clock-pin slew, data slew and hold, with only the changed nets routed again

foreach name {ECO_INPUT_DB ECO_INPUT_SDC ECO_SPEF_SLOW ECO_SPEF_TYPICAL ECO_SPEF_FAST ECO_CLOCK_PIN_SLEW_PS ECO_SLEW_MARGIN
              ECO_DATA_SLEW_PS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_ACCESS_HALO_UM RESULTS_DIR REPORTS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco: $name is not set"
  }
}
foreach name {ECO_ACCESS_PINS ECO_REROUTE_NETS} {
  if {![info exists ::env($name)]} {
    set ::env($name) ""
  }
}
set clock_pin_slew_ps $::env(ECO_CLOCK_PIN_SLEW_PS)
set slew_margin $::env(ECO_SLEW_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# Corners
# The typical corner is loaded beside the flow's two, since sign-off judges clock-pin slew there.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow typical fast
foreach {corner libraries} [list slow $::env(SLOW_LIB_FILES) \
                                 typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
                                 fast $::env(FAST_LIB_FILES)] {
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
}

read_db $::env(ECO_INPUT_DB)
read_sdc $::env(ECO_INPUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics
# The final layout's SPEF is read, and nothing is extracted in this session. Extraction rewrites every routed wire in
# the database, and the router then found over a million violations in the wires that it was meant to keep.
proc read_parasitics {} {
  foreach corner {slow typical fast} {
    read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
  }
}
read_parasitics

# Slew and state reports
proc pin_slew {pin corner} {
  set scenes [sta::find_scenes $corner]
  set slew 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
    }
  }
  return $slew
}

proc report_state {stage} {
  global clock_pin_slew_ps
  set over {}
  set worst {0.0 -}
  foreach pin [sta::all_registers -clock_pins] {
    set slew [pin_slew $pin typical]
    if {$slew > $clock_pin_slew_ps} {
      lappend over [list $slew [get_full_name $pin]]
    }
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  puts [format "eco: %s, worst register clock pin slew %.1f ps at typical (%s), %d over %s ps" \
    $stage {*}$worst [llength $over] $clock_pin_slew_ps]
  foreach entry [lsort -real -decreasing -index 0 $over] {
    puts [format "eco:   %.1f ps %s" {*}$entry]
  }
  report_check_types -max_slew -max_capacitance -violators -digits 1
  puts [format "eco: %s, worst setup slack %.1f ps, worst hold slack %.1f ps" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

report_state "before"

# Snapshot
# Every instance's cell, place and connections, so that the changed nets can be found after the edits. Fill is
# taken out first and placed again after routing. Instances are known by name and nets by a checked id: repair can
# remove a buffer and its net, and the database may give a removed object's id to a new one, or return the freed
# object for it (a garbled net name in the list of changed nets on run 10's first rebuild).
remove_fillers
proc connections {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [[$iterm getMTerm] getName]=[$net getId]
    }
  }
  return $nets
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus] [connections $inst]]
}

global_route -start_incremental

# Clock leaves
# A leaf with a register clock pin over the target gives its far sinks, those above three quarters of the target,
# to a new buffer of the leaf's cell at their centre. The new buffer is fed from the leaf buffer's input, so those
# sinks keep their depth in the tree.
set leaves {}
set sink_slews {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set slew [pin_slew $pin typical]
  dict set sink_slews [$iterm getId] $slew
  if {$slew > $clock_pin_slew_ps} {
    dict set leaves [[$iterm getNet] getId] [$iterm getNet]
  }
}
set index 0
set split_nets {}
dict for {id net} $leaves {
  set driver [[$net getFirstOutput] getInst]
  set count [expr {[llength [$net getITerms]] - 1}]
  set sinks {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![dict exists $sink_slews [$iterm getId]]} continue
    if {[dict get $sink_slews [$iterm getId]] <= 0.75 * $clock_pin_slew_ps} continue
    lappend sinks $iterm
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set master [$driver getMaster]
  set buffer [odb::dbInst_create $block $master eco_clock_buffer_$index]
  set leaf [odb::dbNet_create $block eco_clock_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $leaf
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $leaf
  }
  set x [expr {$sum_x / [llength $sinks] - [$master getWidth] / 2}]
  set y [expr {$sum_y / [llength $sinks] - [$master getHeight] / 2}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco: [$net getName], [llength $sinks] of $count sinks moved to [$buffer getName]"
  lappend split_nets $net $leaf [[$driver findITerm A] getNet]
  incr index
}
global_connect

# Every net is estimated from placement and then given its extracted parasitics again, except the split leaves and
# their feeds, which keep the estimate. Repair estimates the nets that it changes in the same way. The estimate must
# come after the manual edits, else repair stops on EST-0104.
estimate_parasitics -placement
read_parasitics
foreach net $split_nets {
  est::estimate_parasitic_net [sta::find_net [$net getName]]
}
report_state "clock leaves split"

# Slew, setup and hold repair
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_design -slew_margin $slew_margin -verbose

# Fast-corner slew
# repair_design can leave a long net of many loads over Liberty's limit at the fast corner alone (the clock gates'
# scan enable in the miss queue, run 15). On each such net, the loads over the margin there move to one new buffer at
# their centre.
proc split_fast_loads {limit_ps buffer_cell} {
  set block [ord::get_db_block]
  set loads [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {![$pin is_load]} continue
    set net [$pin net]
    if {$net eq "NULL"} continue
    if {[pin_slew $pin fast] <= $limit_ps} continue
    set name [get_full_name $net]
    if {[[$block findNet $name] getSigType] eq "CLOCK"} continue
    dict lappend loads $name $pin
  }
  dict for {name pins} $loads {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
      set x [expr {$x + [lindex $location 0]}]
      set y [expr {$y + [lindex $location 1]}]
    }
    set scale [expr {[llength $pins] * [$block getDbUnitsPerMicron]}]
    set location [list [expr {$x / $scale}] [expr {$y / $scale}]]
    insert_buffer -buffer_cell $buffer_cell -net $name -load_pins $pins -location $location \
      -buffer_name eco_fast_slew_buffer -net_name eco_fast_slew_net
    puts [format "eco: %s, %d loads over %.0f ps at fast moved to a buffer at (%.1f, %.1f) um" \
      $name [llength $pins] $limit_ps {*}$location]
  }
  puts "eco: [dict size $loads] nets split for slew at fast"
}
split_fast_loads [expr {$::env(ECO_DATA_SLEW_PS) * (1.0 - $slew_margin / 100.0)}] BUFx12f_ASAP7_75t_R

repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Legalization
# Only new and resized cells may move. Every other cell is locked for the placer and given its old status back.
foreach inst [$block getInsts] {
  set id [$inst getName]
  if {[dict exists $before $id] && [lindex [dict get $before $id] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst [$block getInsts] {
  set id [$inst getName]
  if {[dict exists $before $id]} {
    $inst setPlacementStatus [lindex [dict get $before $id] 3]
  }
}
check_placement -verbose

# Changed nets
# A net is changed when an instance on it is new, resized or moved, or when a pin joined or left it. Its wires go,
# and the router keeps every other net's wires as they are.
set changed {}
foreach inst [$block getInsts] {
  set id [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  set nets [connections $inst]
  if {[dict exists $before $id]} {
    set old [dict get $before $id]
    if {[lrange $old 0 2] eq $now} {
      set nets [concat [lmap entry $nets {expr {$entry in [lindex $old 4] ? [continue] : $entry}}] \
                       [lmap entry [lindex $old 4] {expr {$entry in $nets ? [continue] : $entry}}]]
    } else {
      set nets [concat $nets [lindex $old 4]]
    }
  }
  foreach entry $nets {
    set net [odb::dbNet_getValidNet $block [lindex [split $entry =] 1]]
    if {$net ne "NULL"} {
      dict set changed [$net getId] $net
    }
  }
}
foreach id [dict keys $before] {
  if {[$block findInst $id] eq "NULL"} {
    foreach entry [lindex [dict get $before $id] 4] {
      set net [odb::dbNet_getValidNet $block [lindex [split $entry =] 1]]
      if {$net ne "NULL"} {
        dict set changed [$net getId] $net
      }
    }
  }
}
# Neighbours
# The detailed router stopped three times on run 9a on a pin without an access point (DRT-1231), each time on
# another pin. Our reading, not checked in the router's code, is that it chooses the access points of a row of
# abutting cells together, so that a new, resized or moved cell can leave a neighbour's pin with none. Every net on a
# cell within the halo of a changed cell, in its row and the rows above and below, is therefore routed again too.
set dbu [$block getDbUnitsPerMicron]
set halo_x [expr {round($::env(ECO_ACCESS_HALO_UM) * $dbu)}]
set halo_y [expr {[[lindex [$block getRows] 0] getSite] eq "NULL" ? 0 : [[[lindex [$block getRows] 0] getSite] getHeight]}]
set areas {}
foreach inst [$block getInsts] {
  set id [$inst getName]
  if {[dict exists $before $id] &&
      [lrange [dict get $before $id] 0 2] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  set box [$inst getBBox]
  lappend areas [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set neighbour_nets 0
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [llength [$inst getITerms]] == 0} continue
  set box [$inst getBBox]
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    incr neighbours
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $changed [$net getId]]} continue
      dict set changed [$net getId] $net
      incr neighbour_nets
    }
    break
  }
}
puts "eco: [llength $areas] new or changed cells, $neighbours cells within $::env(ECO_ACCESS_HALO_UM) um, $neighbour_nets more nets routed again"

# Named nets
# Nets that sign-off's routing check found too close to another shape in the input layout are routed again.
foreach name [split $::env(ECO_REROUTE_NETS)] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: net $name of ECO_REROUTE_NETS is not in the layout"
  }
  dict set changed [$net getId] $net
  puts "eco: [$net getName] routed again by name"
}

# A pin without access point (DRT-1231) stops the router on a net whose wires it keeps. The make step runs the ECO
# again with such pins in ECO_ACCESS_PINS, and their nets lose their wires as well.
foreach pin_name [split $::env(ECO_ACCESS_PINS)] {
  if {$pin_name eq ""} continue
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  dict set changed [$net getId] $net
  puts "eco: [$net getName] routed again for $pin_name"
}
set names {}
dict for {id net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend names [$net getName]
}
puts "eco: [dict size $changed] changed nets routed again"
set list [open $::env(REPORTS_DIR)/eco_nets.txt w]
puts $list [join [lsort $names] \n]
close $list

report_state "after repair, changed nets estimated"

# Routing of the changed nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
