# Broken copy of a stitched database: MUTANT_DB=DB MUTANT_CHAINS=TSV MUTATION=NAME MUTANT_OUT=ODB openroad -no_init -exit tests/cases/bad_inputs/scan_mutant.tcl

foreach name {MUTANT_DB MUTANT_CHAINS MUTATION MUTANT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "scan_mutant: $name is not set"
  }
}
read_db $::env(MUTANT_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Chain order of the good database
set stream [open $::env(MUTANT_CHAINS)]
gets $stream
set lockups {}
while {[gets $stream line] >= 0} {
  lassign [split $line \t] chain position kind instance cell clock
  if {$kind eq "flop"} {
    lappend flops($chain) $instance
    lappend clocks($chain) $clock
  } elseif {$kind eq "lockup"} {
    lappend lockups $instance
    set crossing($chain) 1
  }
}
close $stream

# Chains on core_clk alone, with no lockup latch
set plain {}
foreach chain [lsort -integer [array names flops]] {
  if {![info exists crossing($chain)] && [lsort -unique $clocks($chain)] eq "core_clk"} {
    lappend plain $chain
  }
}
if {[llength $plain] < 3 || [llength $lockups] == 0} {
  error "scan_mutant: need three core_clk chains and a lockup latch, found chains $plain and latches $lockups"
}
lassign $plain first second third
puts "scan_mutant: core_clk chains $first, $second and $third, lockup latch [lindex $lockups 0]"

proc element {chain index} {
  global block flops
  set name [lindex $flops($chain) $index]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan_mutant: flop $index of chain $chain ($name) is not in the database"
  }
  return $inst
}

proc move_si {inst net} {
  set iterm [$inst findITerm SI]
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
}

proc first_lockup {} {
  global block lockups
  return [$block findInst [lindex $lockups 0]]
}

switch $::env(MUTATION) {
  cut {
    move_si [element $first 400] NULL
  }
  skip {
    set bypassed [element $first 400]
    set net [[$bypassed findITerm SI] getNet]
    move_si $bypassed NULL
    move_si [element $first 401] $net
  }
  unbalance {
    # Swapping the tails behind flops 400 + offset and 400 leaves each chain about offset + 0.5 flops from the
    # mean, just past the 2% tolerance.
    set total 0
    foreach chain [array names flops] {
      incr total [llength $flops($chain)]
    }
    set offset [expr {int(ceil(0.02 * $total / [array size flops])) + 1}]
    set one [element $first [expr {400 + $offset}]]
    set other [element $second 400]
    set one_net [[$one findITerm SI] getNet]
    set other_net [[$other findITerm SI] getNet]
    move_si $one $other_net
    move_si $other $one_net
    puts "scan_mutant: chains $first and $second swapped behind flops [expr {400 + $offset}] and 400"
  }
  lockup_removed {
    set lockup [first_lockup]
    set input [[$lockup findITerm D] getNet]
    set output [[$lockup findITerm Q] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $lockup} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $lockup
    odb::dbNet_destroy $output
  }
  lockup_extra {
    set launch [element $third 299]
    set capture [element $third 300]
    set lockup [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] scan_lockup_${third}_300]
    set net [odb::dbNet_create $block scan_lockup_${third}_300_q]
    [$lockup findITerm D] connect [[$capture findITerm SI] getNet]
    [$lockup findITerm CLK] connect [[$launch findITerm CLK] getNet]
    [$lockup findITerm Q] connect $net
    move_si $capture $net
    $lockup setLocation {*}[$launch getLocation]
    $lockup setPlacementStatus PLACED
  }
  lockup_size {
    set lockup [first_lockup]
    if {![$lockup swapMaster [$db findMaster DLLx2_ASAP7_75t_R]]} {
      error "scan_mutant: cannot resize [$lockup getName]"
    }
  }
  first_stage -
  first_stage_end {
    # The DFFHQN has no SI, so a scan flop of the same name takes its place and its connections.
    set name {u_csr.u_request_sync.first_stage$_DFF_P_}
    set old [$block findInst $name]
    if {$old eq "NULL"} {
      error "scan_mutant: no instance $name"
    }
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$old findITerm $pin] getNet]
    }
    set location [$old getLocation]
    odb::dbInst_destroy $old
    set stage [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] $name]
    dict for {pin net} $nets {
      [$stage findITerm $pin] connect $net
    }
    [$stage findITerm SE] connect [[$block findBTerm scan_enable] getNet]
    if {$::env(MUTATION) eq "first_stage"} {
      set capture [element $third 100]
      [$stage findITerm SI] connect [[$capture findITerm SI] getNet]
      move_si $capture [dict get $nets QN]
    } else {
      set gate [[$block findInst scan_out_gate_$third] findITerm A]
      [$stage findITerm SI] connect [$gate getNet]
      $gate disconnect
      $gate connect [dict get $nets QN]
    }
    $stage setLocation {*}$location
    $stage setPlacementStatus PLACED
  }
  lockup_clock {
    set lockup [first_lockup]
    set capture NULL
    set net [[$lockup findITerm Q] getNet]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set capture [$iterm getInst]
      }
    }
    if {$capture eq "NULL"} {
      error "scan_mutant: no flop behind [$lockup getName]"
    }
    set clock [$lockup findITerm CLK]
    $clock disconnect
    $clock connect [[$capture findITerm CLK] getNet]
  }
  default {
    error "scan_mutant: unknown mutation $::env(MUTATION)"
  }
}

write_db $::env(MUTANT_OUT)
puts "scan_mutant: $::env(MUTATION) written to $::env(MUTANT_OUT)"
