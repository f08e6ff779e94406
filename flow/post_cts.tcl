# SRAM clocks, constraints against the built tree, and timing repair

set block [ord::get_db_block]

# Ungated core_clk leaves
# A leaf is a clock buffer that drives flop clock pins and is reached from the core_clk port through buffers
# only. Buffers that feed clock gates belong to the tree builder's separate gate tree and are passed over.
proc reaches_core_clock {net} {
  global tpf_reaches_core_clock
  set name [$net getName]
  if {[info exists tpf_reaches_core_clock($name)]} {
    return $tpf_reaches_core_clock($name)
  }
  set result 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "core_clk"} {
      set result 1
    }
  }
  set driver [$net getFirstOutput]
  if {!$result && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    if {[$input getNet] ne "NULL"} {
      set result [reaches_core_clock [$input getNet]]
    }
  }
  set tpf_reaches_core_clock($name) $result
  return $result
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  set input [[$inst findITerm A] getNet]
  if {$output eq "NULL" || $input eq "NULL"} continue
  set clocks_registers 0
  set drives_buffers 0
  foreach load [$output getITerms] {
    if {![$load isInputSignal]} continue
    set master [[$load getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
      set drives_buffers 1
    } elseif {[$master isSequential] && [[$load getMTerm] getSigType] eq "CLOCK"} {
      set clocks_registers 1
    }
  }
  if {$clocks_registers && !$drives_buffers && [reaches_core_clock $input]} {
    lappend leaves [list $inst {*}[center [$inst getBBox]]]
  }
}
if {[llength $leaves] == 0} {
  error "post_cts: no leaf buffer of the core_clk register tree found"
}

# SRAM clocks on the register tree
# Each SRAM gets a buffer of its own just outside its clock pin edge, of the same cell as the nearest leaf and
# fed from that leaf's input net, so that it is clocked like the registers around it.
set units [$block getDbUnitsPerMicron]
set pins_of {}
foreach entry $::tpf_sram_clock_pins {
  lassign $entry iterm net_name
  dict lappend pins_of [[$iterm getInst] getName] $iterm
}

set index 0
dict for {macro_name pins} $pins_of {
  set macro [$block findInst $macro_name]
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [center [$iterm getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set pin_x [expr {$sum_x / [llength $pins]}]
  set pin_y [expr {$sum_y / [llength $pins]}]

  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign $leaf inst x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }

  set box [$macro getBBox]
  set offset [expr {2 * $units}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set buffer_x [expr {[$box xMin] - $offset - [[$nearest getMaster] getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + $offset}]
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "post_cts: $macro_name clock from [$nearest getName], [format %.1f [expr {$best / double($units)}]] um away, through [$buffer getName]"
  incr index
}
global_connect

# Leaves across a macro
# Some leaf clusters take flops in channels on both sides of a cache macro or a regfile, and routing then sends the
# leaf net over or round the macro. In run 8 such a leaf of 30 flops in two cache channels, 39 um across, reached
# 84 ps at a clock pin at the typical corner against sign-off's 60 ps. The flops that a straight wire from the leaf
# buffer would reach only across a macro get a copy of the buffer of their own, placed among them and fed from the
# same input net. Where all of a leaf's flops lie across the macro, the buffer itself moves to them.
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::macro_boxes [$inst getBBox]
  }
}

proc across_macro {x1 y1 x2 y2} {
  foreach box $::macro_boxes {
    if {min($x1, $x2) < [$box xMin] && max($x1, $x2) > [$box xMax]
        && (($y1 > [$box yMin] && $y1 < [$box yMax]) || ($y2 > [$box yMin] && $y2 < [$box yMax]))} {
      return 1
    }
    if {min($y1, $y2) < [$box yMin] && max($y1, $y2) > [$box yMax]
        && (($x1 > [$box xMin] && $x1 < [$box xMax]) || ($x2 > [$box xMin] && $x2 < [$box xMax]))} {
      return 1
    }
  }
  return 0
}

proc place_at_mean {inst sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$sum_x / [llength $sinks] - [$master getWidth] / 2}] \
    [expr {$sum_y / [llength $sinks] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set leaf_copies 0
set leaf_moves 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set box [$inst getBBox]
  set buffer_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set buffer_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set near {}
  set far {}
  set leaf 1
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|ICG)} [$master getName]] || ![$master isSequential]} {
      set leaf 0
      break
    }
    set sink_box [[$iterm getInst] getBBox]
    set x [expr {([$sink_box xMin] + [$sink_box xMax]) / 2}]
    set y [expr {([$sink_box yMin] + [$sink_box yMax]) / 2}]
    if {[across_macro $buffer_x $buffer_y $x $y]} {
      lappend far [list $iterm $x $y]
    } else {
      lappend near [list $iterm $x $y]
    }
  }
  if {!$leaf || [llength $far] == 0} continue
  if {[llength $near] == 0} {
    place_at_mean $inst $far
    incr leaf_moves
    continue
  }
  set copy [odb::dbInst_create $block [$inst getMaster] clock_leaf_copy_$leaf_copies]
  set net [odb::dbNet_create $block clock_leaf_copy_net_$leaf_copies]
  $net setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $net
  foreach sink $far {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $net
  }
  place_at_mean $copy $far
  incr leaf_copies
}
global_connect
puts "post_cts: $leaf_copies leaves split and $leaf_moves leaf buffers moved across a macro"

