module kce_head #(
  parameter int DEPTH = 12
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  advance,
  input  logic                  s1_valid,
  input  logic [15:0]           s1_pos,
  input  logic [2:0]            s1_count,
  input  logic [3:0]            s1_avail,
  input  logic                  s1_first,
  input  logic                  s1_last,
  input  logic                  s1_reset,
  input  logic                  s1_mark,
  input  logic [3:0][10:0]      s1_hash,
  input  logic [3:0]            s1_hash_ok,
  output logic                  s1_hold,
  output logic                  clear_busy,
  output logic                  scrub_bubble_req,
  output logic [15:0]           s2_pos,
  output logic                  s2_reset,
  output logic                  s3_valid,
  output logic [15:0]           s3_pos,
  output logic [2:0]            s3_count,
  output logic [3:0]            s3_avail,
  output logic                  s3_first,
  output logic                  s3_last,
  output logic                  s3_reset,
  output logic                  s3_mark,
  output logic [3:0]            s3_forward,
  output logic [3:0][1:0]       s3_source,
  output logic [3:0]            s3_granted,
  output logic [3:0][1:0]       s3_bank,
  output logic [3:0]            s3_port,
  output logic [3:0]            s3_queue_hit,
  output logic [3:0][15:0]      s3_queue_value,
  output logic [3:0][1:0][15:0] s3_head_data
);

  localparam int ENTRY_BITS = $clog2(DEPTH);
  localparam logic [15:0] CLEAR_MARKER = 16'hF800;
  localparam logic [15:0] STALE_AGE = 16'd1024;
  localparam logic [15:0] STALE_OFFSET = 16'd2048;

  // 32,768 / 512 = 64 positions per visit, less 3 of overshoot and 8 from the two groups still in flight
  localparam logic [6:0] SCRUB_URGENT = 7'd53;

  typedef enum logic [1:0] {
    SCRUB_READ,
    SCRUB_WAIT,
    SCRUB_CHECK,
    SCRUB_WRITE
  } scrub_state_t;

  logic advance_clk;

  kce_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (advance_clk)
  );

  // clear pass
  logic [7:0] clear_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_count <= '0;
    end else if (clear_busy) begin
      clear_count <= clear_count + 8'd1;
      clear_busy <= clear_count != 8'hFF;
    end
  end

  // stage 2 and stage 3 tokens
  logic             s2_valid;
  logic [2:0]       s2_count;
  logic [3:0]       s2_avail;
  logic             s2_first;
  logic             s2_last;
  logic             s2_mark;
  logic [3:0]       s2_forward;
  logic [3:0][1:0]  s2_source;
  logic [3:0]       s2_granted;
  logic [3:0][1:0]  s2_bank;
  logic [3:0]       s2_port;
  logic [3:0]       s2_queue_hit;
  logic [3:0][15:0] s2_queue_value;
  logic [15:0]      head_position;

  // lanes of the stage 1 group
  logic [3:0][1:0] bank;
  logic [3:0][8:0] index;
  logic [3:0]      forward;
  logic [3:0][1:0] source;
  logic [3:0][1:0] newest;
  logic [3:0]      leader;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank[k] = s1_hash[k][1:0];
      index[k] = s1_hash[k][10:2];
      forward[k] = 1'b0;
      source[k] = 2'd0;
      newest[k] = 2'(k);
      for (int j = 0; j < 4; j++) begin
        if (s1_hash_ok[j] && s1_hash_ok[k] && s1_hash[j] == s1_hash[k]) begin
          if (j < k) begin
            forward[k] = 1'b1;
            source[k] = 2'(j);
          end
          if (j > k) begin
            newest[k] = 2'(j);
          end
        end
      end
      leader[k] = s1_hash_ok[k] && !forward[k];
    end
  end

  // read grants
  logic [3:0][1:0] rank;
  logic [3:0]      granted;
  logic [3:0]      port;
  logic [3:0]      read_a;
  logic [3:0]      read_b;
  logic [3:0][8:0] read_a_index;
  logic [3:0][8:0] read_b_index;
  logic [3:0][1:0] read_count;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rank[k] = 2'd0;
      for (int j = 0; j < k; j++) begin
        if (leader[j] && bank[j] == bank[k] && rank[k] != 2'd3) begin
          rank[k] = rank[k] + 2'd1;
        end
      end
      granted[k] = leader[k] && rank[k] < 2'd2;
      port[k] = rank[k][0];
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_a[b] = 1'b0;
      read_b[b] = 1'b0;
      read_a_index[b] = '0;
      read_b_index[b] = '0;
      for (int k = 0; k < 4; k++) begin
        if (granted[k] && bank[k] == 2'(b)) begin
          if (port[k]) begin
            read_b[b] = 1'b1;
            read_b_index[b] = index[k];
          end else begin
            read_a[b] = 1'b1;
            read_a_index[b] = index[k];
          end
        end
      end
      read_count[b] = 2'(read_a[b]) + 2'(read_b[b]);
    end
  end

  // write queues
  logic [3:0][DEPTH-1:0]       queue_valid;
  logic [3:0][DEPTH-1:0][8:0]  queue_index;
  logic [3:0][DEPTH-1:0][15:0] queue_value;
  logic [3:0][ENTRY_BITS-1:0]  queue_pointer;

  // entry scans as independent reductions, which stay shallow, rather than carry chains
  function automatic logic several(logic [DEPTH-1:0] request);
    logic found;
    found = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = i + 1; j < DEPTH; j++) begin
        found = found || (request[i] && request[j]);
      end
    end
    return found;
  endfunction

  function automatic logic [DEPTH-1:0] lowest(logic [DEPTH-1:0] request);
    logic [DEPTH-1:0] found;
    for (int e = 0; e < DEPTH; e++) begin
      found[e] = request[e] && (request & DEPTH'((1 << e) - 1)) == '0;
    end
    return found;
  endfunction

  function automatic logic [DEPTH-1:0] second_lowest(logic [DEPTH-1:0] request);
    logic [DEPTH-1:0] found;
    for (int e = 0; e < DEPTH; e++) begin
      logic [DEPTH-1:0] below;
      below = request & DEPTH'((1 << e) - 1);
      found[e] = request[e] && below != '0 && !several(below);
    end
    return found;
  endfunction

  // queue lookup, compares first and the lane bank last
  logic [3:0][3:0]            lane_bank;
  logic [3:0][DEPTH-1:0][3:0] entry_match;
  logic [3:0][DEPTH-1:0][3:0] entry_hit;
  logic [3:0][3:0]            bank_match;
  logic [3:0]                 queue_hit;
  logic [3:0][15:0]           queue_hit_value;
  logic [3:0][15:0]           insert_value;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int b = 0; b < 4; b++) begin
        lane_bank[k][b] = s1_hash_ok[k] && bank[k] == 2'(b);
      end
    end
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 4; k++) begin
        bank_match[b][k] = 1'b0;
        for (int e = 0; e < DEPTH; e++) begin
          entry_match[b][e][k] = queue_valid[b][e] && queue_index[b][e] == index[k];
          entry_hit[b][e][k] = entry_match[b][e][k] && lane_bank[k][b];
          bank_match[b][k] = bank_match[b][k] || entry_match[b][e][k];
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      queue_hit[k] = 1'b0;
      queue_hit_value[k] = '0;
      for (int b = 0; b < 4; b++) begin
        queue_hit[k] = queue_hit[k] || (lane_bank[k][b] && bank_match[b][k]);
        for (int e = 0; e < DEPTH; e++) begin
          if (entry_hit[b][e][k]) begin
            queue_hit_value[k] = queue_hit_value[k] | queue_value[b][e];
          end
        end
      end
      insert_value[k] = s1_pos + 16'(newest[k]);
    end
  end

  // free entries in entry order
  logic [3:0][3:0][DEPTH-1:0] free_slot;
  logic [3:0][3:0]            room;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [DEPTH-1:0] remaining;
      remaining = ~queue_valid[b];
      for (int m = 0; m < 4; m++) begin
        free_slot[b][m] = lowest(remaining);
        room[b][m] = free_slot[b][m] != '0;
        remaining = remaining & ~free_slot[b][m];
      end
    end
  end

  // New entries take the free entries of their bank in lane order. Both the slot choice
  // and the hold use a thermometer of the new entries so far, never a sum.
  logic [3:0][3:0]            bank_new;
  logic [3:0][3:0]            need;
  logic [3:0][DEPTH-1:0][3:0] place;
  logic [3:0]                 hold_bank;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      need[b] = '0;
      for (int k = 0; k < 4; k++) begin
        logic [DEPTH-1:0] slot;
        bank_new[b][k] = leader[k] && lane_bank[k][b] && !bank_match[b][k];
        slot = free_slot[b][0];
        for (int m = 1; m < 4; m++) begin
          if (need[b][m - 1]) begin
            slot = free_slot[b][m];
          end
        end
        for (int e = 0; e < DEPTH; e++) begin
          place[b][e][k] = bank_new[b][k] && slot[e];
        end
        if (bank_new[b][k]) begin
          need[b] = {need[b][2:0], 1'b1};
        end
      end
      hold_bank[b] = (need[b] & ~room[b]) != 4'd0;
    end
  end

  // An entry that a lane of the stage 1 group hits is never drained, so a merge never
  // lands on an entry that is leaving, and a drain never meets a read of its own entry.
  // A slot freed by a drain is taken no earlier than the next edge, which keeps the hold
  // free of the port budget.
  logic [3:0][DEPTH-1:0] drainable;
  logic [3:0][DEPTH-1:0] drain_first;
  logic [3:0][DEPTH-1:0] drain_second;
  logic [3:0][1:0]       drainable_count;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [DEPTH-1:0] ahead;
      logic [DEPTH-1:0] upper;
      logic [DEPTH-1:0] lower;
      logic [DEPTH-1:0] lower_first;
      for (int e = 0; e < DEPTH; e++) begin
        drainable[b][e] = queue_valid[b][e] && entry_hit[b][e] == 4'd0;
        ahead[e] = ENTRY_BITS'(e) >= queue_pointer[b];
      end

      // round robin from the pointer
      upper = drainable[b] & ahead;
      lower = drainable[b] & ~ahead;
      lower_first = lowest(lower);
      drain_first[b] = upper != '0 ? lowest(upper) : lower_first;
      if (several(upper)) begin
        drain_second[b] = second_lowest(upper);
      end else if (upper != '0) begin
        drain_second[b] = lower_first;
      end else begin
        drain_second[b] = second_lowest(lower);
      end
      if (several(drainable[b])) begin
        drainable_count[b] = 2'd2;
      end else begin
        drainable_count[b] = 2'(drainable[b] != '0);
      end
    end
  end

  // scrubber state
  scrub_state_t [3:0] scrub_state;
  logic [3:0][8:0]    scrub_index;
  logic [3:0]         scrub_touched;
  logic [3:0]         scrub_stale;
  logic [3:0][6:0]    scrub_credit;
  logic [3:0]         scrub_urgent;
  logic [3:0]         scrub_in_queue;
  logic [3:0]         scrub_wants;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      scrub_in_queue[b] = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        if (queue_valid[b][e] && queue_index[b][e] == scrub_index[b]) begin
          scrub_in_queue[b] = 1'b1;
        end
      end
      scrub_urgent[b] = scrub_credit[b] >= SCRUB_URGENT;
      scrub_wants[b] = !scrub_in_queue[b] && (scrub_state[b] == SCRUB_READ || (scrub_state[b] == SCRUB_WRITE && !scrub_touched[b]));
    end
  end

  assign scrub_bubble_req = |scrub_urgent;

  // port budget
  function automatic logic [1:0] drain_limit(logic [1:0] free_ports, logic [1:0] available, logic scrub_first);
    logic [1:0] ports;
    ports = free_ports - 2'(scrub_first && free_ports != 2'd0);
    return ports < available ? ports : available;
  endfunction

  logic            leave;
  logic [3:0][1:0] free_ports;
  logic [3:0][1:0] leave_drains;
  logic [3:0][1:0] stay_drains;
  logic [3:0][1:0] drain_count;
  logic [3:0]      leave_slot;
  logic [3:0]      stay_slot;
  logic [3:0]      scrub_slot;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      leave_drains[b] = clear_busy ? 2'd0 : drain_limit(2'd2 - read_count[b], drainable_count[b], scrub_urgent[b] && scrub_wants[b]);
      stay_drains[b] = clear_busy ? 2'd0 : drain_limit(2'd2, drainable_count[b], scrub_urgent[b] && scrub_wants[b]);
      leave_slot[b] = !clear_busy && scrub_wants[b] && read_count[b] != 2'd2
                      && (scrub_urgent[b] || 2'd2 - read_count[b] > leave_drains[b]);
      stay_slot[b] = !clear_busy && scrub_wants[b] && (scrub_urgent[b] || stay_drains[b] != 2'd2);
    end
  end

  // Every register here runs on the advance clock, so leave omits advance and keeps that
  // late input off the queue paths. The bank ports still qualify every access with it.
  assign s1_hold = s1_valid && (clear_busy || |hold_bank);
  assign leave = s1_valid && !s1_hold;

  // both port budgets are ready before the hold is known, so the hold only steers a select
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      free_ports[b] = leave ? 2'd2 - read_count[b] : 2'd2;
      drain_count[b] = leave ? leave_drains[b] : stay_drains[b];
      scrub_slot[b] = leave ? leave_slot[b] : stay_slot[b];
    end
  end

  // drain entries for both outcomes of the hold, selected once it is known
  logic [3:0][DEPTH-1:0]      leave_select;
  logic [3:0][DEPTH-1:0]      stay_select;
  logic [3:0]                 drain_a;
  logic [3:0]                 drain_b;
  logic [3:0][8:0]            first_index;
  logic [3:0][15:0]           first_value;
  logic [3:0][8:0]            second_index;
  logic [3:0][15:0]           second_value;
  logic [3:0][ENTRY_BITS-1:0] first_next;
  logic [3:0][ENTRY_BITS-1:0] second_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      leave_select[b] = '0;
      stay_select[b] = '0;
      if (leave_drains[b] != 2'd0) begin
        leave_select[b] = drain_first[b];
      end
      if (leave_drains[b] == 2'd2) begin
        leave_select[b] = leave_select[b] | drain_second[b];
      end
      if (stay_drains[b] != 2'd0) begin
        stay_select[b] = drain_first[b];
      end
      if (stay_drains[b] == 2'd2) begin
        stay_select[b] = stay_select[b] | drain_second[b];
      end
      first_index[b] = '0;
      first_value[b] = '0;
      second_index[b] = '0;
      second_value[b] = '0;
      first_next[b] = '0;
      second_next[b] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (drain_first[b][e]) begin
          first_index[b] = first_index[b] | queue_index[b][e];
          first_value[b] = first_value[b] | queue_value[b][e];
          first_next[b] = first_next[b] | ENTRY_BITS'((e + 1) % DEPTH);
        end
        if (drain_second[b][e]) begin
          second_index[b] = second_index[b] | queue_index[b][e];
          second_value[b] = second_value[b] | queue_value[b][e];
          second_next[b] = second_next[b] | ENTRY_BITS'((e + 1) % DEPTH);
        end
      end
      drain_a[b] = free_ports[b] == 2'd2 && drain_count[b] != 2'd0;
      drain_b[b] = free_ports[b] == 2'd2 ? drain_count[b] == 2'd2 : drain_count[b] == 2'd1;
    end
  end

  // A held group may fill entries that stay invalid, so only the valid bits and merges
  // wait for the hold.
  logic [3:0][DEPTH-1:0]       next_valid;
  logic [3:0][DEPTH-1:0][8:0]  next_index;
  logic [3:0][DEPTH-1:0][15:0] next_value;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < DEPTH; e++) begin
        logic [3:0]  write_lane;
        logic [8:0]  place_index;
        logic [15:0] write_value;
        place_index = '0;
        write_value = '0;
        for (int k = 0; k < 4; k++) begin
          write_lane[k] = place[b][e][k] || (entry_hit[b][e][k] && leader[k]);
          if (place[b][e][k]) begin
            place_index = place_index | index[k];
          end
          if (write_lane[k]) begin
            write_value = write_value | insert_value[k];
          end
        end
        if (leave) begin
          next_valid[b][e] = (queue_valid[b][e] && !leave_select[b][e]) || place[b][e] != 4'd0;
        end else begin
          next_valid[b][e] = queue_valid[b][e] && !stay_select[b][e];
        end
        next_index[b][e] = place[b][e] != 4'd0 ? place_index : queue_index[b][e];
        next_value[b][e] = place[b][e] != 4'd0 || (leave && write_lane != 4'd0) ? write_value : queue_value[b][e];
      end
    end
  end

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_index <= '0;
      queue_value <= '0;
      queue_pointer <= '0;
    end else begin
      queue_valid <= next_valid;
      queue_index <= next_index;
      queue_value <= next_value;
      for (int b = 0; b < 4; b++) begin
        if (drain_count[b] == 2'd1) begin
          queue_pointer[b] <= first_next[b];
        end
        if (drain_count[b] == 2'd2) begin
          queue_pointer[b] <= second_next[b];
        end
      end
    end
  end

  // bank ports
  logic [3:0]            a_men;
  logic [3:0]            a_wen;
  logic [3:0]            a_ren;
  logic [3:0][8:0]       a_addr;
  logic [3:0][15:0]      a_din;
  logic [3:0][15:0]      a_dout;
  logic [3:0]            b_men;
  logic [3:0]            b_wen;
  logic [3:0]            b_ren;
  logic [3:0][8:0]       b_addr;
  logic [3:0][15:0]      b_din;
  logic [3:0][15:0]      b_dout;
  logic [3:0]            scrub_read;
  logic [3:0]            scrub_write;
  logic [3:0]            scrub_done;
  logic [3:0][8:0]       scrub_next;
  logic [3:0][1:0][15:0] head_data;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      scrub_read[b] = scrub_slot[b] && scrub_state[b] == SCRUB_READ;
      if (leave) begin
        scrub_write[b] = leave_slot[b] && scrub_state[b] == SCRUB_WRITE && !(read_a[b] && read_a_index[b] == scrub_index[b]);
      end else begin
        scrub_write[b] = stay_slot[b] && scrub_state[b] == SCRUB_WRITE;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      a_men[b] = 1'b0;
      a_wen[b] = 1'b0;
      a_ren[b] = 1'b0;
      a_addr[b] = '0;
      a_din[b] = '0;
      b_men[b] = 1'b0;
      b_wen[b] = 1'b0;
      b_ren[b] = 1'b0;
      b_addr[b] = '0;
      b_din[b] = '0;
      if (clear_busy) begin
        a_men[b] = 1'b1;
        a_wen[b] = 1'b1;
        a_addr[b] = {clear_count, 1'b0};
        a_din[b] = CLEAR_MARKER;
        b_men[b] = 1'b1;
        b_wen[b] = 1'b1;
        b_addr[b] = {clear_count, 1'b1};
        b_din[b] = CLEAR_MARKER;
      end else if (advance) begin
        if (leave && read_a[b]) begin
          a_men[b] = 1'b1;
          a_ren[b] = 1'b1;
          a_addr[b] = read_a_index[b];
        end else if (drain_a[b]) begin
          a_men[b] = 1'b1;
          a_wen[b] = 1'b1;
          a_addr[b] = first_index[b];
          a_din[b] = first_value[b];
        end
        if (leave && read_b[b]) begin
          b_men[b] = 1'b1;
          b_ren[b] = 1'b1;
          b_addr[b] = read_b_index[b];
        end else if (drain_b[b]) begin
          b_men[b] = 1'b1;
          b_wen[b] = 1'b1;
          b_addr[b] = free_ports[b] == 2'd2 ? second_index[b] : first_index[b];
          b_din[b] = free_ports[b] == 2'd2 ? second_value[b] : first_value[b];
        end else if (scrub_read[b]) begin
          b_men[b] = 1'b1;
          b_ren[b] = 1'b1;
          b_addr[b] = scrub_index[b];
        end else if (scrub_write[b]) begin
          b_men[b] = 1'b1;
          b_wen[b] = 1'b1;
          b_addr[b] = scrub_index[b];
          b_din[b] = head_position - STALE_OFFSET;
        end
      end
    end
  end

  kce_sram_head u_bank_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_men   (a_men[0]),
    .a_wen   (a_wen[0]),
    .a_ren   (a_ren[0]),
    .a_addr  (a_addr[0]),
    .a_din   (a_din[0]),
    .a_dout  (a_dout[0]),
    .b_men   (b_men[0]),
    .b_wen   (b_wen[0]),
    .b_ren   (b_ren[0]),
    .b_addr  (b_addr[0]),
    .b_din   (b_din[0]),
    .b_dout  (b_dout[0])
  );

  kce_sram_head u_bank_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_men   (a_men[1]),
    .a_wen   (a_wen[1]),
    .a_ren   (a_ren[1]),
    .a_addr  (a_addr[1]),
    .a_din   (a_din[1]),
    .a_dout  (a_dout[1]),
    .b_men   (b_men[1]),
    .b_wen   (b_wen[1]),
    .b_ren   (b_ren[1]),
    .b_addr  (b_addr[1]),
    .b_din   (b_din[1]),
    .b_dout  (b_dout[1])
  );

  kce_sram_head u_bank_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_men   (a_men[2]),
    .a_wen   (a_wen[2]),
    .a_ren   (a_ren[2]),
    .a_addr  (a_addr[2]),
    .a_din   (a_din[2]),
    .a_dout  (a_dout[2]),
    .b_men   (b_men[2]),
    .b_wen   (b_wen[2]),
    .b_ren   (b_ren[2]),
    .b_addr  (b_addr[2]),
    .b_din   (b_din[2]),
    .b_dout  (b_dout[2])
  );

  kce_sram_head u_bank_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_men   (a_men[3]),
    .a_wen   (a_wen[3]),
    .a_ren   (a_ren[3]),
    .a_addr  (a_addr[3]),
    .a_din   (a_din[3]),
    .a_dout  (a_dout[3]),
    .b_men   (b_men[3]),
    .b_wen   (b_wen[3]),
    .b_ren   (b_ren[3]),
    .b_addr  (b_addr[3]),
    .b_din   (b_din[3]),
    .b_dout  (b_dout[3])
  );

  // read data, straight from the macro pins
  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        head_data[b][0] <= a_dout[b];
        head_data[b][1] <= b_dout[b];
      end
    end
  end

  assign s3_head_data = head_data;

  // scrubber
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      scrub_stale[b] = head_position - head_data[b][1] > STALE_AGE;
      scrub_done[b] = 1'b0;
      case (scrub_state[b])
        SCRUB_READ: scrub_done[b] = scrub_in_queue[b];
        SCRUB_CHECK: scrub_done[b] = !scrub_stale[b];
        SCRUB_WRITE: scrub_done[b] = scrub_in_queue[b] || scrub_touched[b] || scrub_write[b];
        default: scrub_done[b] = 1'b0;
      endcase

      // The sweep steps through all 512 entries as a shift sequence (x^9 + x^5 + 1 with the
      // zero state inserted), not a count, so the late done selects a ready value and never
      // becomes the carry input of an adder.
      scrub_next[b] = {scrub_index[b][7:0], scrub_index[b][8] ^ scrub_index[b][4] ^ (scrub_index[b][7:0] == 8'd0)};
    end
  end

  // Scrub reads and writes always use port B, the port that a single granted read leaves free.
  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_state <= {4{SCRUB_READ}};
      scrub_index <= '0;
      scrub_touched <= '0;
      scrub_credit <= '0;
    end else if (!clear_busy) begin
      for (int b = 0; b < 4; b++) begin
        logic [6:0] arrived;
        logic [7:0] credit;
        arrived = s2_valid ? 7'(s2_count) : 7'd0;
        credit = 8'(scrub_credit[b]) + 8'(arrived);
        if (scrub_done[b]) begin
          scrub_credit[b] <= arrived;
        end else begin
          scrub_credit[b] <= credit[7] ? 7'h7F : credit[6:0];
        end

        if (scrub_in_queue[b]) begin
          scrub_touched[b] <= 1'b1;
        end

        if (scrub_done[b]) begin
          scrub_state[b] <= SCRUB_READ;
          scrub_index[b] <= scrub_next[b];
        end else begin
          case (scrub_state[b])
            SCRUB_READ: begin
              if (scrub_read[b]) begin
                scrub_state[b] <= SCRUB_WAIT;
                scrub_touched[b] <= 1'b0;
              end
            end
            SCRUB_WAIT: scrub_state[b] <= SCRUB_CHECK;
            SCRUB_CHECK: scrub_state[b] <= SCRUB_WRITE;
            default: scrub_state[b] <= scrub_state[b];
          endcase
        end
      end
    end
  end

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_pos <= '0;
      s2_count <= '0;
      s2_avail <= '0;
      s2_first <= 1'b0;
      s2_last <= 1'b0;
      s2_reset <= 1'b0;
      s2_mark <= 1'b0;
      s2_forward <= '0;
      s2_source <= '0;
      s2_granted <= '0;
      s2_bank <= '0;
      s2_port <= '0;
      s2_queue_hit <= '0;
      s2_queue_value <= '0;
    end else begin
      s2_valid <= leave;
      s2_pos <= s1_pos;
      s2_count <= s1_count;
      s2_avail <= s1_avail;
      s2_first <= s1_first;
      s2_last <= s1_last;
      s2_reset <= s1_reset;
      s2_mark <= s1_mark;
      s2_forward <= forward;
      s2_source <= source;
      s2_granted <= granted;
      s2_bank <= bank;
      s2_port <= port;
      s2_queue_hit <= queue_hit;
      s2_queue_value <= queue_hit_value;
    end
  end

  // The scrubber's time base follows the stage 2 group. A position reaches a bank only after
  // its group has left stage 2, so the base is never behind a value that a scrub reads.
  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_position <= '0;
    end else if (s2_valid) begin
      head_position <= s2_pos + 16'(s2_count);
    end
  end

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_pos <= '0;
      s3_count <= '0;
      s3_avail <= '0;
      s3_first <= 1'b0;
      s3_last <= 1'b0;
      s3_reset <= 1'b0;
      s3_mark <= 1'b0;
      s3_forward <= '0;
      s3_source <= '0;
      s3_granted <= '0;
      s3_bank <= '0;
      s3_port <= '0;
      s3_queue_hit <= '0;
      s3_queue_value <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_pos <= s2_pos;
      s3_count <= s2_count;
      s3_avail <= s2_avail;
      s3_first <= s2_first;
      s3_last <= s2_last;
      s3_reset <= s2_reset;
      s3_mark <= s2_mark;
      s3_forward <= s2_forward;
      s3_source <= s2_source;
      s3_granted <= s2_granted;
      s3_bank <= s2_bank;
      s3_port <= s2_port;
      s3_queue_hit <= s2_queue_hit;
      s3_queue_value <= s2_queue_value;
    end
  end

endmodule
