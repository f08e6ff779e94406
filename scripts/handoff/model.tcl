# Liberty model of tpf for one mode at one corner, run by the flow's run target (scripts/handoff.mk)

foreach name {HANDOFF_DB HANDOFF_SPEF HANDOFF_SDC HANDOFF_CORNER HANDOFF_OUT HANDOFF_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "model: $name is not set"
  }
}
foreach file [list $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
  if {![file readable $file]} {
    error "model: cannot read $file"
  }
}

# One corner per session
# With both corners loaded, the fast model took the slow corner's clock-to-output (849 ps for rsp_valid against
# 455 ps alone), which would hide hold failures at the top.
switch $::env(HANDOFF_CORNER) {
  ss { set libraries $::env(SLOW_LIB_FILES) }
  ff { set libraries $::env(FAST_LIB_FILES) }
  default { error "model: unknown corner $::env(HANDOFF_CORNER)" }
}
source [file dirname [info script]]/liberty.tcl
handoff_read_liberty $libraries
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Constraints
# write_timing_model counts the driving cell of the clock port into every arc, so the mode's constraints are read
# without their set_driving_cell lines.
set stream [open $::env(HANDOFF_SDC)]
set lines [split [read $stream] \n]
close $stream
set name [file rootname [file tail $::env(HANDOFF_OUT)]]
set undriven $::env(HANDOFF_WORK)/${name}_undriven.sdc
set stream [open $undriven w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $stream
read_sdc $undriven

write_timing_model -library_name $name -cell_name tpf $::env(HANDOFF_OUT)
puts "model: $name written"