# Wide leaves
# The builder's clusters can take registers from channels on both sides of a cache macro. In run 7 a leaf of 30
# registers over 66 um reached 58.8 ps at a clock pin at the typical corner straight after the tree, against
# sign-off's 60 ps for the routed layout. A leaf whose registers span more than 40 um is cut at the widest gap along
# its longer side, and the part further from the leaf buffer gets a buffer of its own, of the same cell and fed from
# the same net, so that both parts stay at the same level of the tree. Balancing below then evens out their delays.
set split_limit [expr {40 * $units}]
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set leaf [$driver getInst]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
    lappend sinks [list $iterm {*}[center [[$iterm getInst] getBBox]]]
  }
  if {[llength $sinks] < 4} continue
  set by_x [lsort -integer -index 1 $sinks]
  set by_y [lsort -integer -index 2 $sinks]
  set width [expr {[lindex $by_x end 1] - [lindex $by_x 0 1]}]
  set height [expr {[lindex $by_y end 2] - [lindex $by_y 0 2]}]
  if {$width + $height <= $split_limit} continue

  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [expr {$axis == 1 ? $by_x : $by_y}]
  set widest 0
  set cut 1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set parts [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
  lassign [center [$leaf getBBox]] leaf_x leaf_y
  set distances {}
  set centres {}
  foreach part $parts {
    set sum_x 0
    set sum_y 0
    foreach entry $part {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    set x [expr {$sum_x / [llength $part]}]
    set y [expr {$sum_y / [llength $part]}]
    lappend centres [list $x $y]
    lappend distances [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
  }
  set far [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]

  set buffer [odb::dbInst_create $block [$leaf getMaster] clock_split_$split_count]
  set split_net [odb::dbNet_create $block clock_split_net_$split_count]
  $split_net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $split_net
  foreach entry [lindex $parts $far] {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $split_net
  }
  lassign [lindex $centres $far] x y
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  puts [format "post_cts: %s split, %d of %d registers over %.1f um to %s" [$net getName] \
    [llength [lindex $parts $far]] [llength $sinks] [expr {($width + $height) / double($units)}] [$buffer getName]]
  incr split_count
}
global_connect
puts "post_cts: $split_count wide leaves split"

# Clock input buffer
# The tree builder stands its two root buffers at the middle of the sinks' box, about 115 um east of the core_clk
# pin, and leaves the port to drive that wire. A BUFx12 beside the pin drives it instead.
estimate_parasitics -placement
set clock_port [$block findBTerm core_clk]
set port_box [$clock_port getBBox]
set port_cell [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set core [$block getCoreArea]
set root_loads [lmap iterm [[$clock_port getNet] getITerms] {expr {[$iterm isInputSignal] ? [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] : [continue]}}]
set port_x [expr {max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]) / double($units)}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2 / double($units)}]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net core_clk -load_pins $root_loads -location [list $port_x $port_y] \
  -buffer_name core_clk_input -net_name core_clk_trunk
puts "post_cts: core_clk input buffer at ([format %.1f $port_x], [format %.1f $port_y]) um drives [llength $root_loads] root buffers"

# Leaf balancing
# The tree builder balances the clock gates' branches against the free registers only on average, and leaf groups
# of the two kinds came out 50 ps apart at the slow corner. Every group of sinks on one net is timed here against the
# latest group. Where every group below a buffer or clock gate is early by more than the tolerance, a delay buffer
# goes in ahead of it, as high in the tree as possible, and the tree is timed again.
set_propagated_clock [all_clocks]
set ::units [$block getDbUnitsPerMicron]

# Slow-corner delays of each buffer driving one BUFx12 input, measured on the placed tree
set ::delay_steps {
  BUFx6f_ASAP7_75t_L 15.7
  BUFx3_ASAP7_75t_L 18.0
  BUFx2_ASAP7_75t_L 20.6
  BUFx12_ASAP7_75t_L 23.7
  BUFx4_ASAP7_75t_L 26.5
}
set ::tolerance 8.0

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc is_tree_cell {inst} {
  return [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]
}

# Latest group mean at or below a net, and the sink groups' means
proc latest_below {net} {
  set name [$net getName]
  if {[info exists ::latest($name)]} {
    return $::latest($name)
  }
  set result [expr {[dict exists $::means $name] ? [dict get $::means $name] : -1e9}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_tree_cell [$iterm getInst]]} continue
    set output [[$iterm getInst] getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set result [expr {max($result, [latest_below [$output getNet]])}]
    }
  }
  set ::latest($name) $result
  return $result
}

proc delay_cell {gap} {
  set cell ""
  set best 0
  foreach {name delay} $::delay_steps {
    if {$delay <= $gap + $::tolerance / 2 && $delay > $best} {
      set cell $name
      set best $delay
    }
  }
  return $cell
}

