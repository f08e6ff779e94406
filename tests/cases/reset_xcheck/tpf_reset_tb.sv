`timescale 1ns/100fs

// Four-state reset check of tpf from power-up, one case per run (+case=NAME)
module tpf_reset_tb;

  localparam real CORE_RESET_NS = 57.84;
  localparam real RING_RESET_NS = 32.0;
  localparam real TAP_RESET_NS = 20.0;
  localparam real DRIVE_DELAY_NS = 0.3;
  localparam int WALK_DELAY = 12;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        req_valid = 1'b0;
  logic        req_ready;
  logic [79:0] req_data = '0;
  logic        rsp_valid;
  logic        rsp_ready = 1'b1;
  logic [71:0] rsp_data;
  logic        walk_req_valid;
  logic [79:0] walk_req_data;
  logic        walk_req_credit = 1'b0;
  logic        walk_rsp_valid = 1'b0;
  logic [71:0] walk_rsp_data = '0;
  logic        inv_valid = 1'b0;
  logic        inv_ready;
  logic [95:0] inv_data = '0;
  logic        inv_ack_valid;
  logic [7:0]  inv_ack_data;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic [7:0]  ring_in = 8'h00;
  logic [7:0]  ring_out;
  logic        tap_tck = 1'b0;
  logic        tap_trst_n = 1'b1;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_tdo;
  logic        scan_enable = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  tpf u_dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_data        (req_data),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_data        (rsp_data),
    .walk_req_valid  (walk_req_valid),
    .walk_req_data   (walk_req_data),
    .walk_req_credit (walk_req_credit),
    .walk_rsp_valid  (walk_rsp_valid),
    .walk_rsp_data   (walk_rsp_data),
    .inv_valid       (inv_valid),
    .inv_ready       (inv_ready),
    .inv_data        (inv_data),
    .inv_ack_valid   (inv_ack_valid),
    .inv_ack_data    (inv_ack_data),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .tap_tck         (tap_tck),
    .tap_trst_n      (tap_trst_n),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .scan_enable     (scan_enable),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Clocks
  // Every edge lies on a whole picosecond and the monitors sample half a picosecond later, so a sample never
  // shares a time step with an edge.
  bit tck_running = 1'b1;

  initial begin
    #0.137;
    forever begin
      core_clk = 1'b1;
      #0.602;
      core_clk = 1'b0;
      #0.603;
    end
  end

  initial begin
    #1.911;
    forever begin
      ring_clk = 1'b1;
      #4.0;
      ring_clk = 1'b0;
      #4.0;
    end
  end

  initial begin
    #6.353;
    forever begin
      if (tck_running) begin
        tap_tck = 1'b1;
      end
      #10.0;
      tap_tck = 1'b0;
      #10.0;
    end
  end

  longint core_edges;
  longint ring_edges;
  longint tck_edges;
  longint core_cycle;

  always @(core_clk) begin
    core_edges++;
  end

  always @(ring_clk) begin
    ring_edges++;
  end

  always @(tap_tck) begin
    tck_edges++;
  end

  always @(posedge core_clk) begin
    core_cycle++;
  end

  // Results
  string case_name;
  int checks_failed;

  task automatic report(input string name, input bit ok, input string detail);
    if (ok) begin
      $display("CHECK PASS %s", name);
    end else begin
      $display("CHECK FAIL %s: %s", name, detail);
      checks_failed++;
    end
  endtask

  // Output monitors
  // A domain's monitor is armed when its reset port first falls. From then on its control outputs must never be
  // unknown, and they must be low (ring_out idle) while the port is low.
  bit core_armed;
  bit core_released;
  bit ring_armed;
  bit tap_armed;
  bit ready_expected;

  int core_unknown;
  realtime core_unknown_time;
  string core_unknown_names;
  int core_not_low;
  realtime core_not_low_time;
  int ring_unknown;
  realtime ring_unknown_time;
  int ring_not_idle;
  realtime ring_not_idle_time;
  int tap_unknown;
  realtime tap_unknown_time;
  int data_unqualified;
  realtime data_unqualified_time;
  string data_unqualified_names;
  int rsp_data_dont_care;
  int walk_data_dont_care;
  int ack_data_dont_care;
  int ready_dropped;
  realtime ready_dropped_time;

  function automatic string unknown_core_outputs();
    string names;
    names = "";
    if (req_ready === 1'bx || req_ready === 1'bz) begin
      names = {names, " req_ready"};
    end
    if (rsp_valid === 1'bx || rsp_valid === 1'bz) begin
      names = {names, " rsp_valid"};
    end
    if (walk_req_valid === 1'bx || walk_req_valid === 1'bz) begin
      names = {names, " walk_req_valid"};
    end
    if (inv_ready === 1'bx || inv_ready === 1'bz) begin
      names = {names, " inv_ready"};
    end
    if (inv_ack_valid === 1'bx || inv_ack_valid === 1'bz) begin
      names = {names, " inv_ack_valid"};
    end
    return names;
  endfunction

  always @(core_armed, core_rst_n, req_ready, rsp_valid, walk_req_valid, inv_ready, inv_ack_valid) begin
    #0.0005;
    if (core_armed) begin
      if (unknown_core_outputs() != "") begin
        if (core_unknown == 0) begin
          core_unknown_time = $realtime;
          core_unknown_names = unknown_core_outputs();
        end
        core_unknown++;
      end
      if (core_rst_n === 1'b0 && {req_ready, rsp_valid, walk_req_valid, inv_ready, inv_ack_valid} !== 5'b0) begin
        if (core_not_low == 0) begin
          core_not_low_time = $realtime;
        end
        core_not_low++;
      end
    end
  end

  always @(ring_armed, ring_rst_n, ring_out) begin
    #0.0005;
    if (ring_armed) begin
      if (^ring_out === 1'bx) begin
        if (ring_unknown == 0) begin
          ring_unknown_time = $realtime;
        end
        ring_unknown++;
      end
      if (ring_rst_n === 1'b0 && ring_out !== 8'h00) begin
        if (ring_not_idle == 0) begin
          ring_not_idle_time = $realtime;
        end
        ring_not_idle++;
      end
    end
  end

  always @(tap_armed, tap_trst_n, tap_tdo) begin
    #0.0005;
    if (tap_armed && (tap_tdo === 1'bx || tap_tdo === 1'bz)) begin
      if (tap_unknown == 0) begin
        tap_unknown_time = $realtime;
      end
      tap_unknown++;
    end
  end

  // Data is a don't-care while its valid is low, and must be known whenever its valid is high
  function automatic string unqualified_data();
    string names;
    names = "";
    if (rsp_valid === 1'b1 && ^rsp_data === 1'bx) begin
      names = {names, " rsp_data"};
    end
    if (walk_req_valid === 1'b1 && ^walk_req_data === 1'bx) begin
      names = {names, " walk_req_data"};
    end
    if (inv_ack_valid === 1'b1 && ^inv_ack_data === 1'bx) begin
      names = {names, " inv_ack_data"};
    end
    return names;
  endfunction

  always @(core_armed, rsp_valid, rsp_data, walk_req_valid, walk_req_data, inv_ack_valid, inv_ack_data) begin
    #0.0005;
    if (core_armed) begin
      if (unqualified_data() != "") begin
        if (data_unqualified == 0) begin
          data_unqualified_time = $realtime;
          data_unqualified_names = unqualified_data();
        end
        data_unqualified++;
      end
      if (rsp_valid === 1'b0 && ^rsp_data === 1'bx) begin
        rsp_data_dont_care++;
      end
      if (walk_req_valid === 1'b0 && ^walk_req_data === 1'bx) begin
        walk_data_dont_care++;
      end
      if (inv_ack_valid === 1'b0 && ^inv_ack_data === 1'bx) begin
        ack_data_dont_care++;
      end
    end
  end

  // Seen by the power-up flop model of the netlist runs
  always @(core_rst_n) begin
    core_released = core_armed && core_rst_n === 1'b1;
  end

  // Readies held high while nothing should disturb them
  always @(ready_expected, req_ready, inv_ready) begin
    #0.0005;
    if (ready_expected && (req_ready !== 1'b1 || inv_ready !== 1'b1)) begin
      if (ready_dropped == 0) begin
        ready_dropped_time = $realtime;
      end
      ready_dropped++;
    end
  end

  // Reset steps
  // Checked one picosecond after the port falls, with no clock edge in between
  task automatic check_at_once(input string label, input bit core, input bit ring, input bit tap);
    longint core_before;
    longint ring_before;
    longint tck_before;
    string detail;

    core_before = core_edges;
    ring_before = ring_edges;
    tck_before = tck_edges;
    #0.001;

    if (core_edges != core_before || ring_edges != ring_before || tck_edges != tck_before) begin
      report({label, ": reset asserted between clock edges"}, 1'b0, "a clock edge fell inside the check window");
      return;
    end

    if (core) begin
      detail = $sformatf("req_ready=%b rsp_valid=%b walk_req_valid=%b inv_ready=%b inv_ack_valid=%b",
                         req_ready, rsp_valid, walk_req_valid, inv_ready, inv_ack_valid);
      report({label, ": core readies and valids low before any clock edge"},
             {req_ready, rsp_valid, walk_req_valid, inv_ready, inv_ack_valid} === 5'b0, detail);
    end
    if (ring) begin
      report({label, ": ring_out idle before any clock edge"}, ring_out === 8'h00,
             $sformatf("ring_out=%h", ring_out));
    end
    if (tap) begin
      report({label, ": tap_tdo known before any clock edge"}, tap_tdo === 1'b0 || tap_tdo === 1'b1,
             $sformatf("tap_tdo=%b", tap_tdo));
    end
  endtask

  // The reset ends on the second or third core_clk edge after the release, and the readies follow within two more
  task automatic expect_ports_ready(input string label);
    repeat (5) @(posedge core_clk);
    #0.1;
    report({label, ": req_ready and inv_ready high by the fifth core_clk edge after release"},
           req_ready === 1'b1 && inv_ready === 1'b1,
           $sformatf("req_ready=%b inv_ready=%b at %.3f ns", req_ready, inv_ready, $realtime));
  endtask

  task automatic reset_all(input string label);
    @(posedge core_clk);
    #DRIVE_DELAY_NS;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    core_armed = 1'b1;
    ring_armed = 1'b1;
    tap_armed = 1'b1;

    fork
      check_at_once(label, 1'b1, 1'b1, 1'b1);
      begin
        #TAP_RESET_NS;
        tap_trst_n = 1'b1;
      end
      begin
        #RING_RESET_NS;
        ring_rst_n = 1'b1;
      end
      begin
        #CORE_RESET_NS;
        core_rst_n = 1'b1;
      end
    join

    expect_ports_ready(label);
  endtask

  task automatic reset_core_alone();
    @(posedge core_clk);
    #DRIVE_DELAY_NS;
    core_rst_n = 1'b0;
    fork
      check_at_once("core reset alone", 1'b1, 1'b0, 1'b0);
      begin
        #CORE_RESET_NS;
        core_rst_n = 1'b1;
      end
    join
    expect_ports_ready("core reset alone");
  endtask

  // Asserted in the middle of the ring clock's high phase
  task automatic reset_ring_alone();
    @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b0;
    fork
      check_at_once("ring reset alone", 1'b0, 1'b1, 1'b0);
      begin
        #RING_RESET_NS;
        ring_rst_n = 1'b1;
      end
    join
  endtask

  task automatic reset_tap_alone();
    @(posedge tap_tck);
    #5.0;
    tap_trst_n = 1'b0;
    fork
      check_at_once("TAP reset alone", 1'b0, 1'b0, 1'b1);
      begin
        #TAP_RESET_NS;
        tap_trst_n = 1'b1;
      end
    join
  endtask

  // Walker model
  // Answers every walk WALK_DELAY cycles after it was sent, ok status, and returns the credit with the answer.
  bit walker_on;
  logic [5:0] walk_index [64];
  logic [41:0] walk_page [64];
  longint walk_due [64];
  int walk_head;
  int walk_tail;
  int walks_sent;
  int responses;
  int acknowledges;
  bit ring_answered;

  always @(posedge core_clk) begin
    if (walker_on && walk_req_valid === 1'b1) begin
      walk_index[walk_tail % 64] = walk_req_data[5:0];
      walk_page[walk_tail % 64] = walk_req_data[48:7];
      walk_due[walk_tail % 64] = core_cycle + WALK_DELAY;
      walk_tail++;
      walks_sent++;
    end
    if (rsp_valid === 1'b1 && rsp_ready === 1'b1) begin
      responses++;
    end
    if (inv_ack_valid === 1'b1) begin
      acknowledges++;
    end

    #DRIVE_DELAY_NS;
    walk_rsp_valid = 1'b0;
    walk_req_credit = 1'b0;
    if (walker_on && walk_head != walk_tail && walk_due[walk_head % 64] <= core_cycle) begin
      walk_rsp_valid = 1'b1;
      walk_req_credit = 1'b1;
      walk_rsp_data = '0;
      walk_rsp_data[5:0] = walk_index[walk_head % 64];
      walk_rsp_data[39:8] = {2'b11, 8'h11, walk_page[walk_head % 64][21:0] + 22'h100};
      walk_head++;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_out[7] === 1'b1 && ring_out[5] === 1'b1) begin
      ring_answered = 1'b1;
    end
  end

  // Traffic
  task automatic send_request(input logic [41:0] page, input logic [11:0] tag);
    req_data = {2'b01, 8'd3, 16'h0042, tag, page};
    req_valid = 1'b1;
    do begin
      @(posedge core_clk);
    end while (req_ready !== 1'b1);
    #DRIVE_DELAY_NS;
    req_valid = 1'b0;
  endtask

  task automatic send_invalidation();
    inv_data = '0;
    inv_data[7:0] = 8'h5A;
    inv_data[55:50] = 6'd42;
    inv_valid = 1'b1;
    do begin
      @(posedge core_clk);
    end while (inv_ready !== 1'b1);
    #DRIVE_DELAY_NS;
    inv_valid = 1'b0;
  endtask

  // Register read of ID from this node: header, address, four data bytes, status
  task automatic read_ring_id();
    logic [7:0] packet [7];
    packet = '{8'h80, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    foreach (packet[i]) begin
      @(posedge ring_clk);
      #1.0;
      ring_in = packet[i];
    end
    @(posedge ring_clk);
    #1.0;
    ring_in = 8'h00;
  endtask

  task automatic run_first_traffic();
    int sent;

    walker_on = 1'b1;
    @(posedge core_clk);
    #DRIVE_DELAY_NS;

    fork
      read_ring_id();
      begin
        for (int i = 0; i < 16; i++) begin
          send_request(42'h1000 + 42'(4 * i), 12'(i));
          sent++;
        end
      end
    join

    repeat (60) @(posedge core_clk);
    #DRIVE_DELAY_NS;
    for (int i = 0; i < 4; i++) begin
      send_request(42'h1000 + 42'(4 * i), 12'(16 + i));
      sent++;
    end

    for (int i = 0; i < 200 && responses < sent; i++) begin
      @(posedge core_clk);
    end
    report($sformatf("first traffic: every request answered (%0d walks sent)", walks_sent), responses == sent,
           $sformatf("%0d of %0d responses", responses, sent));

    #DRIVE_DELAY_NS;
    send_invalidation();
    for (int i = 0; i < 3000 && acknowledges == 0; i++) begin
      @(posedge core_clk);
    end
    report("first traffic: invalidation acknowledged", acknowledges == 1,
           $sformatf("%0d acknowledges", acknowledges));

    report("first traffic: ring read answered", ring_answered, "no response header on ring_out");
  endtask

  // Closing checks
  task automatic finish_case();
    report("core control outputs known once core_rst_n has fallen", core_unknown == 0,
           $sformatf("unknown at %.3f ns (%0d samples):%s", core_unknown_time, core_unknown,
                     core_unknown_names));
    report("core readies and valids low while core_rst_n is low", core_not_low == 0,
           $sformatf("not low at %.3f ns (%0d samples)", core_not_low_time, core_not_low));
    report("ring_out known once ring_rst_n has fallen", ring_unknown == 0,
           $sformatf("unknown at %.3f ns (%0d samples)", ring_unknown_time, ring_unknown));
    report("ring_out idle while ring_rst_n is low", ring_not_idle == 0,
           $sformatf("not idle at %.3f ns (%0d samples)", ring_not_idle_time, ring_not_idle));
    report("tap_tdo known once tap_trst_n has fallen", tap_unknown == 0,
           $sformatf("unknown at %.3f ns (%0d samples)", tap_unknown_time, tap_unknown));
    report("data outputs unknown only while their valid is low", data_unqualified == 0,
           $sformatf("unknown with its valid high at %.3f ns (%0d samples):%s", data_unqualified_time,
                     data_unqualified, data_unqualified_names));
    report("readies stayed high while the core was out of reset and idle", ready_dropped == 0,
           $sformatf("low or unknown at %.3f ns (%0d samples)", ready_dropped_time, ready_dropped));
    $display("NOTE unknown data held as don't-care by a low valid: rsp_data %0d, walk_req_data %0d, inv_ack_data %0d",
             rsp_data_dont_care, walk_data_dont_care, ack_data_dont_care);
    $display("CASE DONE %s %0d failed", case_name, checks_failed);
    $finish;
  endtask

  // Watchdog
  initial begin
    #20000;
    report("case finished in time", 1'b0, $sformatf("stopped at %.3f ns", $realtime));
    $display("CASE DONE %s %0d failed", case_name, checks_failed);
    $finish;
  end

  // Cases
  // Every case starts from power-up with the reset ports high, so the whole block is unknown until a reset falls.
  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "together";
    end
    $display("CASE START %s", case_name);

    if (case_name == "together") begin
      #10.0;
      reset_all("all resets together");
      ready_expected = 1'b1;
      #200.0;
    end else if (case_name == "tck_stopped") begin
      tck_running = 1'b0;
      #10.0;
      reset_all("TCK stopped");
      ready_expected = 1'b1;
      #200.0;
      report("TCK stopped: no TCK edge in the whole run", tck_edges == 0, $sformatf("%0d edges", tck_edges));
    end else if (case_name == "core_alone") begin
      #10.0;
      reset_all("initial reset");
      ready_expected = 1'b1;
      #100.0;
      ready_expected = 1'b0;
      reset_core_alone();
      ready_expected = 1'b1;
      #100.0;
    end else if (case_name == "ring_alone") begin
      #10.0;
      reset_all("initial reset");
      ready_expected = 1'b1;
      #100.0;
      reset_ring_alone();
      #100.0;
    end else if (case_name == "tap_alone") begin
      #10.0;
      reset_all("initial reset");
      ready_expected = 1'b1;
      #100.0;
      reset_tap_alone();
      #100.0;
    end else if (case_name == "first_traffic") begin
      #10.0;
      reset_all("initial reset");
      run_first_traffic();
      #100.0;
    end else begin
      report("known case name", 1'b0, case_name);
    end

    finish_case();
  end

endmodule
