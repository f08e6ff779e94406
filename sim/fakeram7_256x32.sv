// Behavioural model of the fakeram7_256x32 macro
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  import tpf_sram_fault_pkg::*;

  logic [31:0] memory [256];
  int fault_model;

  // A bench may plant a cell fault here by this instance's name
  initial fault_model = enrol($sformatf("%m"), 256, 32);

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      if (couples(fault_model, int'(addr_in), memory[addr_in][aggressor_bit], wd_in[aggressor_bit])) begin
        memory[fault_address][fault_bit] <= ~memory[fault_address][fault_bit];
      end
    end
  end

  // Read data is defined only after a read
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
      if (stuck(fault_model, int'(addr_in))) begin
        rd_out[fault_bit] <= fault_kind == FAULT_STUCK1;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