proc place_of {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($::units)}] [expr {[$box yMin] / double($::units)}]]
}

# Top-down: delay the highest subtree that is early as a whole
proc balance_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_tree_cell [$iterm getInst]]} continue
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set gap [expr {$::target - [latest_below [$output getNet]]}]
    set cell [delay_cell $gap]
    if {$gap > $::tolerance && $cell ne ""} {
      insert_buffer -buffer_cell $cell -load_pins [list [sta_pin $iterm]] -location [place_of $inst] \
        -buffer_name clock_delay -net_name clock_delay_net
      incr ::inserted
    } else {
      balance_net [$output getNet]
    }
  }

  # Sinks that share a net with branches get a leaf buffer of their own
  set name [$net getName]
  if {![dict exists $::means $name]} return
  set sink_pins {}
  set branches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_tree_cell [$iterm getInst]]} {
      incr branches
    } else {
      lappend sink_pins [sta_pin $iterm]
    }
  }
  if {$branches > 0 && $::target - [dict get $::means $name] > $::tolerance + 20.0} {
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $name -load_pins $sink_pins \
      -location [place_of [[$net getFirstOutput] getInst]] -buffer_name clock_delay -net_name clock_delay_net
    incr ::inserted
  }
}

set root_net [[$block findBTerm core_clk] getNet]
set total 0
for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -placement
  set ::means {}
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[is_tree_cell [$iterm getInst]] || [$iterm getNet] eq "NULL"} continue
    if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    dict lappend arrivals [[$iterm getNet] getName] [get_property $pin arrival_max_rise]
  }
  dict for {name times} $arrivals {
    dict set ::means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  array unset ::latest
  if {$pass == 1} {
    set ::target [tcl::mathfunc::max {*}[dict values $::means]]
  }
  set ::inserted 0
  balance_net $root_net
  puts [format "post_cts: leaf balancing pass %d, %d groups from %.1f to %.1f ps against %.1f ps, %d delay buffers" \
    $pass [dict size $::means] [tcl::mathfunc::min {*}[dict values $::means]] [tcl::mathfunc::max {*}[dict values $::means]] \
    $::target $::inserted]
  incr total $::inserted
  if {$::inserted == 0} break
}
puts "post_cts: $total clock delay buffers"

# Scan outputs
# The functional constraints hold these ports constant, so the flow's port buffering left each on the AND gate
# that ends its chain. A buffer beside each port separates it from that gate.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set index 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set gate_net [odb::dbNet_create $block scan_out_gated_$index]
  set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$index]
  $driver disconnect
  $driver connect $gate_net
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $net
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect

# Constraints against the tree
# Port budgets now count from the registers' mean clock arrival, so the functional SDC is read again.
set ::clock_tree_built 1
source $::env(TPF_CONSTRAINTS)/tpf_func.sdc

# Scan paths
# The functional constraints hold scan_enable low, which hides every scan path from hold repair. Hold does not
# depend on the period, so the enable is freed for the rest of the flow, and its own fanout is left untimed
# because the tester holds it steady in every mode.
unset_case_analysis [get_ports scan_enable]
set_false_path -from [get_ports scan_enable]
# scan_in is held low for the same reason, which hides each chain's first flop. It is freed for hold alone.
unset_case_analysis [get_ports scan_in*]
set_false_path -setup -from [get_ports scan_in*]
# With the enable free, the chain ends reach scan_out against the 3 ns test budget at the functional period.
# Those outputs move data in shift mode only, where sign-off times them at 10 ns, so only their hold stays here.
set_false_path -setup -to [get_ports scan_out*]

# Test mode net
# Case analysis holds test_mode in the flow's own mode, so every repair after placement passes over its net to the
# 160 clock gates' test enables. After the tree and routing those pins reached 531 ps of slew at FF in run 9,
# against Liberty's 320 ps. The port is freed for one electrical repair here and held again before timing repair.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
set_case_analysis 0 [get_ports test_mode]

# Threshold-voltage swap by slack (flow/vt_swap.tcl), for a product whose settings give this stage a target
# (TPF_VT_SWAP_CTS in flow/product_layout.mk). It goes ahead of repair, so that hold repair sees the faster cells.
if {[info exists ::env(TPF_VT_SWAP_CTS)]} {
  source [file join $::env(PROJECT_DIR) flow vt_swap.tcl]
  vt_swap_paths $::env(TPF_VT_SWAP_CTS) $::env(TPF_VT_SWAP_ROUNDS) $::env(TPF_SLVT_CAP) {estimate_parasitics -placement}
}

# Setup and hold repair at both corners
# Most hold repair is on the scan paths, where a flop drives the next flop's SI directly. The platform bars the
# HB delay cells with every other *xp* cell. The RVT ones are allowed here, which takes a quarter fewer hold cells
# than BUFx2 alone.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report after repair
set report $::env(REPORTS_DIR)/4_cts_repaired.rpt
sta::redirect_file_begin $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_design_area
sta::redirect_file_end
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "post_cts: worst setup slack [format %.1f $setup] ps, worst hold slack [format %.1f $hold] ps, report in $report"
