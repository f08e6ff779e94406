# One mode's constraints as the final layout resolves them, run by the flow's run target (scripts/handoff.mk)

foreach name {HANDOFF_DB HANDOFF_SPEF HANDOFF_MODE HANDOFF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "constraints: $name is not set"
  }
}
set mode $::env(HANDOFF_MODE)
set source_sdc $::env(TPF_CONSTRAINTS)/tpf_$mode.sdc
foreach file [list $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $source_sdc] {
  if {![file readable $file]} {
    error "constraints: cannot read $file"
  }
}

# Corners
# The port budgets count from the register nearest the mean clock arrival, and with the three sign-off corners
# loaded that register is the one nearest the mean at every corner.
source [file dirname [info script]]/liberty.tcl
define_corners ss tt ff
handoff_read_liberty $::env(SLOW_LIB_FILES) ss
handoff_read_liberty [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] tt
handoff_read_liberty $::env(FAST_LIB_FILES) ff
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Constraints after the tree
set ::clock_tree_built 1
source $source_sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)
puts "constraints: $mode written"
