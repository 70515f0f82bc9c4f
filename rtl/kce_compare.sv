module kce_compare #(
  parameter int COMPARE_BYTES = 8
) (
  input  logic [63:0]                word_low,
  input  logic [63:0]                word_high,
  input  logic [2:0]                 offset,
  input  logic [8*COMPARE_BYTES-1:0] source,
  input  logic [9:0]                 distance,
  input  logic [3:0]                 limit,
  output logic [3:0]                 length
);

  localparam int W = COMPARE_BYTES;

  logic [127:0]      words;
  logic [W-1:0][7:0] candidate;
  logic [W-1:0]      equal;

  assign words = {word_high, word_low};

  // candidate bytes at or past the current position repeat the source bytes
  always_comb begin
    for (int i = 0; i < W; i++) begin
      candidate[i] = words[8*(4'(offset) + 4'(i)) +: 8];
      for (int k = 1; k <= i; k++) begin
        if (distance == 10'(k)) begin
          candidate[i] = source[8*(i-k) +: 8];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < W; i++) begin
      equal[i] = (candidate[i] == source[8*i +: 8]) && (4'(i) < limit);
    end
  end

  // leading equal bytes
  always_comb begin
    length = 4'(W);
    for (int i = W - 1; i >= 0; i--) begin
      if (!equal[i]) begin
        length = 4'(i);
      end
    end
  end

endmodule
