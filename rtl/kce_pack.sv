module kce_pack (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             s9_valid,
  input  logic             s9_reset,
  input  logic             s9_mark,
  input  logic             s9_last,
  input  logic [4:0]       s9_close_valid,
  input  logic [4:0][8:0]  s9_close_length,
  input  logic [4:0][9:0]  s9_close_displacement,
  input  logic [3:0][1:0]  s9_lane_kind,
  input  logic [31:0]      s9_bytes,

  input  logic [15:0]      window,
  input  logic [15:0]      margin,
  input  logic             scheme1_only,

  input  logic             m_axis_tready,
  output logic [63:0]      m_axis_tdata,
  output logic [7:0]       m_axis_tkeep,
  output logic             m_axis_tlast,
  output logic             m_axis_tvalid,

  output logic             advance,
  output logic [3:0]       out_bytes_inc,
  output logic             record_out,
  output logic             scheme2
);

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_LITERAL = 2'd1;

  localparam logic [12:0] CONTROL_SCHEME1 = 13'b111111111_0001;
  localparam logic [12:0] CONTROL_SCHEME2 = 13'b111111111_0010;
  localparam logic [12:0] CONTROL_MARK = 13'b111111111_0011;
  localparam logic [12:0] CONTROL_END = 13'b111111111_0100;
  localparam logic [12:0] CONTROL_RESET1 = 13'b111111111_0101;

  localparam int ENTRY_BITS = 143;
  localparam int BUFFER_BITS = 192;

  // input queue, head first
  logic [ENTRY_BITS-1:0] entry_in;
  logic [ENTRY_BITS-1:0] entry_head;
  logic [ENTRY_BITS-1:0] entry_tail;
  logic [1:0] occupancy;
  logic       push;
  logic       pop;
  logic       head_load;
  logic       tail_load;
  logic [1:0] next_occupancy;
  logic       gclk_head;
  logic       gclk_tail;

  assign entry_in = {s9_reset, s9_mark, s9_last, s9_close_valid, s9_close_length,
                     s9_close_displacement, s9_lane_kind, s9_bytes};
  // with the queue empty, the group leaving stage 9 is worked on in the same cycle and is only
  // stored if it is not finished
  assign push = advance && s9_valid;
  assign head_load = (occupancy == 2'd0 && push && !pop) || (occupancy == 2'd1 && pop && push)
    || (occupancy == 2'd2 && pop);
  assign tail_load = push && ((occupancy == 2'd1 && !pop) || (occupancy == 2'd2 && pop));

  kce_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (gclk_head)
  );

  kce_clock_gate u_gate_tail (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gclk        (gclk_tail)
  );

  always_ff @(posedge gclk_head) begin
    entry_head <= (occupancy == 2'd2) ? entry_tail : entry_in;
  end

  always_ff @(posedge gclk_tail) begin
    entry_tail <= entry_in;
  end

  assign next_occupancy = occupancy + 2'(push) - 2'(pop);

  // two entries cover the group that arrives while the registered advance is still high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= 2'd0;
      advance <= 1'b0;
    end else begin
      occupancy <= next_occupancy;
      advance <= next_occupancy <= 2'd1;
    end
  end

  // queue head
  logic                 head_reset;
  logic                 head_mark;
  logic                 head_last;
  logic [4:0]           head_close_valid;
  logic [4:0][8:0]      head_close_length;
  logic [4:0][9:0]      head_close_displacement;
  logic [3:0][1:0]      head_lane_kind;
  logic [31:0]          head_bytes;

  assign {head_reset, head_mark, head_last, head_close_valid, head_close_length,
          head_close_displacement, head_lane_kind, head_bytes} = (occupancy == 2'd0) ? entry_in : entry_head;

  // scheme and window costs
  logic        scheme_state;
  logic [22:0] bytes_left;
  logic [2:0]  pending_bytes;
  logic [15:0] window_seen;
  logic [16:0] window_delta;
  logic [19:0] cost1;
  logic [19:0] cost2;
  logic [6:0]  pending_cost1;
  logic [5:0]  pending_cost2;
  logic [19:0] cost1_sum;
  logic [19:0] cost2_sum;
  logic [3:0]  resume;
  logic [1:0]  phase;
  logic [3:0]  close_at;
  logic        running;
  logic        closing;
  logic        settling;
  logic        deciding;

  logic        group_start;
  logic        reset_now;
  logic        scheme_now;
  logic [19:0] cost1_now;
  logic [19:0] cost2_now;
  logic [8:0]  present;
  logic [8:0]  checkpoint;
  logic [8:0]  active;
  logic [8:0][2:0] prefix_bytes;
  logic [8:0]  closes;
  logic        any_close;
  logic [3:0]  close_slot;
  logic [3:0]  end_slot;
  logic [22:0] bytes_left_next;
  logic        switch_scheme;
  logic        remaining;
  logic [8:0]  slot_mask;
  logic        finish;
  logic        quick;
  logic        quick_close;
  logic [8:0]  first_close;
  logic [8:0]  later_slot;
  logic        switch_taken;
  logic [8:0]  slot_scheme;

  // a window close normally costs no cycle, because every slot decides its own scheme switch
  // in parallel; a narrow window or nearly saturated costs fall back to three more cycles, the
  // first sending the symbols up to the close, the second settling the costs and the third
  // deciding the scheme from them
  localparam logic [1:0] PHASE_RUN = 2'd0;
  localparam logic [1:0] PHASE_CLOSE = 2'd1;
  localparam logic [1:0] PHASE_SETTLE = 2'd2;
  localparam logic [1:0] PHASE_DECIDE = 2'd3;

  assign running = phase == PHASE_RUN;
  assign closing = phase == PHASE_CLOSE;
  assign settling = phase == PHASE_SETTLE;
  assign deciding = phase == PHASE_DECIDE;
  assign group_start = resume == 4'd0;
  assign reset_now = group_start && head_reset;
  assign scheme_now = reset_now ? 1'b0 : scheme_state;

  // the costs of the last group are added one cycle late, off the slot logic
  always_comb begin
    logic [20:0] sum;
    sum = {1'b0, cost1} + 21'(pending_cost1);
    cost1_sum = sum[20] ? '1 : sum[19:0];
    sum = {1'b0, cost2} + 21'(pending_cost2);
    cost2_sum = sum[20] ? '1 : sum[19:0];
  end

  assign cost1_now = reset_now ? 20'd0 : cost1_sum;
  assign cost2_now = reset_now ? 20'd0 : cost2_sum;

  // slot t: even slots are match ends before lane t/2, odd slots are lanes
  logic [8:0][4:0] add_cost1;
  logic [8:0][3:0] add_cost2;

  always_comb begin
    for (int t = 0; t < 9; t++) begin
      add_cost1[t] = '0;
      add_cost2[t] = '0;
      if (t % 2 == 0) begin
        logic [8:0] length;
        length = head_close_length[t/2];
        present[t] = head_close_valid[t/2];
        checkpoint[t] = head_close_valid[t/2];
        if (length <= 9'd3) begin
          add_cost1[t] = 5'd13;
        end else if (length <= 9'd7) begin
          add_cost1[t] = 5'd15;
        end else if (length <= 9'd15) begin
          add_cost1[t] = 5'd17;
        end else if (length <= 9'd31) begin
          add_cost1[t] = 5'd19;
        end else begin
          add_cost1[t] = 5'd23;
        end
      end else begin
        logic [7:0] value;
        value = head_bytes[8*(t/2) +: 8];
        present[t] = head_lane_kind[t/2] != KIND_NONE;
        checkpoint[t] = head_lane_kind[t/2] == KIND_LITERAL;
        add_cost1[t] = checkpoint[t] ? 5'd9 : 5'd0;
        add_cost2[t] = (value == 8'hff) ? 4'd9 : 4'd8;
      end
      active[t] = present[t] && (4'(t) >= resume);
    end
  end

  // lane bytes up to each slot, as small parallel counts
  always_comb begin
    for (int t = 0; t < 9; t++) begin
      prefix_bytes[t] = '0;
      for (int k = 0; k < 4; k++) begin
        if (2 * k + 1 <= t) begin
          prefix_bytes[t] = prefix_bytes[t] + 3'(active[2*k+1]);
        end
      end
    end
  end

  // totals up to the end slot, as adder trees
  logic [8:0][4:0] taken_cost1;
  logic [3:0][3:0] taken_cost2;
  logic [3:0]      taken_bytes;
  logic [6:0]      total_cost1;
  logic [5:0]      total_cost2;
  logic [2:0]      total_bytes;

  always_comb begin
    for (int t = 0; t < 9; t++) begin
      logic taken;
      taken = active[t] && (closing ? 4'(t) <= close_at : (!any_close || later_slot[t]));
      taken_cost1[t] = taken ? add_cost1[t] : 5'd0;
      if (t % 2 == 1) begin
        taken_cost2[t/2] = taken ? add_cost2[t] : 4'd0;
        taken_bytes[t/2] = taken;
      end
    end
  end

  assign total_cost1 = ((7'(taken_cost1[0]) + 7'(taken_cost1[1])) + (7'(taken_cost1[2]) + 7'(taken_cost1[3])))
    + ((7'(taken_cost1[4]) + 7'(taken_cost1[5])) + (7'(taken_cost1[6]) + 7'(taken_cost1[7])))
    + 7'(taken_cost1[8]);
  assign total_cost2 = (6'(taken_cost2[0]) + 6'(taken_cost2[1])) + (6'(taken_cost2[2]) + 6'(taken_cost2[3]));
  assign total_bytes = (3'(taken_bytes[0]) + 3'(taken_bytes[1])) + (3'(taken_bytes[2]) + 3'(taken_bytes[3]));

  // bytes_left is the window size less the bytes counted so far, with the last group's
  // bytes still pending
  logic [4:0] within_reach;

  always_comb begin
    for (int m = 0; m < 5; m++) begin
      if (reset_now) begin
        within_reach[m] = window_seen <= 16'(m);
      end else begin
        within_reach[m] = bytes_left[22] || (bytes_left <= 23'(m) + 23'(pending_bytes));
      end
    end
    for (int t = 0; t < 9; t++) begin
      closes[t] = running && (window_seen != 16'd0) && active[t] && checkpoint[t]
        && within_reach[prefix_bytes[t]];
    end
    any_close = |closes;
    close_slot = 4'd0;
    for (int t = 8; t >= 0; t--) begin
      if (closes[t]) begin
        close_slot = 4'(t);
      end
    end
    later_slot[0] = 1'b0;
    for (int t = 1; t < 9; t++) begin
      later_slot[t] = later_slot[t-1] || closes[t-1];
    end
    first_close = closes & ~later_slot;
  end

  // one close per group at most once the window exceeds a group, and costs far below
  // saturation keep the lead exact
  assign quick = (window_seen > 16'd4) && (cost1[19:18] != 2'b11) && (cost2[19:18] != 2'b11);
  assign quick_close = running && any_close && quick;

  // lead of the costs over the other scheme and the margin, before this group
  logic signed [22:0] lead1;
  logic signed [22:0] lead2;
  logic [8:0][9:0]    prefix_delta;
  logic [8:0]         slot_switch;

  assign lead1 = 23'(cost1_now) - 23'(cost2_now) - 23'(margin);
  assign lead2 = 23'(cost2_now) - 23'(cost1_now) - 23'(margin);

  always_comb begin
    logic signed [9:0] sum;
    sum = '0;
    for (int t = 0; t < 9; t++) begin
      if (active[t]) begin
        sum = sum + 10'(add_cost1[t]) - 10'(add_cost2[t]);
      end
      prefix_delta[t] = sum;
    end
  end

  // a lead beyond the reach of any group decides alone, so each slot adds only ten bits
  logic lead1_high;
  logic lead1_low;
  logic lead2_high;
  logic lead2_low;

  assign lead1_high = !lead1[22] && (lead1[21:9] != '0);
  assign lead1_low = lead1[22] && (lead1[21:9] != '1);
  assign lead2_high = !lead2[22] && (lead2[21:9] != '0);
  assign lead2_low = lead2[22] && (lead2[21:9] != '1);

  always_comb begin
    for (int t = 0; t < 9; t++) begin
      logic signed [10:0] gain1;
      logic signed [10:0] gain2;
      gain1 = 11'(signed'(lead1[9:0])) + 11'(signed'(prefix_delta[t]));
      gain2 = 11'(signed'(lead2[9:0])) - 11'(signed'(prefix_delta[t]));
      if (!scheme_now) begin
        slot_switch[t] = !scheme1_only && (lead1_high || (!lead1_low && gain1 > 0));
      end else begin
        slot_switch[t] = scheme1_only || lead2_high || (!lead2_low && gain2 > 0);
      end
    end
    switch_taken = quick_close && |(first_close & slot_switch);
    for (int t = 0; t < 9; t++) begin
      slot_scheme[t] = scheme_now ^ (switch_taken && later_slot[t]);
    end
  end

  assign end_slot = closing ? close_at : 4'd8;

  // a new window size is folded in during a cycle in which no group is taken
  logic        window_changed;
  logic [22:0] bytes_shifted;

  assign window_changed = window_delta != 17'd0;
  assign bytes_shifted = bytes_left + {{6{window_delta[16]}}, window_delta};

  always_comb begin
    if (reset_now) begin
      bytes_left_next = 23'(window_seen);
    end else if (bytes_left[22:21] == 2'b10) begin
      // the count stops far below any window size, where it no longer changes a decision
      bytes_left_next = bytes_left;
    end else begin
      bytes_left_next = bytes_left - 23'(pending_bytes);
    end
  end

  always_comb begin
    if (!scheme_state) begin
      switch_scheme = !scheme1_only && ({1'b0, cost1} > {1'b0, cost2} + 21'(margin));
    end else begin
      switch_scheme = scheme1_only || ({1'b0, cost2} > {1'b0, cost1} + 21'(margin));
    end
    switch_scheme = switch_scheme && deciding;
  end

  always_comb begin
    for (int t = 0; t < 9; t++) begin
      slot_mask[t] = (running || closing) && active[t] && 4'(t) <= end_slot;
    end
  end

  assign remaining = |active;
  assign finish = deciding ? !remaining : (running && (!any_close || quick));

  // symbol fields, left aligned
  logic [4:0][22:0] symbol_close_bits;
  logic [4:0][4:0]  symbol_close_size;
  logic [3:0][21:0] symbol_lane_bits;
  logic [3:0][4:0]  symbol_lane_size;
  logic [12:0]      switch_code;

  assign switch_code = scheme_now ? CONTROL_SCHEME1 : CONTROL_SCHEME2;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      logic [8:0] length;
      logic [9:0] displacement;
      length = head_close_length[k];
      displacement = head_close_displacement[k];
      if (length <= 9'd3) begin
        symbol_close_bits[k] = {1'b1, 2'(length - 9'd2), displacement, 10'd0};
        symbol_close_size[k] = 5'd13;
      end else if (length <= 9'd7) begin
        symbol_close_bits[k] = {1'b1, 2'b10, 2'(length - 9'd4), displacement, 8'd0};
        symbol_close_size[k] = 5'd15;
      end else if (length <= 9'd15) begin
        symbol_close_bits[k] = {1'b1, 3'b110, 3'(length - 9'd8), displacement, 6'd0};
        symbol_close_size[k] = 5'd17;
      end else if (length <= 9'd31) begin
        symbol_close_bits[k] = {1'b1, 4'b1110, 4'(length - 9'd16), displacement, 4'd0};
        symbol_close_size[k] = 5'd19;
      end else begin
        symbol_close_bits[k] = {1'b1, 4'b1111, 8'(length - 9'd32), displacement};
        symbol_close_size[k] = 5'd23;
      end
      if (!slot_mask[2*k] || slot_scheme[2*k]) begin
        symbol_close_bits[k] = '0;
        symbol_close_size[k] = 5'd0;
      end
    end

    for (int k = 0; k < 4; k++) begin
      logic [7:0] value;
      logic [8:0] lane;
      logic [3:0] size;
      value = head_bytes[8*k +: 8];
      if (!slot_mask[2*k+1]) begin
        lane = '0;
        size = 4'd0;
      end else if (slot_scheme[2*k+1]) begin
        lane = {value, 1'b0};
        size = (value == 8'hff) ? 4'd9 : 4'd8;
      end else if (head_lane_kind[k] == KIND_LITERAL) begin
        lane = {1'b0, value};
        size = 4'd9;
      end else begin
        lane = '0;
        size = 4'd0;
      end

      // a switch after close k goes ahead of lane k, one after lane k behind it
      if (switch_taken && first_close[2*k]) begin
        symbol_lane_bits[k] = {switch_code, lane};
        symbol_lane_size[k] = 5'd13 + 5'(size);
      end else if (switch_taken && first_close[2*k+1]) begin
        symbol_lane_bits[k] = {lane, 13'd0} | ({switch_code, 9'd0} >> size);
        symbol_lane_size[k] = 5'd13 + 5'(size);
      end else begin
        symbol_lane_bits[k] = {lane, 13'd0};
        symbol_lane_size[k] = 5'(size);
      end
    end
  end

  // field stage
  logic        fields_valid;
  logic        fields_ready;
  logic        fire;
  logic        emit;
  logic        fields_reset;
  logic        fields_mark;
  logic        fields_scheme;
  logic        fields_switch;
  logic        fields_end;
  logic        fields_record;
  logic [4:0][22:0] close_bits;
  logic [4:0][4:0]  close_size;
  logic [3:0][21:0] lane_bits;
  logic [3:0][4:0]  lane_size;

  logic        vector_valid;
  logic        vector_ready;

  assign fields_ready = !fields_valid || vector_ready;
  assign fire = (occupancy != 2'd0 || push) && fields_ready && !window_changed;
  assign pop = fire && finish;
  assign emit = !(running && any_close && !quick) && !settling;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scheme_state <= 1'b0;
      cost1 <= '0;
      cost2 <= '0;
      pending_cost1 <= '0;
      pending_cost2 <= '0;
      resume <= '0;
      phase <= PHASE_RUN;
      close_at <= '0;
      fields_valid <= 1'b0;
    end else begin
      if (fire && deciding) begin
        scheme_state <= scheme_state ^ switch_scheme;
        cost1 <= '0;
        cost2 <= '0;
        pending_cost1 <= '0;
        pending_cost2 <= '0;
        phase <= PHASE_RUN;
        resume <= finish ? 4'd0 : resume;
      end else if (fire && settling) begin
        cost1 <= cost1_sum;
        cost2 <= cost2_sum;
        pending_cost1 <= '0;
        pending_cost2 <= '0;
        phase <= PHASE_DECIDE;
      end else if (fire && closing) begin
        scheme_state <= scheme_now;
        cost1 <= cost1_now;
        cost2 <= cost2_now;
        pending_cost1 <= total_cost1;
        pending_cost2 <= total_cost2;
        phase <= PHASE_SETTLE;
        resume <= close_at + 4'd1;
      end else if (fire && quick_close) begin
        scheme_state <= scheme_now ^ switch_taken;
        cost1 <= '0;
        cost2 <= '0;
        pending_cost1 <= total_cost1;
        pending_cost2 <= total_cost2;
        resume <= 4'd0;
      end else if (fire) begin
        // a close found here is sent next cycle, so only the pending costs fold in now
        scheme_state <= scheme_now;
        cost1 <= cost1_now;
        cost2 <= cost2_now;
        pending_cost1 <= any_close ? 7'd0 : total_cost1;
        pending_cost2 <= any_close ? 6'd0 : total_cost2;
        phase <= any_close ? PHASE_CLOSE : PHASE_RUN;
        close_at <= close_slot;
        resume <= any_close ? resume : 4'd0;
      end
      if (fields_ready) begin
        fields_valid <= fire && emit;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bytes_left <= '0;
      pending_bytes <= '0;
      window_seen <= '0;
      window_delta <= '0;
    end else begin
      window_seen <= window;
      window_delta <= {1'b0, window} - {1'b0, window_seen};
      if (window_changed) begin
        bytes_left <= bytes_shifted;
      end else if (fire && closing) begin
        bytes_left <= 23'(window_seen);
        pending_bytes <= '0;
      end else if (fire && quick_close) begin
        bytes_left <= 23'(window_seen);
        pending_bytes <= total_bytes;
      end else if (fire && running) begin
        bytes_left <= bytes_left_next;
        pending_bytes <= total_bytes;
      end
    end
  end

  logic gclk_fields;

  kce_clock_gate u_gate_fields (
    .clk         (clk),
    .enable      (fire && emit),
    .test_enable (scan_en),
    .gclk        (gclk_fields)
  );

  always_ff @(posedge gclk_fields) begin
    fields_reset <= reset_now;
    fields_mark <= group_start && head_mark;
    fields_scheme <= deciding ? scheme_state : scheme_now;
    fields_switch <= switch_scheme || (switch_taken && first_close[8]);
    fields_end <= finish && (head_last || head_mark);
    fields_record <= finish && head_last && !head_mark;
    close_bits <= symbol_close_bits;
    close_size <= symbol_close_size;
    lane_bits <= symbol_lane_bits;
    lane_size <= symbol_lane_size;
  end

  // merge the fields
  logic [3:0][47:0] chunk_bits;
  logic [3:0][5:0]  chunk_size;
  logic [79:0]      low_pair;
  logic [79:0]      high_pair;
  logic [6:0]       low_pair_size;
  logic [6:0]       high_pair_size;
  logic [127:0]     body_bits;
  logic [7:0]       body_size;
  logic [63:0]      tail_bits;
  logic [6:0]       tail_size;
  logic [12:0]      switch_bits;
  logic [63:0]      pre_bits;
  logic [5:0]       pre_size;
  logic [127:0]     vector_bits_next;
  logic [7:0]       vector_size_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      chunk_bits[k] = {close_bits[k], 25'd0} | ({lane_bits[k], 26'd0} >> close_size[k]);
      chunk_size[k] = 6'(close_size[k]) + 6'(lane_size[k]);
    end
  end

  assign low_pair = {chunk_bits[0], 32'd0} | ({chunk_bits[1], 32'd0} >> chunk_size[0]);
  assign low_pair_size = 7'(chunk_size[0]) + 7'(chunk_size[1]);
  assign high_pair = {chunk_bits[2], 32'd0} | ({chunk_bits[3], 32'd0} >> chunk_size[2]);
  assign high_pair_size = 7'(chunk_size[2]) + 7'(chunk_size[3]);
  assign body_bits = {low_pair, 48'd0} | ({high_pair, 48'd0} >> low_pair_size);
  assign body_size = 8'(low_pair_size) + 8'(high_pair_size);

  assign switch_bits = fields_scheme ? CONTROL_SCHEME1 : CONTROL_SCHEME2;

  always_comb begin
    logic [63:0] after_close;
    logic [6:0]  after_close_size;
    after_close = {close_bits[4], 41'd0};
    after_close_size = 7'(close_size[4]);
    if (fields_switch) begin
      after_close = after_close | ({switch_bits, 51'd0} >> after_close_size);
      after_close_size = after_close_size + 7'd13;
    end
    if (fields_record) begin
      after_close = after_close | ({CONTROL_END, 51'd0} >> after_close_size);
      after_close_size = after_close_size + 7'd13;
    end
    tail_bits = after_close;
    tail_size = after_close_size;
  end

  always_comb begin
    pre_bits = '0;
    pre_size = 6'd0;
    if (fields_reset) begin
      pre_bits = {CONTROL_RESET1, CONTROL_SCHEME1, 38'd0};
      pre_size = 6'd26;
    end
    if (fields_mark) begin
      pre_bits = pre_bits | ({CONTROL_MARK, 51'd0} >> pre_size);
      pre_size = pre_size + 6'd13;
    end
  end

  always_comb begin
    logic [7:0] tail_offset;
    tail_offset = 8'(pre_size) + body_size;
    vector_bits_next = {pre_bits, 64'd0} | (body_bits >> pre_size)
      | ({tail_bits, 64'd0} >> tail_offset);
    vector_size_next = tail_offset + 8'(tail_size);
  end

  // vector stage
  logic [127:0] vector_bits;
  logic [7:0]   vector_size;
  logic         vector_end;
  logic         vector_record;
  logic         append;
  logic         gclk_vector;

  assign vector_ready = !vector_valid || append;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_valid <= 1'b0;
    end else if (vector_ready) begin
      vector_valid <= fields_valid;
    end
  end

  kce_clock_gate u_gate_vector (
    .clk         (clk),
    .enable      (vector_ready && fields_valid),
    .test_enable (scan_en),
    .gclk        (gclk_vector)
  );

  always_ff @(posedge gclk_vector) begin
    vector_bits <= vector_bits_next;
    vector_size <= vector_size_next;
    vector_end <= fields_end;
    vector_record <= fields_record;
  end

  // output bit buffer, first bit at the top
  logic [BUFFER_BITS-1:0] buffer_bits;
  logic [7:0]             fill;
  logic                   end_valid;
  logic [4:0]             end_bytes;
  logic                   end_record;
  logic                   load_beat;
  logic                   beat_ready;
  logic [3:0]             beat_bytes;
  logic                   beat_last;
  logic                   take;
  logic [8:0]             appended_fill;
  logic [8:0]             padded_fill;
  logic [BUFFER_BITS-1:0] merged_bits;
  logic [BUFFER_BITS-1:0] buffer_next;
  logic [7:0]             fill_next;

  assign load_beat = !m_axis_tvalid || m_axis_tready;

  // at most one packet end waits in the buffer
  assign appended_fill = 9'(fill) + 9'(vector_size);
  assign padded_fill = (appended_fill + 9'd7) & 9'h1f8;
  assign append = vector_valid && (appended_fill <= 9'(BUFFER_BITS)) && !(vector_end && end_valid);

  assign merged_bits = buffer_bits
    | (append ? ({vector_bits, 64'd0} >> fill) : '0);

  // a beat may take bits appended in the same cycle
  logic [8:0] merged_fill;
  logic       merged_end;
  logic [4:0] merged_end_bytes;

  assign merged_fill = append ? (vector_end ? padded_fill : appended_fill) : 9'(fill);
  assign merged_end = end_valid || (append && vector_end);
  assign merged_end_bytes = end_valid ? end_bytes : 5'(padded_fill[8:3]);

  always_comb begin
    beat_ready = 1'b0;
    beat_bytes = 4'd8;
    beat_last = 1'b0;
    if (merged_end) begin
      beat_ready = 1'b1;
      if (merged_end_bytes <= 5'd8) begin
        beat_bytes = 4'(merged_end_bytes);
        beat_last = 1'b1;
      end
    end else if (merged_fill >= 9'd64) begin
      beat_ready = 1'b1;
    end
  end

  assign take = load_beat && beat_ready;

  always_comb begin
    buffer_next = take ? (merged_bits << (8 * beat_bytes)) : merged_bits;
    fill_next = 8'(merged_fill - (take ? 9'(8 * beat_bytes) : 9'd0));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_bits <= '0;
      fill <= '0;
      end_valid <= 1'b0;
      end_bytes <= '0;
      end_record <= 1'b0;
    end else begin
      buffer_bits <= buffer_next;
      fill <= fill_next;
      if (append && vector_end) begin
        end_record <= vector_record;
      end
      end_valid <= merged_end && !(take && beat_last);
      end_bytes <= merged_end_bytes - (take ? 5'(beat_bytes) : 5'd0);
    end
  end

  // output beat, on the free-running clock so that the port is idle from the start of a reset
  logic       beat_record;
  logic [3:0] sent_bytes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tkeep <= '0;
      m_axis_tlast <= 1'b0;
      beat_record <= 1'b0;
      sent_bytes <= '0;
    end else if (load_beat) begin
      m_axis_tvalid <= take;
      m_axis_tlast <= take && beat_last;
      beat_record <= take && beat_last && (end_valid ? end_record : vector_record);
      sent_bytes <= take ? beat_bytes : 4'd0;
      for (int b = 0; b < 8; b++) begin
        m_axis_tkeep[b] <= take && (4'(b) < beat_bytes);
        m_axis_tdata[8*b +: 8] <= (take && 4'(b) < beat_bytes)
          ? merged_bits[BUFFER_BITS-1-8*b -: 8] : 8'd0;
      end
    end
  end

  assign out_bytes_inc = (m_axis_tvalid && m_axis_tready) ? sent_bytes : 4'd0;
  assign record_out = m_axis_tvalid && m_axis_tready && beat_record;
  assign scheme2 = scheme_state;

endmodule
