module kce_chain (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  advance,
  input  logic [15:0]           s2_pos,
  input  logic                  s2_reset,
  input  logic                  s3_valid,
  input  logic [15:0]           s3_pos,
  input  logic [2:0]            s3_count,
  input  logic [3:0]            s3_avail,
  input  logic                  s3_first,
  input  logic                  s3_last,
  input  logic                  s3_reset,
  input  logic                  s3_mark,
  input  logic [3:0]            s3_forward,
  input  logic [3:0][1:0]       s3_source,
  input  logic [3:0]            s3_granted,
  input  logic [3:0][1:0]       s3_bank,
  input  logic [3:0]            s3_port,
  input  logic [3:0]            s3_queue_hit,
  input  logic [3:0][15:0]      s3_queue_value,
  input  logic [3:0][1:0][15:0] s3_head_data,
  output logic [3:0]            link_write,
  output logic [3:0][7:0]       link_write_addr,
  output logic [3:0][15:0]      link_write_data,
  output logic [3:0]            link_read,
  output logic [3:0][7:0]       link_read_addr,
  output logic                  s4_valid,
  output logic [15:0]           s4_pos,
  output logic [2:0]            s4_count,
  output logic [3:0]            s4_avail,
  output logic                  s4_first,
  output logic                  s4_last,
  output logic                  s4_reset,
  output logic                  s4_mark,
  output logic [3:0][15:0]      s4_c0,
  output logic [3:0]            s4_c0_ok,
  output logic [3:0]            s4_c1_forward,
  output logic [3:0][15:0]      s4_c1_value,
  output logic [3:0]            s4_c1_link,
  output logic [3:0][1:0]       s4_c1_table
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

  // floor seen by the stage 3 group
  logic [15:0] floor_position;
  logic        floor_active;
  logic [15:0] token_floor;
  logic        token_active;
  logic [15:0] next_floor;
  logic        next_active;

  assign token_floor = s3_reset ? s3_pos : floor_position;
  assign token_active = s3_reset || floor_active;
  assign next_floor = s3_valid ? token_floor : floor_position;
  assign next_active = s3_valid ? token_active && s3_pos - token_floor < FLOOR_SPAN : floor_active;

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_position <= '0;
      floor_active <= 1'b1;
    end else begin
      floor_position <= next_floor;
      floor_active <= next_active;
    end
  end

  // The window of valid candidates for each stage 2 lane is worked out a cycle early from
  // the floor that the group will meet in stage 3, so the loop only compares with its bounds.
  logic [3:0][15:0] position;
  logic [3:0][15:0] window_low;
  logic [3:0][15:0] window_high;
  logic [3:0]       window_wraps;
  logic [3:0]       window_empty;
  logic [3:0][9:0]  window_span;

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      window_low <= '0;
      window_high <= '0;
      window_wraps <= '0;
      window_empty <= '0;
      window_span <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        logic [15:0] lane_position;
        logic [15:0] lane_floor;
        logic [15:0] span;
        logic        near_floor;
        lane_position = s2_pos + 16'(k);
        lane_floor = s2_reset ? s2_pos : next_floor;
        span = lane_position - lane_floor;
        near_floor = (s2_reset || next_active) && span < MAX_AGE;
        position[k] <= lane_position;
        window_low[k] <= near_floor ? lane_floor : lane_position - MAX_AGE;
        window_high[k] <= lane_position - 16'd1;
        window_wraps[k] <= lane_position != 16'd0 && (near_floor ? lane_floor >= lane_position : lane_position < MAX_AGE);
        window_empty[k] <= near_floor && span == 16'd0;
        window_span[k] <= near_floor ? span[9:0] : MAX_AGE[9:0];
      end
    end
  end

  // first candidate, validity per source ahead of the select
  logic [3:0][15:0] head_value;
  logic [3:0][15:0] forward_value;
  logic [3:0]       forward_ok;
  logic [3:0]       queue_ok;
  logic [3:0]       head_ok;
  logic [3:0]       has_c0;
  logic [3:0][15:0] c0;
  logic [3:0]       c0_ok;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      head_value[k] = s3_head_data[s3_bank[k]][s3_port[k]];
      forward_value[k] = position[s3_source[k]];
      forward_ok[k] = window_span[k] >= 10'(2'(k) - s3_source[k]);
      queue_ok[k] = in_window(s3_queue_value[k], window_low[k], window_high[k], window_wraps[k], window_empty[k]);
      head_ok[k] = in_window(head_value[k], window_low[k], window_high[k], window_wraps[k], window_empty[k]);
      has_c0[k] = s3_forward[k] || s3_granted[k];
      if (s3_forward[k]) begin
        c0[k] = forward_value[k];
        c0_ok[k] = forward_ok[k];
      end else if (s3_granted[k]) begin
        c0[k] = s3_queue_hit[k] ? s3_queue_value[k] : head_value[k];
        c0_ok[k] = s3_queue_hit[k] ? queue_ok[k] : head_ok[k];
      end else begin
        c0[k] = position[k];
        c0_ok[k] = 1'b0;
      end
    end
  end

  // link writes, the table is position mod 4
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic [1:0] lane;
      lane = 2'(t) - s3_pos[1:0];
      link_write[t] = advance && s3_valid && 3'(lane) < s3_count;
      link_write_addr[t] = position[lane][9:2];
      link_write_data[t] = c0[lane];
    end
  end

  // link reads, lower lane first per table
  logic [3:0]      need_link;
  logic [3:0]      claim_link;
  logic [3:0][1:0] link_table;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      need_link[k] = s3_valid && s3_granted[k] && !s3_forward[k] && c0_ok[k];
      link_table[k] = c0[k][1:0];
      claim_link[k] = need_link[k];
      for (int j = 0; j < k; j++) begin
        if (need_link[j] && link_table[j] == link_table[k]) begin
          claim_link[k] = 1'b0;
        end
      end
    end
    for (int t = 0; t < 4; t++) begin
      link_read[t] = 1'b0;
      link_read_addr[t] = '0;
      for (int k = 3; k >= 0; k--) begin
        if (claim_link[k] && link_table[k] == 2'(t)) begin
          link_read[t] = advance;
          link_read_addr[t] = c0[k][9:2];
        end
      end
    end
  end

  // second candidate taken from the forwarding lane
  logic [3:0]       c1_forward;
  logic [3:0][15:0] c1_value;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      c1_forward[k] = s3_valid && s3_forward[k] && has_c0[s3_source[k]];
      c1_value[k] = c0[s3_source[k]];
    end
  end

  // stage 4 token
  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_pos <= '0;
      s4_count <= '0;
      s4_avail <= '0;
      s4_first <= 1'b0;
      s4_last <= 1'b0;
      s4_reset <= 1'b0;
      s4_mark <= 1'b0;
      s4_c0 <= '0;
      s4_c0_ok <= '0;
      s4_c1_forward <= '0;
      s4_c1_value <= '0;
      s4_c1_link <= '0;
      s4_c1_table <= '0;
    end else begin
      s4_valid <= s3_valid;
      s4_pos <= s3_pos;
      s4_count <= s3_count;
      s4_avail <= s3_avail;
      s4_first <= s3_first;
      s4_last <= s3_last;
      s4_reset <= s3_reset;
      s4_mark <= s3_mark;
      s4_c0 <= c0;
      s4_c0_ok <= s3_valid ? c0_ok : 4'd0;
      s4_c1_forward <= c1_forward;
      s4_c1_value <= c1_value;
      s4_c1_link <= claim_link;
      s4_c1_table <= link_table;
    end
  end

endmodule
