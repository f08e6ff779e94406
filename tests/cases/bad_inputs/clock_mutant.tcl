# Broken copy of a database with its clock tree: MUTANT_DB=DB MUTATION=NAME MUTANT_OUT=ODB openroad -no_init -exit tests/cases/bad_inputs/clock_mutant.tcl

foreach name {MUTANT_DB MUTATION MUTANT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_mutant: $name is not set"
  }
}
read_db $::env(MUTANT_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Leaf buffer with the most register clock pins
set leaf NULL
set most 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "NULL"} continue
  set sinks 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks > $most} {
    set most $sinks
    set leaf $inst
  }
}
if {$leaf eq "NULL"} {
  error "clock_mutant: no clock buffer drives a scan flop"
}

switch $::env(MUTATION) {
  cut {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
      }
    }
  }
  weak {
    # The smallest buffer of the kit, in the leaf's place, with the same A and Y pins
    if {![$leaf swapMaster [$db findMaster HB1xp67_ASAP7_75t_R]]} {
      error "clock_mutant: cannot resize [$leaf getName]"
    }
  }
  default {
    error "clock_mutant: unknown mutation $::env(MUTATION)"
  }
}

write_db $::env(MUTANT_OUT)
puts "clock_mutant: $::env(MUTATION) on [$leaf getName] ($most scan flops) written to $::env(MUTANT_OUT)"
