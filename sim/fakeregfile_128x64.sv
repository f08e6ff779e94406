// Behavioural model of the fakeregfile_128x64 macro
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  import tpf_sram_fault_pkg::*;

  logic [63:0] memory [128];
  logic [63:0] written;
  int fault_model;

  // A bench may plant a cell fault here by this instance's name
  initial fault_model = enrol($sformatf("%m"), 128, 64);

  // Bit write mask, 1 writes
  assign written = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= written;
      if (couples(fault_model, int'(waddr_in), memory[waddr_in][aggressor_bit], written[aggressor_bit])) begin
        memory[fault_address][fault_bit] <= ~memory[fault_address][fault_bit];
      end
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      if (stuck(fault_model, int'(raddr_in))) begin
        rdata_out[fault_bit] <= fault_kind == FAULT_STUCK1;
      end
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
