# Netlists, abstract and parasitics of the final layout, run by the flow's run target (scripts/handoff.mk)

foreach name {HANDOFF_DB HANDOFF_OUT HANDOFF_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
}
if {![file readable $::env(HANDOFF_DB)]} {
  error "views: cannot read $::env(HANDOFF_DB)"
}
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)

source $::env(SCRIPTS_DIR)/util.tcl
source [file dirname [info script]]/liberty.tcl
handoff_read_liberty $::env(SLOW_LIB_FILES)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# Netlist without supplies
write_verilog -remove_cells [find_physical_only_masters] $out/tpf.v

# Abstract, rewritten by abstract.py
write_abstract_lef -bloat_occupied_layers $work/tpf_raw.lef

# Parasitics
# The platform's rules hold one corner, so this one extraction serves the slow, typical and fast corners, as in
# the flow's final report and in sign-off.
source $::env(SET_RC_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/tpf.spef

# Netlist with supplies
# The database has no supply ports, since the bumps feed M9 from above. Ports are added here, in this session only,
# so that the netlist declares VDD and VSS like the LEF. Taps, decaps and fillers stay in this netlist, because it
# is the one that a layout-versus-schematic run compares with the GDS.
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne $type} {
    error "views: no $type net $name"
  }
  if {[$block findBTerm $name] eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType $type
  }
}
write_verilog -include_pwr_gnd $out/tpf_pg.v
puts "views: written"
