# Placed-design checks for one mode: constraints, macros and supplies (constraints alone when CI_CONSTRAINTS_ONLY is 1)

set mode $::env(CI_MODE)
set odb $::env(CI_ODB)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb
read_sdc $::env(PROJECT_DIR)/constraints/tpf_$mode.sdc
puts "ci_flow_check: mode $mode, core_clk period [get_property [get_clocks core_clk] period] ps"

set failures 0
proc fail {message} {
  global failures
  puts "ci_flow_check: FAIL $message"
  incr failures
}

# Constraints
# Every mode's names are read above. Only the flow's own mode is held to check_setup here, because OpenSTA stops the
# clock at a clock gate whose test enable is held high, and sign-off judges the test modes itself.
if {$mode ne "func"} {
  puts "ci_flow_check: DONE $failures"
  exit [expr {$failures != 0}]
}

puts "ci_flow_check: check_setup in mode $mode"
check_setup -verbose

# A synthesized database is held to its constraints alone.
if {[info exists ::env(CI_CONSTRAINTS_ONLY)] && $::env(CI_CONSTRAINTS_ONLY)} {
  puts "ci_flow_check: DONE $failures"
  exit [expr {$failures != 0}]
}

# Macros
set expected_macros 12
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "ci_flow_check: [llength $macros] macros"
if {[llength $macros] != $expected_macros} {
  fail "[llength $macros] macros placed, $expected_macros expected"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 20} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 20} {
  fail "[expr {$unconnected - 20}] more supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -dont_require_terminals} message]} {
    fail "power grid of $net: $message"
  }
}

puts "ci_flow_check: DONE $failures"
exit [expr {$failures != 0}]
