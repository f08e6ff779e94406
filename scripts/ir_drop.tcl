# Static IR drop fed at the bumps, streaming and BIST loads: IR_DATABASE=DB IR_SOURCES=TOML [IR_ACTIVITY=TCL] [IR_SPEF=SPEF] [IR_SDC=SDC] [IR_FOLDER=DIR] openroad -exit scripts/ir_drop.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(IR_DATABASE)
set sources_file $::env(IR_SOURCES)
set sdc [expr {[info exists ::env(IR_SDC)] ? $::env(IR_SDC) : "[file rootname $database].sdc"}]
set folder [expr {[info exists ::env(IR_FOLDER)] ? $::env(IR_FOLDER) : "[file dirname $database]/ir"}]
set activity [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : ""}]
set spef [expr {[info exists ::env(IR_SPEF)] ? $::env(IR_SPEF) : ""}]
if {![file exists $database]} {
  error "$database does not exist"
}
foreach input [list $sources_file $sdc $activity $spef] {
  if {$input ne "" && ![file readable $input]} {
    error "cannot read $input"
  }
}
file mkdir $folder

# Both loads are judged at 1.25 times against 3% on each rail. Static drop is linear in current, so this is the
# specification's 2.4% at the load itself.
set supply 0.7
set scale 1.25
set limit_pct 3.0
set macros {fakeram7_256x34 fakeram7_256x32 fakeregfile_128x64}
# The requirements give each SRAM's BIST power at 830 MHz (1205 ps): 2 mW for a 256x34 or 256x32 cache macro and
# 3 mW for a 128x64 regfile. A product at another core clock period (IR_CORE_PERIOD, in ps) scales them with its
# frequency: 2.17 and 3.25 mW for the 900 MHz grade.
set period_ps [expr {[info exists ::env(IR_CORE_PERIOD)] && $::env(IR_CORE_PERIOD) ne "" ? $::env(IR_CORE_PERIOD) : 1205}]
if {![string is integer -strict $period_ps] || $period_ps <= 0} {
  error "IR_CORE_PERIOD must be a whole number of ps, not '$period_ps'"
}
set cache_mw [expr {2.0 * 1205.0 / $period_ps}]
set regfile_mw [expr {3.0 * 1205.0 / $period_ps}]
set bist_macro_mw [dict create fakeram7_256x34 $cache_mw fakeram7_256x32 $cache_mw fakeregfile_128x64 $regfile_mw]

# Views at the typical corner
# The cells' Liberty goes first, since its units (ps) are the ones that the SDC is written in.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_TT_nldm_2*.lib*] {
  read_liberty $lib
}
foreach master $macros {
  read_lef $platform/lef/$master.lef
  read_liberty $platform/lib/NLDM/$master.lib
}
read_db $database
read_sdc $sdc
source $platform/setRC.tcl

# M8 and M9 have no resistance in the platform, so they take 0.4 ohm a square like M7.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Wire load
# Without it every net's switching power would count the pin capacitance alone.
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# Feeds
# Each feed point becomes a square of its strap's width on the net's M9, and those squares are the only
# pins of the net, so the grid is fed at the bumps alone.
set stream [open $sources_file]
set lines [split [read $stream] \n]
close $stream
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set start [lsearch -regexp $lines "^sources\\.$net_name\\s*="]
  if {$start < 0} {
    error "$sources_file has no sources.$net_name"
  }
  set points {}
  foreach line [lrange $lines [expr {$start + 1}] end] {
    if {[string trim $line] eq "]"} break
    if {[regexp {\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]} $line -> layer x y]} {
      lappend points [list $layer [expr {round($x * $units)}] [expr {round($y * $units)}]]
    } elseif {[string trim $line] ne "" && ![string match #* [string trim $line]]} {
      error "$sources_file: cannot read the $net_name feed [string trim $line]"
    }
  }
  if {[llength $points] == 0} {
    error "$sources_file has no feed point for $net_name"
  }

  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${net_name}_bump]
  }
  set pin [odb::dbBPin_create $port]
  foreach point $points {
    lassign $point layer x y
    set under {}
    foreach strap $straps {
      lassign $strap strap_layer low_x low_y high_x high_y
      if {$strap_layer eq $layer && $low_x <= $x && $x <= $high_x && $low_y <= $y && $y <= $high_y} {
        set under $strap
        break
      }
    }
    if {$under eq ""} {
      error "feed point ($x, $y) of $net_name lies on none of its $layer straps"
    }
    lassign $under - low_x low_y high_x high_y
    set side [expr {min($high_x - $low_x, $high_y - $low_y)}]
    set left [expr {min(max($x - $side / 2, $low_x), $high_x - $side)}]
    set bottom [expr {min(max($y - $side / 2, $low_y), $high_y - $side)}]
    odb::dbBox_create $pin [$tech findLayer $layer] $left $bottom [expr {$left + $side}] [expr {$bottom + $side}]
  }
  $pin setPlacementStatus FIRM
  puts "feeds: $net_name at [llength $points] points"
}

