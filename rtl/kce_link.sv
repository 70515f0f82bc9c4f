module kce_link (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic [3:0]       link_write,
  input  logic [3:0][7:0]  link_write_addr,
  input  logic [3:0][15:0] link_write_data,
  input  logic [3:0]       link_read,
  input  logic [3:0][7:0]  link_read_addr,
  input  logic             s4_valid,
  input  logic [15:0]      s4_pos,
  input  logic [2:0]       s4_count,
  input  logic [3:0]       s4_avail,
  input  logic             s4_first,
  input  logic             s4_last,
  input  logic             s4_reset,
  input  logic             s4_mark,
  input  logic [3:0][15:0] s4_c0,
  input  logic [3:0]       s4_c0_ok,
  input  logic [3:0]       s4_c1_forward,
  input  logic [3:0][15:0] s4_c1_value,
  input  logic [3:0]       s4_c1_link,
  input  logic [3:0][1:0]  s4_c1_table,
  output logic             s5_valid,
  output logic [15:0]      s5_pos,
  output logic [2:0]       s5_count,
  output logic [3:0]       s5_avail,
  output logic             s5_first,
  output logic             s5_last,
  output logic             s5_reset,
  output logic             s5_mark,
  output logic [3:0][15:0] s5_c0,
  output logic [3:0]       s5_c0_ok,
  output logic [3:0][15:0] s5_c1,
  output logic [3:0]       s5_c1_ok
);

  localparam logic [15:0] MAX_AGE = 16'd960;
  localparam logic [15:0] FLOOR_SPAN = 16'd1024;

  function automatic logic in_window(logic [15:0] candidate, logic [15:0] low, logic [15:0] high, logic wraps, logic empty);
    logic above;
    logic below;
    above = candidate >= low;
    below = candidate <= high;
    return !empty && (wraps ? above || below : above && below);
  endfunction

  logic advance_clk;

  kce_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (advance_clk)
  );

  // link tables
  logic [3:0][15:0] read_data;
  logic [3:0][15:0] unused_data;

  kce_sram_link u_table_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_men   (link_write[0]),
    .a_wen   (link_write[0]),
    .a_ren   (1'b0),
    .a_addr  (link_write_addr[0]),
    .a_din   (link_write_data[0]),
    .a_dout  (unused_data[0]),
    .b_men   (link_read[0]),
    .b_wen   (1'b0),
    .b_ren   (link_read[0]),
    .b_addr  (link_read_addr[0]),
    .b_din   (16'd0),
    .b_dout  (read_data[0])
  );

  kce_sram_link u_table_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_men   (link_write[1]),
    .a_wen   (link_write[1]),
    .a_ren   (1'b0),
    .a_addr  (link_write_addr[1]),
    .a_din   (link_write_data[1]),
    .a_dout  (unused_data[1]),
    .b_men   (link_read[1]),
    .b_wen   (1'b0),
    .b_ren   (link_read[1]),
    .b_addr  (link_read_addr[1]),
    .b_din   (16'd0),
    .b_dout  (read_data[1])
  );

  kce_sram_link u_table_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_men   (link_write[2]),
    .a_wen   (link_write[2]),
    .a_ren   (1'b0),
    .a_addr  (link_write_addr[2]),
    .a_din   (link_write_data[2]),
    .a_dout  (unused_data[2]),
    .b_men   (link_read[2]),
    .b_wen   (1'b0),
    .b_ren   (link_read[2]),
    .b_addr  (link_read_addr[2]),
    .b_din   (16'd0),
    .b_dout  (read_data[2])
  );

  kce_sram_link u_table_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_men   (link_write[3]),
    .a_wen   (link_write[3]),
    .a_ren   (1'b0),
    .a_addr  (link_write_addr[3]),
    .a_din   (link_write_data[3]),
    .a_dout  (unused_data[3]),
    .b_men   (link_read[3]),
    .b_wen   (1'b0),
    .b_ren   (link_read[3]),
    .b_addr  (link_read_addr[3]),
    .b_din   (16'd0),
    .b_dout  (read_data[3])
  );

  // reading lane per table
  logic [3:0][1:0] reader;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      reader[t] = 2'd0;
      for (int k = 0; k < 4; k++) begin
        if (s4_c1_link[k] && s4_c1_table[k] == 2'(t)) begin
          reader[t] = 2'(k);
        end
      end
    end
  end

  // stage 5 token, link data straight from the macro pins
  logic [3:0][15:0] link_data;
  logic [3:0][1:0]  table_reader;
  logic [3:0]       c1_forward;
  logic [3:0][15:0] c1_value;
  logic [3:0]       c1_link;
  logic [3:0][1:0]  c1_table;

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_data <= '0;
      table_reader <= '0;
      s5_valid <= 1'b0;
      s5_pos <= '0;
      s5_count <= '0;
      s5_avail <= '0;
      s5_first <= 1'b0;
      s5_last <= 1'b0;
      s5_reset <= 1'b0;
      s5_mark <= 1'b0;
      s5_c0 <= '0;
      s5_c0_ok <= '0;
      c1_forward <= '0;
      c1_value <= '0;
      c1_link <= '0;
      c1_table <= '0;
    end else begin
      link_data <= read_data;
      table_reader <= reader;
      s5_valid <= s4_valid;
      s5_pos <= s4_pos;
      s5_count <= s4_count;
      s5_avail <= s4_avail;
      s5_first <= s4_first;
      s5_last <= s4_last;
      s5_reset <= s4_reset;
      s5_mark <= s4_mark;
      s5_c0 <= s4_c0;
      s5_c0_ok <= s4_c0_ok;
      c1_forward <= s4_c1_forward;
      c1_value <= s4_c1_value;
      c1_link <= s4_c1_link;
      c1_table <= s4_c1_table;
    end
  end

  // floor seen by the stage 5 group
  logic [15:0] floor_position;
  logic        floor_active;
  logic [15:0] token_floor;
  logic        token_active;
  logic [15:0] next_floor;
  logic        next_active;

  assign token_floor = s5_reset ? s5_pos : floor_position;
  assign token_active = s5_reset || floor_active;
  assign next_floor = s5_valid ? token_floor : floor_position;
  assign next_active = s5_valid ? token_active && s5_pos - token_floor < FLOOR_SPAN : floor_active;

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_position <= '0;
      floor_active <= 1'b1;
    end else begin
      floor_position <= next_floor;
      floor_active <= next_active;
    end
  end

  // candidate windows of the stage 4 group, one cycle ahead
  logic [3:0][15:0] window_low;
  logic [3:0][15:0] window_high;
  logic [3:0]       window_wraps;
  logic [3:0]       window_empty;

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_low <= '0;
      window_high <= '0;
      window_wraps <= '0;
      window_empty <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        logic [15:0] lane_position;
        logic [15:0] lane_floor;
        logic [15:0] span;
        logic        near_floor;
        lane_position = s4_pos + 16'(k);
        lane_floor = s4_reset ? s4_pos : next_floor;
        span = lane_position - lane_floor;
        near_floor = (s4_reset || next_active) && span < MAX_AGE;
        window_low[k] <= near_floor ? lane_floor : lane_position - MAX_AGE;
        window_high[k] <= lane_position - 16'd1;
        window_wraps[k] <= lane_position != 16'd0 && (near_floor ? lane_floor >= lane_position : lane_position < MAX_AGE);
        window_empty[k] <= near_floor && span == 16'd0;
      end
    end
  end

  // Validity is worked out per table against its reading lane, so the comparators start
  // from the data registers and only a one-bit select follows them.
  logic [3:0] table_ok;
  logic [3:0] forward_ok;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic [1:0] lane;
      lane = table_reader[t];
      table_ok[t] = in_window(link_data[t], window_low[lane], window_high[lane], window_wraps[lane], window_empty[lane])
                    && link_data[t] != s5_c0[lane];
    end
    for (int k = 0; k < 4; k++) begin
      forward_ok[k] = in_window(c1_value[k], window_low[k], window_high[k], window_wraps[k], window_empty[k])
                      && c1_value[k] != s5_c0[k];
      s5_c1[k] = c1_forward[k] ? c1_value[k] : link_data[c1_table[k]];
      s5_c1_ok[k] = c1_forward[k] ? forward_ok[k] : c1_link[k] && table_ok[c1_table[k]];
    end
  end

endmodule
