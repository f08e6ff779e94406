# A written SDC read on the hand-off netlist in a fresh session, and the mode's Liberty models read back.
# check.py fails on any warning or error printed after the first "read_back: reading" line.

foreach name {HANDOFF_NETLIST HANDOFF_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "read_back: $name is not set"
  }
}

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
source [file dirname [info script]]/liberty.tcl
handoff_read_liberty $::env(SLOW_LIB_FILES)
read_verilog $::env(HANDOFF_NETLIST)
link_design tpf

puts "read_back: reading $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
set propagated [lmap clock [all_clocks] {get_property $clock is_propagated}]
puts "read_back: clocks [llength [all_clocks]], propagated [llength [lsearch -all $propagated 1]]"

foreach model [expr {[info exists ::env(HANDOFF_MODELS)] ? $::env(HANDOFF_MODELS) : {}}] {
  puts "read_back: reading $model"
  read_liberty $model
  set library [file rootname [file tail $model]]
  set cell [get_lib_cells $library/tpf]
  puts "read_back: $library has [llength [get_lib_pins -of_objects $cell]] pins"
}
puts "read_back: done"
