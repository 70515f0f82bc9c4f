`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int RANDOM_EXTRA = 32;
  localparam int WALK_LENGTH = 32;

  logic        core_clk = 0;
  logic        reg_clk = 0;
  logic [7:0]  scan_in = 0;
  wire  [7:0]  scan_out;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire  [7:0]  m_axis_tkeep;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  kerry_ce dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .reg_clk       (reg_clk),
    .reg_rst_n     (1'b1),
    .s_axis_tdata  (32'd0),
    .s_axis_tkeep  (4'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (4'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // both shift clocks in phase
  always #(SHIFT_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(SHIFT_PERIOD_NS / 2) reg_clk = ~reg_clk;

  bit pattern [CHAIN_COUNT][$];
  int mismatches [CHAIN_COUNT];
  int first_mismatch [CHAIN_COUNT];
  string first_detail [CHAIN_COUNT];

  // x^31 + x^28 + 1, a different seed per chain
  function automatic void build_patterns();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      bit [30:0] state = 31'h1234567 + 31'(chain) * 31'h0abcdef;
      pattern[chain].delete();
      for (int index = 0; index < CHAIN_LENGTH[chain] + RANDOM_EXTRA; index++) begin
        bit feedback = state[30] ^ state[27];
        pattern[chain].push_back(state[30]);
        state = {state[29:0], feedback};
      end

      // a one walking through zeros, then a zero through ones
      for (int index = 0; index < WALK_LENGTH; index++)
        pattern[chain].push_back(index == WALK_LENGTH / 2);
      for (int index = 0; index < WALK_LENGTH; index++)
        pattern[chain].push_back(index != WALK_LENGTH / 2);
    end
  endfunction

  initial begin
    automatic int longest = 0;
    int shifts;
    automatic bit failed = 0;

    build_patterns();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    end
    shifts = longest + RANDOM_EXTRA + 2 * WALK_LENGTH + longest + 1;

    // At shift s scan_out carries the bit driven at shift s - length.
    for (int shift = 0; shift < shifts; shift++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        automatic int index = shift - CHAIN_LENGTH[chain];
        if (index >= 0 && index < pattern[chain].size()) begin
          automatic logic expected = pattern[chain][index] ^ CHAIN_INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = index;
              first_detail[chain] = $sformatf("bit %0d read %b expected %b", index, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = shift < pattern[chain].size() ? pattern[chain][shift] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic bit chain_failed = !CHAIN_TRACED[chain] || mismatches[chain] != 0;
      failed |= chain_failed;
      $display("chain %0d length %0d bits %0d mismatches %0d%s%s %s", chain, CHAIN_LENGTH[chain],
               pattern[chain].size(), mismatches[chain],
               CHAIN_TRACED[chain] ? "" : " (not traced to its output)",
               mismatches[chain] ? {" first ", first_detail[chain]} : "",
               chain_failed ? "FAIL" : "PASS");
    end
    if (UNCHAINED_FLOPS != 0) begin
      $display("flops on no chain: %0d", UNCHAINED_FLOPS);
      failed = 1;
    end

    if (failed) begin
      $error("scan shift mismatches");
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