# Per-instance power of one load, in mW, with the SRAMs either at fixed figures or at their Liberty power
proc instance_loads {fixed_mw} {
  global block scene macros
  set loads {}
  set sram_mw 0.0
  set cell_mw 0.0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $fixed_mw $master]} {
      set mw [dict get $fixed_mw $master]
    } else {
      set sta_inst [sta::find_instance [$inst getName]]
      if {$sta_inst eq "NULL"} continue
      set mw [expr {1e3 * [lindex [sta::instance_power $sta_inst $scene] 3]}]
    }
    if {$master in $macros} {
      set sram_mw [expr {$sram_mw + $mw}]
    } else {
      set cell_mw [expr {$cell_mw + $mw}]
    }
    dict set loads [$inst getName] $mw
  }
  if {$sram_mw <= 0 || $cell_mw <= 0} {
    error "no power for the SRAMs or the cells"
  }
  return [list $loads $sram_mw $cell_mw]
}

# BIST load
# Every SRAM cycles at the specification's figure. The cells draw their vectorless power: every clock gate open,
# 10% activity on the data inputs propagated through the logic, test mode and scan off and the resets released.
# That clocks every flop at full rate. The collars' write data toggles more than 10% during a march, and the
# open clock gates of the idle functional logic are taken to cover it.
set_power_activity -input -activity 0.1
set_power_activity -input_ports [get_ports {test_mode scan_enable scan_in*}] -activity 0 -duty 0
set_power_activity -input_ports [get_ports {core_rst_n ring_rst_n tap_trst_n}] -activity 0 -duty 1
set gate_enables [get_pins -hierarchical */ENA]
if {[llength $gate_enables] > 0} {
  set_power_activity -pins $gate_enables -activity 0 -duty 1
}
lassign [instance_loads $bist_macro_mw] load_mw(bist) sram_mw(bist) cell_mw(bist)
set source(bist) [format "SRAMs at %.3g and %.3g mW, cells vectorless" $cache_mw $regfile_mw]

# Streaming load
# With sign-off's activity from the sustained-workload bench run, every pin that the bench saw takes its toggle
# rate and duty, and the others keep the vectorless settings above. Without it the vectorless estimate stands in.
if {$activity ne ""} {
  namespace eval ::so {}
  source $activity
  set known 0
  set pins [get_pins -hierarchical *]
  foreach pin $pins {
    if {[info exists ::so::activity([string map {\\ {} / .} [get_full_name $pin]])]} {
      incr known
    }
  }
  if {$known == 0} {
    error "$activity annotates no pin of $database"
  }
  set source(streaming) [format "SRAMs and cells at the bench activity (%d of %d pins)" $known [llength $pins]]
} else {
  set source(streaming) "SRAMs and cells vectorless, no bench activity given"
}
lassign [instance_loads {}] load_mw(streaming) sram_mw(streaming) cell_mw(streaming)

set heavier [expr {$sram_mw(bist) + $cell_mw(bist) >= $sram_mw(streaming) + $cell_mw(streaming) ? "bist" : "streaming"}]
foreach load {streaming bist} {
  puts [format "load %s: SRAMs %.1f mW, cells %.1f mW, total %.1f mW, times %.2f: %.1f mW (%s)" $load \
    $sram_mw($load) $cell_mw($load) [expr {$sram_mw($load) + $cell_mw($load)}] $scale \
    [expr {$scale * ($sram_mw($load) + $cell_mw($load))}] $source($load)]
}
puts "heavier load: $heavier"

