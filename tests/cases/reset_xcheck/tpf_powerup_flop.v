// SDFHx1 stand-in for the netlist registers listed in scripts/reset_xcheck.py
module tpf_powerup_SDFHx1 (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;

  reg state;
  reg sample;

  initial begin
    state = $urandom % 2;
  end

  // An unknown input is stored as a random bit, as silicon would. Once the core is out of reset an unknown can only
  // come from outside the register, so it is reported as an error.
  always @(posedge CLK) begin
    sample = SE ? SI : D;
    if (sample !== 1'b0 && sample !== 1'b1) begin
      if (tpf_reset_tb.core_released) begin
        $display("ERROR %m stored an unknown at %.3f ns", $realtime);
      end
      sample = $urandom % 2;
    end
    state <= sample;
  end

  assign QN = ~state;

endmodule
