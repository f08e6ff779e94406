# Threshold-voltage swap by slack
#
# Swaps to its SLVT twin every cell on the paths of the endpoints whose setup slack at the current corner lies below
# a target, in rounds, until no path is below it, no cell is left to swap or the SLVT share reaches a cap. ASAP7's
# three flavours of a cell share one footprint and pin layout, so a swap moves nothing and changes no wire. Clock
# tree cells, clock gates and macros are left as they are; scan flops on such paths are swapped like any other cell.
# The flow's repair bars SLVT cells (flow/product.mk), so this is the only place that adds them, and the cap keeps
# the share within the specification's 25% of cells.
#
# Sourced by the flow's hooks when TPF_VT_SWAP_<STAGE> gives a target in ps, and by scripts/vt_whatif.tcl.

proc vt_swap_twin {master} {
  if {[regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} twin]} { return $twin }
  return ""
}

# SLVT cells and all standard cells, taps, fillers and decaps left out
proc vt_swap_share {} {
  set all 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $master]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr all
    if {[string match *_SL $master]} { incr slvt }
  }
  return [list $slvt $all]
}

# find_timing_paths takes the slack bound in the user's unit (ps)
proc vt_swap_failing {target} {
  llength [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $target]
}

proc vt_swap_report {label target} {
  lassign [vt_swap_share] slvt all
  puts [format "vt_swap: %-24s worst %7.1f ps  tns %9.1f ps  below %.0f ps: %5d  SLVT %5d of %d cells (%.1f%%)" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    $target [vt_swap_failing $target] $slvt $all [expr {100.0 * $slvt / $all}]]
}

# Cells of the clock network: buffers and gates that drive clock pins
proc vt_swap_on_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return [string match ICG* [[$inst getMaster] getName]]
}

# The parasitics of a swapped cell's nets are not estimated again by the swap, and in run 13a their paths read up to
# 16 ps better in the same session than in a fresh one. After each round the stage's own estimate (the command in
# estimate) is made again, before the paths are judged.
proc vt_swap_paths {target rounds cap estimate} {
  {*}$estimate
  vt_swap_report "before" $target
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [vt_swap_share] slvt all
    set room [expr {int(floor($cap * $all)) - $slvt}]
    set swapped 0
    foreach end [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $target] {
      foreach pin [[$end path] pins] {
        if {$swapped >= $room} break
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || $inst eq ""} continue
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set twin [vt_swap_twin [$master getName]]
        if {$twin eq "" || [vt_swap_on_clock $inst]} continue
        if {[get_lib_cells -quiet */$twin] eq ""} continue
        replace_cell [$inst getName] $twin
        incr swapped
      }
    }
    incr total $swapped
    {*}$estimate
    vt_swap_report "round $round: $swapped swapped" $target
    if {$swapped == 0 || $swapped >= $room} break
  }
  return $total
}
