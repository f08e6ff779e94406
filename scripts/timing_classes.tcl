# Failing setup endpoints of a database at the slow corner, for scripts/timing_classes.py to group by unit
#
# Run through the flow's run target (the timing-classes target in scripts/product.mk), which supplies the Liberty
# lists. CLASSES_DB is a placed or routed database. With CLASSES_SPEF set, the routed wires' parasitics are read and
# the clocks are propagated through the built tree; without it, wires are estimated from placement and the clocks
# are ideal, as at the placement stage. The constraints are read again from CLASSES_SDC, so that TPF_CORE_PERIOD in
# the environment sets the core clock's period. One path is written for each endpoint whose slack is below
# CLASSES_SLACK_MAX (ps, default 0), with input pins, so that each net's delay stands on the line of the pin that it
# drives.
foreach name {CLASSES_DB CLASSES_SDC CLASSES_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "timing_classes: $name is not set"
  }
}
foreach name {CLASSES_DB CLASSES_SDC} {
  if {![file readable $::env($name)]} {
    error "timing_classes: $name ($::env($name)) cannot be read"
  }
}
set slack_max 0
if {[info exists ::env(CLASSES_SLACK_MAX)] && $::env(CLASSES_SLACK_MAX) ne ""} {
  set slack_max $::env(CLASSES_SLACK_MAX)
}
source [file join [file dirname [info script]] timing_load.tcl]
set spef [expr {[info exists ::env(CLASSES_SPEF)] ? $::env(CLASSES_SPEF) : ""}]
timing_load timing_classes $::env(CLASSES_DB) $::env(CLASSES_SDC) $spef ""
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max \
  -fields {input_pins fanout} -digits 1 > $::env(CLASSES_REPORT)
puts "timing_classes: paths written to $::env(CLASSES_REPORT)"