# Drop per rail and load
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set failed {}
foreach {net_name level} [list VDD $supply VSS 0.0] {
  set rail_pct 0.0
  set rail_load ""
  foreach load {streaming bist} {
    # The solver adds each cell's own Liberty power at the present activity, which is the streaming load's, to
    # the power set here. So that share is taken off, or every cell would count twice.
    dict for {name mw} $load_mw($load) {
      set extra_mw [expr {$scale * $mw - [dict get $load_mw(streaming) $name]}]
      psm::set_inst_power [$block findInst $name] $scene [expr {1e-3 * $extra_mw}]
    }
    set voltages $folder/$net_name.$load.voltage.csv
    file delete $voltages
    analyze_power_grid -net $net_name -voltage_file $voltages

    # The current sinks that the solver used must add up to the load printed above. Its own total power is no proof,
    # since there a power set here replaces the cell's Liberty power, while in the currents the two add.
    set deck $folder/$net_name.$load.sp
    write_pg_spice -net $net_name $deck
    set stream [open $deck]
    set sink_amps 0.0
    while {[gets $stream line] >= 0} {
      if {[regexp {^I\d+ \S+ 0 DC (\S+)$} $line -> amps]} {
        set sink_amps [expr {$sink_amps + $amps}]
      }
    }
    close $stream
    file delete $deck
    set sink_mw [expr {1e3 * $supply * $sink_amps}]
    set load_total_mw [expr {$scale * ($sram_mw($load) + $cell_mw($load))}]
    if {abs($sink_mw - $load_total_mw) > 0.01 * $load_total_mw} {
      error [format "solver current sinks of %.1f mW on %s against %.1f mW, %.2f times the %s load" $sink_mw \
        $net_name $load_total_mw $scale $load]
    }

    set stream [open $voltages]
    set columns [split [gets $stream] ,]
    set instance_column [lsearch $columns Instance]
    set x_column [lsearch $columns "X location"]
    set y_column [lsearch $columns "Y location"]
    set voltage_column [lsearch $columns Voltage]
    if {min($instance_column, $x_column, $y_column, $voltage_column) < 0} {
      error "$voltages: unknown columns $columns"
    }
    set drop 0.0
    set where ""
    set rows 0
    while {[gets $stream line] >= 0} {
      set fields [split $line ,]
      set voltage [lindex $fields $voltage_column]
      if {![string is double -strict $voltage]} {
        error "$voltages: cannot read $line"
      }
      incr rows
      set value [expr {abs($voltage - $level)}]
      if {$value > $drop} {
        set drop $value
        set where [format "%s (%.1f, %.1f)" [lindex $fields $instance_column] [lindex $fields $x_column] \
          [lindex $fields $y_column]]
      }
    }
    close $stream
    if {$rows == 0} {
      error "$voltages holds no voltage"
    }

    set pct [expr {100 * $drop / $supply}]
    set verdict [expr {$pct > $limit_pct ? "FAIL" : "PASS"}]
    puts [format "%s ir_%s %s: %.2f mV (%.2f%%) at %.2f times against %.1f%%, worst at %s" $verdict $load \
      $net_name [expr {1e3 * $drop}] $pct $scale $limit_pct $where]
    if {$pct >= $rail_pct} {
      set rail_pct $pct
      set rail_load $load
    }
  }
  if {$rail_pct > $limit_pct} {
    lappend failed $net_name
  }
  puts [format "%s ir %s: %.2f%% at %.2f times the %s load, limit %.1f%%" \
    [expr {$rail_pct > $limit_pct ? "FAIL" : "PASS"}] $net_name $rail_pct $scale $rail_load $limit_pct]
}

if {[llength $failed] > 0} {
  puts "FAIL ir: [join $failed { and }] over $limit_pct%"
  exit 1
}
puts "PASS ir: both rails within $limit_pct% at $scale times both loads"
