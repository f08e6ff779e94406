// Scan shift through all 16 chains of the tpf netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 8192;

  logic        shift_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Functional ports held idle
  wire        req_ready;
  wire        rsp_valid;
  wire [71:0] rsp_data;
  wire        walk_req_valid;
  wire [79:0] walk_req_data;
  wire        inv_ready;
  wire        inv_ack_valid;
  wire [7:0]  inv_ack_data;
  wire [7:0]  ring_out;
  wire        tap_tdo;

  // All three trees run on the same 10 ns shift clock
  tpf dut (
    .core_clk        (shift_clk),
    .core_rst_n      (1'b1),
    .req_valid       (1'b0),
    .req_ready       (req_ready),
    .req_data        (80'd0),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (1'b0),
    .rsp_data        (rsp_data),
    .walk_req_valid  (walk_req_valid),
    .walk_req_data   (walk_req_data),
    .walk_req_credit (1'b0),
    .walk_rsp_valid  (1'b0),
    .walk_rsp_data   (72'd0),
    .inv_valid       (1'b0),
    .inv_ready       (inv_ready),
    .inv_data        (96'd0),
    .inv_ack_valid   (inv_ack_valid),
    .inv_ack_data    (inv_ack_data),
    .ring_clk        (shift_clk),
    .ring_rst_n      (1'b1),
    .ring_in         (8'd0),
    .ring_out        (ring_out),
    .tap_tck         (shift_clk),
    .tap_trst_n      (1'b1),
    .tap_tms         (1'b1),
    .tap_tdi         (1'b0),
    .tap_tdo         (tap_tdo),
    .scan_enable     (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  logic [15:0] stimulus [MAX_CYCLES];
  int          cycles;
  int          observed;
  string       stimulus_file;
  string       observed_file;

  // One scan_in word per cycle, set while the clock is low, and scan_out read 4 ns after the rising edge
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("FATAL cycles missing or above %0d", MAX_CYCLES);
      $finish;
    end
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("observed=%s", observed_file)) begin
      $display("FATAL stimulus or observed file missing");
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    observed = $fopen(observed_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #5 shift_clk = 1'b1;
      #4 $fdisplay(observed, "%b", scan_out);
      #1 shift_clk = 1'b0;
    end
    $fclose(observed);
    $finish;
  end

endmodule
