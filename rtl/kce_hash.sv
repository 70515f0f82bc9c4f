module kce_hash #(
  parameter  int COMPARE_BYTES = 8,
  localparam int WIN = COMPARE_BYTES + 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [8*WIN-1:0]      s0_window,
  input  logic [2:0]            s0_count,
  input  logic [3:0]            s0_avail,
  input  logic                  s1_load,
  output logic [3:0][10:0]      s1_hash,
  output logic [3:0]            s1_hash_ok
);

  logic [3:0][10:0] lane_hash;
  logic [3:0]       lane_ok;

  // lane hashes
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [7:0] b0;
      logic [7:0] b1;
      logic [7:0] b2;

      b0 = s0_window[8*k +: 8];
      b1 = s0_window[8*(k+1) +: 8];
      b2 = s0_window[8*(k+2) +: 8];
      lane_hash[k] = {b0, 3'b000} ^ {2'b00, b1, 1'b0} ^ {3'b000, b2} ^ {8'h00, b0[7:5]};
      lane_ok[k] = 3'(k) < s0_count && 4'(k + 2) < s0_avail;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_hash <= '0;
      s1_hash_ok <= '0;
    end else if (s1_load) begin
      s1_hash <= lane_hash;
      s1_hash_ok <= lane_ok;
    end
  end

endmodule
