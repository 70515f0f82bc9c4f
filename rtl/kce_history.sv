module kce_history #(
  parameter int COMPARE_BYTES = 8
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           advance,

  input  logic                           s1_valid,
  input  logic                           s1_leave,
  input  logic [15:0]                    s1_pos,
  input  logic [2:0]                     s1_count,
  input  logic [8*(COMPARE_BYTES+3)-1:0] s1_window,

  input  logic                           s5_valid,
  input  logic [15:0]                    s5_pos,
  input  logic [2:0]                     s5_count,
  input  logic [3:0]                     s5_avail,
  input  logic                           s5_last,
  input  logic                           s5_reset,
  input  logic                           s5_mark,
  input  logic [3:0][15:0]               s5_c0,
  input  logic [3:0]                     s5_c0_ok,
  input  logic [3:0][15:0]               s5_c1,
  input  logic [3:0]                     s5_c1_ok,

  output logic                           history_bubble_req,
  output logic                           history_stall_req,

  output logic                           s8_valid,
  output logic [15:0]                    s8_pos,
  output logic [2:0]                     s8_count,
  output logic                           s8_last,
  output logic                           s8_reset,
  output logic                           s8_mark,
  output logic [31:0]                    s8_bytes,
  output logic [3:0][3:0]                s8_length,
  output logic [3:0][9:0]                s8_distance
);

  localparam int W = COMPARE_BYTES;
  localparam int WIN = COMPARE_BYTES + 3;

  // buffer use (in words) that asks for one bubble, and that withholds the input outright
  localparam logic [12:0] SOFT_LIMIT = 13'd3;
  localparam logic [12:0] HARD_LIMIT = 13'd5;

  // lookahead delay line
  logic gclk_line;

  kce_clock_gate u_gate_line (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (gclk_line)
  );

  logic [8*WIN-1:0] window_2;
  logic [8*WIN-1:0] window_3;
  logic [8*WIN-1:0] window_4;
  logic [8*WIN-1:0] window_5;
  logic [8*WIN-1:0] window_6;
  logic [8*WIN-1:0] window_7;

  always_ff @(posedge gclk_line) begin
    window_2 <= s1_window;
    window_3 <= window_2;
    window_4 <= window_3;
    window_5 <= window_4;
    window_6 <= window_5;
    window_7 <= window_6;
  end

  logic [5:2] line_valid;
  logic [4:2] line_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_data <= '0;
    end else if (advance) begin
      line_valid <= {line_valid[4:2], s1_leave};
      line_data <= {line_data[3:2], s1_leave && (s1_count != 3'd0)};
    end
  end

  // group bytes into the word ring
  logic [12:0]      complete_words;
  logic [2:0]       group_offset;
  logic [2:0]       group_slot;
  logic [2:0]       group_next_slot;
  logic [12:0]      group_last_word;
  logic [7:0][7:0]  ring_data;
  logic [7:0]       lane_write;
  logic [7:0]       lane_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_words <= '0;
    end else if (s1_leave) begin
      complete_words <= 13'((s1_pos + 16'(s1_count)) >> 3);
    end
  end

  assign group_offset = s1_pos[2:0];
  assign group_slot = s1_pos[5:3];
  assign group_next_slot = group_slot + 3'd1;
  assign group_last_word = 13'((s1_pos + 16'(s1_count) - 16'd1) >> 3);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] index;
      index = 3'(b) - group_offset;
      ring_data[b] = s1_window[8*index +: 8];
      lane_write[b] = s1_leave && ({1'b0, index} < {1'b0, s1_count});
      lane_next[b] = 3'(b) < group_offset;
    end
  end

  // copy assignment
  logic [3:0]       lane_ok;
  logic [3:0]       c0_valid;
  logic [3:0]       c1_valid;
  logic [7:0][15:0] candidate;
  logic [7:0][4:0]  candidate_age;
  logic [7:0][5:0]  even_row;
  logic [7:0][5:0]  odd_row;
  logic [7:0][9:0]  candidate_distance;
  logic [3:0][7:0]  select;
  logic [3:0]       c1_assigned;
  logic [3:0][1:0]  c1_channel;
  logic [3:0]       channel_active;
  logic [3:0][1:0]  channel_lane;
  logic [3:0][15:0] channel_candidate;
  logic [3:0][9:0]  channel_distance;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_ok[j] = 3'(j) < s5_count;
    end
  end

  assign c0_valid = s5_c0_ok;
  assign c1_valid = s5_c1_ok;

  // checks hold from the end of a reset
  logic in_reset;

  assign in_reset = !rst_n;

  // the front end proposes candidates only for bytes of a valid group
  assert property (@(posedge clk) disable iff (in_reset) ((s5_c0_ok | s5_c1_ok) & ~lane_ok) == 4'd0);
  assert property (@(posedge clk) disable iff (in_reset) !s5_valid |-> (s5_c0_ok | s5_c1_ok) == 4'd0);

  // candidates 0 to 3 are the first candidates of the lanes, 4 to 7 the second
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      candidate[j] = s5_c0[j];
      candidate[4+j] = s5_c1[j];
    end
  end

  // word age and bank rows of each candidate, ahead of the assignment
  always_comb begin
    for (int x = 0; x < 8; x++) begin
      logic [12:0] age;
      age = complete_words - candidate[x][15:3];
      candidate_age[x] = (age > 13'd31) ? 5'd31 : age[4:0];
      even_row[x] = candidate[x][9:4] + 6'(candidate[x][3]);
      odd_row[x] = candidate[x][9:4];
      candidate_distance[x] = 10'(s5_pos[9:0] + 10'(x % 4) - candidate[x][9:0]);
    end
  end

  // the n-th second candidate goes to the n-th channel without a first candidate
  logic [3:0][1:0] free_rank;
  logic [3:0][1:0] request_rank;

  assign free_rank[0] = 2'd0;
  assign free_rank[1] = 2'(!c0_valid[0]);
  assign free_rank[2] = 2'(!c0_valid[0]) + 2'(!c0_valid[1]);
  assign free_rank[3] = 2'(!c0_valid[0]) + 2'(!c0_valid[1]) + 2'(!c0_valid[2]);
  assign request_rank[0] = 2'd0;
  assign request_rank[1] = 2'(c1_valid[0]);
  assign request_rank[2] = 2'(c1_valid[0]) + 2'(c1_valid[1]);
  assign request_rank[3] = 2'(c1_valid[0]) + 2'(c1_valid[1]) + 2'(c1_valid[2]);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      select[k] = '0;
      select[k][k] = c0_valid[k];
      for (int j = 0; j < 4; j++) begin
        select[k][4+j] = !c0_valid[k] && c1_valid[j] && request_rank[j] == free_rank[k];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      c1_assigned[j] = 1'b0;
      c1_channel[j] = 2'd0;
      for (int k = 0; k < 4; k++) begin
        if (select[k][4+j]) begin
          c1_assigned[j] = 1'b1;
          c1_channel[j] = 2'(k);
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      channel_active[k] = |select[k];
      channel_lane[k] = 2'(k);
      channel_candidate[k] = '0;
      channel_distance[k] = '0;
      for (int x = 0; x < 8; x++) begin
        if (select[k][x]) begin
          channel_lane[k] = 2'(x);
          channel_candidate[k] = channel_candidate[k] | candidate[x];
          channel_distance[k] = channel_distance[k] | candidate_distance[x];
        end
      end
    end
  end

  // channels
  logic [3:0][1:0]      bank_men;
  logic [3:0][1:0]      bank_wen;
  logic [3:0][1:0]      bank_ren;
  logic [3:0][1:0][5:0] bank_addr;
  logic [3:0][1:0][63:0] bank_din;
  logic [3:0][1:0][63:0] bank_dout;

  logic [3:0][63:0]     compare_low;
  logic [3:0][63:0]     compare_high;
  logic [3:0][2:0]      compare_offset;
  logic [3:0][8*W-1:0]  compare_source;
  logic [3:0][9:0]      compare_distance;
  logic [3:0][3:0]      compare_limit;
  logic [3:0][3:0]      channel_length;
  logic [3:0]           channel_soft;
  logic [3:0]           channel_hard;

  for (genvar k = 0; k < 4; k++) begin : g_channel

    // ring of the eight newest words
    logic [7:0][63:0] ring;

    for (genvar s = 0; s < 8; s++) begin : g_slot
      for (genvar b = 0; b < 8; b++) begin : g_byte
        logic       gclk_byte;
        logic [7:0] byte_data;

        kce_clock_gate u_gate_byte (
          .clk         (clk),
          .enable      (lane_write[b] && (lane_next[b] ? group_next_slot : group_slot) == 3'(s)),
          .test_enable (scan_en),
          .gclk        (gclk_byte)
        );

        always_ff @(posedge gclk_byte) begin
          byte_data <= ring_data[b];
        end

        assign ring[s][8*b +: 8] = byte_data;
      end
    end

    // word sources
    logic [12:0]      low_word;
    logic [1:0][12:0] written;
    logic [1:0][12:0] written_next;
    logic [1:0][5:0]  backlog;
    logic [7:0]       low_bank_of;
    logic [7:0]       high_bank_of;
    logic             low_in_bank;
    logic             high_in_bank;
    logic [1:0]       need;
    logic [3:0]       lane_room;
    logic [3:0]       lane_limit;

    // a word is in its bank once it is older than that bank's backlog, which is -1 when the
    // bank has taken every complete word and waits for the one after
    always_comb begin
      for (int x = 0; x < 8; x++) begin
        logic [5:0] low_limit;
        logic [5:0] high_limit;
        low_limit = backlog[candidate[x][3]];
        high_limit = backlog[!candidate[x][3]] + 6'd1;
        low_bank_of[x] = low_limit[5] || ({1'b0, candidate_age[x]} > low_limit);
        high_bank_of[x] = high_limit[5] || ({1'b0, candidate_age[x]} > high_limit);
      end
    end

    always_comb begin
      need = '0;
      for (int x = 0; x < 8; x++) begin
        if (select[k][x]) begin
          need[candidate[x][3]] = need[candidate[x][3]] | low_bank_of[x];
          need[!candidate[x][3]] = need[!candidate[x][3]] | high_bank_of[x];
        end
      end
    end

    assign low_in_bank = |(select[k] & low_bank_of);
    assign high_in_bank = |(select[k] & high_bank_of);
    assign low_word = channel_candidate[k][15:3];
    assign lane_room = s5_avail - 4'(channel_lane[k]);
    assign lane_limit = (lane_room > 4'(W)) ? 4'(W) : lane_room;

    // bank reads and writes
    logic [1:0]      read;
    logic [1:0]      write;
    logic [1:0]      pending;
    logic [1:0]      held;
    logic [1:0][5:0] read_row;

    always_comb begin
      read_row = '0;
      for (int x = 0; x < 8; x++) begin
        if (select[k][x]) begin
          read_row[0] = read_row[0] | even_row[x];
          read_row[1] = read_row[1] | odd_row[x];
        end
      end
    end

    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic [12:0] behind;

      assign behind = complete_words - written[b];
      assign backlog[b] = behind[5:0];
      assign pending[b] = (behind != 13'd0) && !behind[12];
      assign written_next[b] = written[b] + 13'd2;
      assign read[b] = advance && need[b];

      // the read data waits in the macro until the next advancing edge takes it
      assign write[b] = pending[b] && !read[b] && (advance || !held[b]);

      assign bank_men[k][b] = read[b] || (pending[b] && (advance || !held[b]));
      assign bank_wen[k][b] = write[b];
      assign bank_ren[k][b] = read[b];
      assign bank_addr[k][b] = read[b] ? read_row[b] : written[b][6:1];
      assign bank_din[k][b] = ring[written[b][2:0]];

      // the pointer stays on the free-running clock so that its reset never waits for a gated edge
      logic [12:0] written_word;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          written_word <= 13'(b);
        end else if (write[b]) begin
          written_word <= written_next[b];
        end
      end

      assign written[b] = written_word;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          held[b] <= 1'b0;
        end else if (advance) begin
          held[b] <= read[b];
        end
      end
    end

    // read stage
    logic        gclk_stage;
    logic        active_6;
    logic        active_7;
    logic [1:0]  lane_6;
    logic [1:0]  lane_7;
    logic [3:0]  offset_6;
    logic [3:0]  offset_7;
    logic        low_bank_6;
    logic        low_bank_7;
    logic        high_bank_6;
    logic        high_bank_7;
    logic [12:0] low_word_6;
    logic [2:0]  low_slot_7;
    logic [9:0]  distance_6;
    logic [9:0]  distance_7;
    logic [3:0]  limit_6;
    logic [3:0]  limit_7;
    logic [63:0] even_7;
    logic [63:0] odd_7;

    kce_clock_gate u_gate_stage (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gclk        (gclk_stage)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active_6 <= 1'b0;
        active_7 <= 1'b0;
      end else if (advance) begin
        active_6 <= channel_active[k];
        active_7 <= active_6;
      end
    end

    always_ff @(posedge gclk_stage) begin
      lane_6 <= channel_lane[k];
      offset_6 <= channel_candidate[k][3:0];
      low_bank_6 <= low_in_bank;
      high_bank_6 <= high_in_bank;
      low_word_6 <= low_word;
      distance_6 <= channel_distance[k];
      limit_6 <= lane_limit;

      lane_7 <= lane_6;
      offset_7 <= offset_6;
      low_bank_7 <= low_bank_6;
      high_bank_7 <= high_bank_6;
      low_slot_7 <= low_word_6[2:0];
      distance_7 <= distance_6;
      limit_7 <= limit_6;
    end

    // raw read data goes straight into these flops
    always_ff @(posedge gclk_stage) begin
      even_7 <= bank_dout[k][0];
      odd_7 <= bank_dout[k][1];
    end

    // compare inputs
    logic [2:0] high_slot_7;

    assign high_slot_7 = low_slot_7 + 3'd1;
    assign compare_low[k] = low_bank_7 ? (offset_7[3] ? odd_7 : even_7) : ring[low_slot_7];
    assign compare_high[k] = high_bank_7 ? (offset_7[3] ? even_7 : odd_7) : ring[high_slot_7];
    assign compare_offset[k] = offset_7[2:0];
    assign compare_source[k] = window_7[8*lane_7 +: 8*W];
    assign compare_distance[k] = distance_7;
    assign compare_limit[k] = active_7 ? limit_7 : 4'd0;

    // buffer use
    logic [3:0][12:0] needed;
    logic [12:0]      usage;

    assign needed[0] = written[0];
    assign needed[1] = written[1];
    assign needed[2] = (active_6 && !low_bank_6) ? low_word_6 : complete_words;
    assign needed[3] = (active_6 && !high_bank_6) ? low_word_6 + 13'd1 : complete_words;

    always_comb begin
      usage = 13'd0;
      for (int n = 0; n < 4; n++) begin
        logic [12:0] age;
        age = complete_words - needed[n];
        if (!age[12] && age > usage) begin
          usage = age;
        end
      end
    end

    assign channel_soft[k] = usage >= SOFT_LIMIT;
    assign channel_hard[k] = usage >= HARD_LIMIT;

    // a new word must never land on a slot that is still to be written or compared
    logic overflow;

    always_comb begin
      overflow = 1'b0;
      for (int n = 0; n < 4; n++) begin
        logic [12:0] span;
        span = group_last_word - needed[n];
        if (!span[12] && span >= 13'd8) begin
          overflow = 1'b1;
        end
      end
    end

    assert property (@(posedge clk) disable iff (in_reset) (s1_leave && s1_count != 3'd0) |-> !overflow);

  end

  // banks
  kce_sram_history u_bank_0_even (
    .clk (clk), .scan_en (scan_en), .men (bank_men[0][0]), .wen (bank_wen[0][0]),
    .ren (bank_ren[0][0]), .addr (bank_addr[0][0]), .din (bank_din[0][0]), .dout (bank_dout[0][0])
  );

  kce_sram_history u_bank_0_odd (
    .clk (clk), .scan_en (scan_en), .men (bank_men[0][1]), .wen (bank_wen[0][1]),
    .ren (bank_ren[0][1]), .addr (bank_addr[0][1]), .din (bank_din[0][1]), .dout (bank_dout[0][1])
  );

  kce_sram_history u_bank_1_even (
    .clk (clk), .scan_en (scan_en), .men (bank_men[1][0]), .wen (bank_wen[1][0]),
    .ren (bank_ren[1][0]), .addr (bank_addr[1][0]), .din (bank_din[1][0]), .dout (bank_dout[1][0])
  );

  kce_sram_history u_bank_1_odd (
    .clk (clk), .scan_en (scan_en), .men (bank_men[1][1]), .wen (bank_wen[1][1]),
    .ren (bank_ren[1][1]), .addr (bank_addr[1][1]), .din (bank_din[1][1]), .dout (bank_dout[1][1])
  );

  kce_sram_history u_bank_2_even (
    .clk (clk), .scan_en (scan_en), .men (bank_men[2][0]), .wen (bank_wen[2][0]),
    .ren (bank_ren[2][0]), .addr (bank_addr[2][0]), .din (bank_din[2][0]), .dout (bank_dout[2][0])
  );

  kce_sram_history u_bank_2_odd (
    .clk (clk), .scan_en (scan_en), .men (bank_men[2][1]), .wen (bank_wen[2][1]),
    .ren (bank_ren[2][1]), .addr (bank_addr[2][1]), .din (bank_din[2][1]), .dout (bank_dout[2][1])
  );

  kce_sram_history u_bank_3_even (
    .clk (clk), .scan_en (scan_en), .men (bank_men[3][0]), .wen (bank_wen[3][0]),
    .ren (bank_ren[3][0]), .addr (bank_addr[3][0]), .din (bank_din[3][0]), .dout (bank_dout[3][0])
  );

  kce_sram_history u_bank_3_odd (
    .clk (clk), .scan_en (scan_en), .men (bank_men[3][1]), .wen (bank_wen[3][1]),
    .ren (bank_ren[3][1]), .addr (bank_addr[3][1]), .din (bank_din[3][1]), .dout (bank_dout[3][1])
  );

  // compares
  kce_compare #(.COMPARE_BYTES (COMPARE_BYTES)) u_compare_0 (
    .word_low (compare_low[0]), .word_high (compare_high[0]), .offset (compare_offset[0]),
    .source (compare_source[0]), .distance (compare_distance[0]), .limit (compare_limit[0]),
    .length (channel_length[0])
  );

  kce_compare #(.COMPARE_BYTES (COMPARE_BYTES)) u_compare_1 (
    .word_low (compare_low[1]), .word_high (compare_high[1]), .offset (compare_offset[1]),
    .source (compare_source[1]), .distance (compare_distance[1]), .limit (compare_limit[1]),
    .length (channel_length[1])
  );

  kce_compare #(.COMPARE_BYTES (COMPARE_BYTES)) u_compare_2 (
    .word_low (compare_low[2]), .word_high (compare_high[2]), .offset (compare_offset[2]),
    .source (compare_source[2]), .distance (compare_distance[2]), .limit (compare_limit[2]),
    .length (channel_length[2])
  );

  kce_compare #(.COMPARE_BYTES (COMPARE_BYTES)) u_compare_3 (
    .word_low (compare_low[3]), .word_high (compare_high[3]), .offset (compare_offset[3]),
    .source (compare_source[3]), .distance (compare_distance[3]), .limit (compare_limit[3]),
    .length (channel_length[3])
  );

  // a soft bubble request waits while a free slot is already on its way to the reads
  logic free_in_flight;

  assign free_in_flight = !(s1_valid && s1_count != 3'd0) || !(&line_data);
  assign history_bubble_req = (|channel_soft) && !free_in_flight;
  assign history_stall_req = |channel_hard;

  // token through the read stages
  logic        valid_6;
  logic        valid_7;
  logic [15:0] pos_6;
  logic [15:0] pos_7;
  logic [2:0]  count_6;
  logic [2:0]  count_7;
  logic        last_6;
  logic        last_7;
  logic        reset_6;
  logic        reset_7;
  logic        mark_6;
  logic        mark_7;
  logic [3:0]  c0_valid_6;
  logic [3:0]  c0_valid_7;
  logic [3:0]  c1_assigned_6;
  logic [3:0]  c1_assigned_7;
  logic [3:0][1:0] c1_channel_6;
  logic [3:0][1:0] c1_channel_7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
      s8_valid <= 1'b0;
    end else if (advance) begin
      valid_6 <= s5_valid;
      valid_7 <= valid_6;
      s8_valid <= valid_7;
    end
  end

  always_ff @(posedge gclk_line) begin
    pos_6 <= s5_pos;
    count_6 <= s5_count;
    last_6 <= s5_last;
    reset_6 <= s5_reset;
    mark_6 <= s5_mark;
    c0_valid_6 <= c0_valid;
    c1_assigned_6 <= c1_assigned;
    c1_channel_6 <= c1_channel;

    pos_7 <= pos_6;
    count_7 <= count_6;
    last_7 <= last_6;
    reset_7 <= reset_6;
    mark_7 <= mark_6;
    c0_valid_7 <= c0_valid_6;
    c1_assigned_7 <= c1_assigned_6;
    c1_channel_7 <= c1_channel_6;
  end

  // lane results
  logic [3:0][3:0] lane_length;
  logic [3:0][9:0] lane_distance;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [3:0] first_length;
      logic [3:0] second_length;
      first_length = c0_valid_7[j] ? channel_length[j] : 4'd0;
      second_length = c1_assigned_7[j] ? channel_length[c1_channel_7[j]] : 4'd0;
      if (second_length > first_length) begin
        lane_length[j] = second_length;
        lane_distance[j] = compare_distance[c1_channel_7[j]];
      end else begin
        lane_length[j] = first_length;
        lane_distance[j] = (first_length != 4'd0) ? compare_distance[j] : 10'd0;
      end
    end
  end

  always_ff @(posedge gclk_line) begin
    s8_pos <= pos_7;
    s8_count <= count_7;
    s8_last <= last_7;
    s8_reset <= reset_7;
    s8_mark <= mark_7;
    s8_bytes <= window_7[31:0];
    s8_length <= lane_length;
    s8_distance <= lane_distance;
  end

  // the front end and this delay line must carry the same tokens
  assert property (@(posedge clk) disable iff (in_reset) line_valid[5] == s5_valid);

endmodule
