# Threshold-voltage estimate on a routed database: how much setup slack SLVT cells would give at the slow corner
#
# Run through the flow's run target with ASAP7_USE_VT including SLVT (the vt-whatif target in scripts/product.mk).
# The routed wires' parasitics (WHATIF_SPEF) stay as they are (without WHATIF_SPEF, placement estimates and ideal
# clocks), and the constraints are read from WHATIF_SDC with
# the period that TPF_CORE_PERIOD sets. Step 1 swaps every scan flop and lockup latch to its SLVT twin; each later
# round swaps every cell on the paths of the endpoints below WHATIF_TARGET ps. The clock tree's cells are not
# touched. The database is not written: the figures estimate the first lever of the plan's Speed grade section.
foreach name {WHATIF_DB WHATIF_SDC WHATIF_LEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "vt_whatif: $name is not set or cannot be read"
  }
}
set target [expr {[info exists ::env(WHATIF_TARGET)] ? $::env(WHATIF_TARGET) : 0}]
set rounds [expr {[info exists ::env(WHATIF_ROUNDS)] ? $::env(WHATIF_ROUNDS) : 3}]
source [file join [file dirname [info script]] timing_load.tcl]
set spef [expr {[info exists ::env(WHATIF_SPEF)] ? $::env(WHATIF_SPEF) : ""}]
timing_load vt_whatif $::env(WHATIF_DB) $::env(WHATIF_SDC) $spef $::env(WHATIF_LEF)
# A swap drops the parasitics of the swapped cell's nets, so after each round the routed parasitics are read again,
# or the placement estimate is made again.
set estimate [expr {$spef ne "" ? [list read_spef $spef] : "estimate_parasitics -placement"}]
set flops [expr {[info exists ::env(WHATIF_FLOPS)] ? $::env(WHATIF_FLOPS) : 1}]
set block [ord::get_db_block]

source [file join [file dirname [info script]] .. flow vt_swap.tcl]
proc figures {label} {
  vt_swap_report $label 0
}
figures "as built"

# Step 1: scan flops and lockup latches, unless WHATIF_FLOPS is 0
if {$flops} {
  set swapped 0
  foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]} {
      set twin [vt_swap_twin [[$inst getMaster] getName]]
      if {$twin eq ""} continue
      replace_cell [$inst getName] $twin
      incr swapped
    }
  }
  puts "vt_whatif: $swapped flops and latches swapped"
  {*}$estimate
  figures "SLVT flops"
}

# Later rounds: every non-clock cell on the paths below the target, with no cap
vt_swap_paths $target $rounds 1.0 $estimate
