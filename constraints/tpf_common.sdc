# Rawson-TPF constraints common to the four modes (times in ps, loads in fF)

# Mode controls
switch $mode {
  func    { set test_mode_value 0; set scan_enable_value 0 }
  shift   { set test_mode_value 1; set scan_enable_value 1 }
  capture { set test_mode_value 1; set scan_enable_value 0 }
  mbist   { set test_mode_value 0; set scan_enable_value 0 }
  default { error "unknown mode $mode" }
}

# Core clock period
# One value for each product: 1205 ps for release 1.2 at 830 MHz, 1111 ps for the 900 MHz grade. The sign-off
# configuration of a product sets TPF_CORE_PERIOD in its mode tables, and the grade's flow settings export it.
if {[info exists ::TPF_CORE_PERIOD]} {
  set core_period $::TPF_CORE_PERIOD
} elseif {[info exists ::env(TPF_CORE_PERIOD)]} {
  set core_period $::env(TPF_CORE_PERIOD)
} else {
  set core_period 1205
}
if {![string is integer -strict $core_period] || $core_period <= 0} {
  error "TPF_CORE_PERIOD must be a whole number of ps, not '$core_period'"
}

# Clocks
if {$mode eq "shift"} {
  create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
  create_clock -name ring_clk -period 10000 -waveform {0 5000} [get_ports ring_clk]
  create_clock -name tap_tck -period 10000 -waveform {0 5000} [get_ports tap_tck]
} else {
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  create_clock -name ring_clk -period 8000 [get_ports ring_clk]
  create_clock -name tap_tck -period 20000 [get_ports tap_tck]
}
set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The tester sets test_mode for the whole mode.
set_case_analysis $test_mode_value [get_ports test_mode]
# The tester holds scan_enable with test_mode, high in shift only.
set_case_analysis $scan_enable_value [get_ports scan_enable]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM Liberty views are typical only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x34 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x34 */fakeram7_256x32 */fakeregfile_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]
set_load 8.0 [get_ports {walk_req_valid walk_req_data*}]

# Port budgets
if {$mode eq "shift"} {
  set west_budget 3000
  set south_budget 3000
  set notch_budget 3000
  set ring_budget 3000
  set tap_budget 3000
} else {
  set west_budget 480
  set south_budget 660
  set notch_budget 430
  set ring_budget 4000
  set tap_budget 10000
}
set test_budget 3000

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]
set tap_outside [at_mean_arrival tap_tck]

# West edge
set_input_delay {*}$core_outside -max $west_budget [get_ports {req_valid req_data* rsp_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {req_valid req_data* rsp_ready}]
set_output_delay {*}$core_outside -max $west_budget [get_ports {req_ready rsp_valid rsp_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {req_ready rsp_valid rsp_data*}]

# South edge
set_input_delay {*}$core_outside -max $south_budget [get_ports {walk_req_credit walk_rsp_valid walk_rsp_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {walk_req_credit walk_rsp_valid walk_rsp_data*}]
set_output_delay {*}$core_outside -max $south_budget [get_ports {walk_req_valid walk_req_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {walk_req_valid walk_req_data*}]

# Notch edges
set_input_delay {*}$core_outside -max $notch_budget [get_ports {inv_valid inv_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {inv_valid inv_data*}]
set_output_delay {*}$core_outside -max $notch_budget [get_ports {inv_ready inv_ack_valid inv_ack_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {inv_ready inv_ack_valid inv_ack_data*}]

# Register ring
set_input_delay {*}$ring_outside -max $ring_budget [get_ports ring_in*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in*]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out*]

# TAP
set_input_delay {*}$tap_outside -max $tap_budget [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap_outside -max $tap_budget [get_ports tap_tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tap_tdo]

# Scan and test
set_input_delay {*}$core_outside -max $test_budget [get_ports {test_mode scan_enable scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {test_mode scan_enable scan_in*}]
set_output_delay {*}$core_outside -max $test_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
if {$mode ne "shift"} {
  # Scan data is only shifted in shift mode, and the tester holds scan_in low in every other mode.
  set_case_analysis 0 [get_ports scan_in*]
} else {
  # The mixed chain ends on TAP flops, so its scan_out is timed against tap_tck. The chain is found from the
  # netlist because stitching by placement decides which chain takes the ring and TAP flops.
  foreach port [get_ports scan_out*] {
    foreach start [get_fanin -to $port -flat -startpoints_only] {
      if {[string match u_tap.* [get_full_name $start]]} {
        set_output_delay {*}$tap_outside -max $test_budget $port
        set_output_delay {*}$tap_outside -min 0 $port
        break
      }
    }
  }
}

# Resets
# The three reset ports are asynchronous. Each is bounded to one core_clk period, so that a release reaches its synchronizer and the asynchronously reset TAP registers within a cycle, and its hold check is dropped because the release has no phase relation to any clock.
if {$test_mode_value} {
  set_max_delay $core_period -ignore_clock_latency -from [get_ports tap_trst_n]
  # In test mode the core and ring reset synchronizers are bypassed, so these resets reach every register and the
  # ports that they gate. The tester changes them only while every clock is stopped, and waits one shift period
  # before the next edge.
  set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
} else {
  set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n tap_trst_n}]
}
# Asynchronous release, see the bound above.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n tap_trst_n}]

# Clock-domain crossings
if {$mode ne "shift"} {
  # Ring requests, the core reset and the ring data that they qualify cross between unrelated clocks through synchronizers. The bound of one core_clk period keeps the qualified data ahead of its synchronized request.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
  # Unrelated clocks, bounded above.
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
  # Acknowledge, read data and the core reset state cross into the ring domain the same way.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
  # Unrelated clocks, bounded above.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
  # BIST select and start cross from TCK into the core through synchronizers.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks core_clk]
  # Unrelated clocks, bounded above.
  set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks core_clk]
  # BIST done crosses into TCK through a synchronizer, and the pass bits and cycle count cross as data that done qualifies.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tap_tck]
  # Unrelated clocks, bounded above.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tap_tck]
  # The only ring-to-TCK path is the scan chain through its lockup latch, which moves data only in shift mode, where the two clocks are timed together.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks tap_tck]
  # Unrelated clocks, bounded above.
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks tap_tck]
} else {
  # In shift mode only the chains carry data between clocks, from core_clk to ring_clk and from ring_clk to tap_tck
  # through lockup latches. The other paths between clocks end at a synchronizer's first stage or at a scan flop's
  # D input, whose capture is discarded while scan_enable is high. They are bounded by the shift period, and their
  # hold check is dropped.
  foreach {launch capture} {tap_tck core_clk ring_clk core_clk core_clk tap_tck} {
    set endpoints [all_registers -clock $capture -data_pins]
    set_max_delay 10000 -ignore_clock_latency -from [get_clocks $launch] -to $endpoints
    set_false_path -hold -from [get_clocks $launch] -to $endpoints
  }
}
