# Loads a placed or routed database for setup timing at the slow corner, for scripts/timing_classes.tcl and
# scripts/vt_whatif.tcl
#
# timing_load LABEL DB SDC SPEF LEF: the flow's slow Liberty (SLOW_LIB_FILES), the database, an extra cell LEF when
# LEF is not empty, and the constraints. With SPEF, the routed wires' parasitics are read and the clocks propagate
# through the built tree; without it, wires are estimated from placement and the clocks are ideal, as at the
# placement stage. The constraints are read from SDC, so that TPF_CORE_PERIOD in the environment sets the period.
proc timing_load {label db sdc spef lef} {
  foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
  }
  read_db $db
  if {$lef ne ""} {
    read_lef -library $lef
  }
  if {$spef ne ""} {
    set ::clock_tree_built 1
    read_sdc $sdc
    read_spef $spef
    puts "$label: routed parasitics from $spef, propagated clocks"
  } else {
    read_sdc $sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "$label: placement estimates, ideal clocks"
  }
  puts "$label: core_clk period [get_property [get_clocks core_clk] period] ps"
  # A standard cell without Liberty would drop every path through it, so the load stops on one.
  set missing {}
  foreach inst [get_cells *] {
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {[get_lib_cells -quiet -of_objects $inst] eq ""} {
      lappend missing [$master getName]
    }
  }
  if {[llength $missing] > 0} {
    error "$label: [llength $missing] cells have no Liberty, such as [lsort -unique [lrange $missing 0 99]]"
  }
}
