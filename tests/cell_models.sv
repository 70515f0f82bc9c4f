// The kit's cell views are built from primitives that Verilator does not take, so the
// testbench runs outside the sign-off command use this model of the clock gate.
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled = GATE || SCE;
    end
  end

  assign GCLK = CLK && enabled;

endmodule
