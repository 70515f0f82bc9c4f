module kce_input #(
  parameter  int COMPARE_BYTES = 8,
  localparam int WIN = COMPARE_BYTES + 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [31:0]      s_axis_tdata,
  input  logic [3:0]       s_axis_tkeep,
  input  logic             s_axis_tlast,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic             enable,
  input  logic             hist_reset_pending,
  input  logic             file_mark_pending,
  input  logic             clear_busy,
  input  logic             bubble_req,
  input  logic             stall_req,
  input  logic             s1_hold,
  input  logic             advance,
  output logic [8*WIN-1:0] s0_window,
  output logic [2:0]       s0_count,
  output logic [3:0]       s0_avail,
  output logic             s1_load,
  output logic             s1_valid,
  output logic [15:0]      s1_pos,
  output logic [2:0]       s1_count,
  output logic [3:0]       s1_avail,
  output logic [8*WIN-1:0] s1_window,
  output logic             s1_first,
  output logic             s1_last,
  output logic             s1_reset,
  output logic             s1_mark,
  output logic             hist_reset_taken,
  output logic             file_mark_taken,
  output logic [2:0]       in_bytes_inc,
  output logic             record_in,
  output logic             bubble_inc
);

  // three slots beyond a window and a beat keep the input at full rate, because partial
  // beats can otherwise hold the fill level where the registered ready drops every other cycle
  localparam int DEPTH = WIN + 7;

  // a record's last group must load stage 1 at most four edges after its tlast beat. Stage 9
  // follows eight edges later, so this keeps one edge of the 13 cycle bound for a stage 1 hold
  // or File Mark token, which cannot be deferred.
  localparam int DEADLINE = 4;

  logic [DEPTH-1:0][7:0] slot_byte;
  logic [DEPTH-1:0]      slot_end;
  logic [DEPTH-1:0]      slot_empty;
  logic [4:0]            fill;

  logic between;
  logic after_reset;
  logic reset_due;

  // beat packing
  logic            accept;
  logic [3:0][2:0] lane_offset;
  logic [2:0]      beat_bytes;
  logic [3:0][7:0] beat_byte;
  logic            tail_open;

  assign accept = s_axis_tvalid && s_axis_tready;

  always_comb begin
    beat_bytes = '0;
    for (int i = 0; i < 4; i++) begin
      lane_offset[i] = beat_bytes;
      beat_bytes = beat_bytes + 3'(s_axis_tkeep[i]);
    end
  end

  always_comb begin
    beat_byte = '0;
    for (int i = 0; i < 4; i++) begin
      if (s_axis_tkeep[i]) begin
        beat_byte[lane_offset[i][1:0]] = s_axis_tdata[8*i +: 8];
      end
    end
  end

  always_comb begin
    tail_open = 1'b0;
    for (int j = 0; j < DEPTH; j++) begin
      if (5'(j + 1) == fill) begin
        tail_open = !slot_end[j];
      end
    end
  end

  logic [DEPTH-1:0][7:0] merged_byte;
  logic [DEPTH-1:0]      merged_end;
  logic [DEPTH-1:0]      merged_empty;

  // a tlast beat without bytes ends the open record on its last buffered byte, or else
  // stands for an empty record in a slot of its own
  always_comb begin
    merged_byte = slot_byte;
    merged_end = slot_end;
    merged_empty = slot_empty;
    if (accept) begin
      for (int j = 0; j < DEPTH; j++) begin
        for (int n = 0; n < 4 && n <= j; n++) begin
          if (fill == 5'(j - n) && 3'(n) < beat_bytes) begin
            merged_byte[j] = beat_byte[n];
            merged_end[j] = s_axis_tlast && 3'(n + 1) == beat_bytes;
          end
        end
        if (s_axis_tlast && beat_bytes == 3'd0) begin
          if (tail_open && 5'(j + 1) == fill) begin
            merged_end[j] = 1'b1;
          end
          if (!tail_open && 5'(j) == fill) begin
            merged_end[j] = 1'b1;
            merged_empty[j] = 1'b1;
          end
        end
      end
    end
  end

  // group at the head
  logic       end_found;
  logic [3:0] end_index;
  logic       head_empty;
  logic       data_ready;
  logic [3:0] data_avail;
  logic [2:0] data_count;
  logic       data_last;

  always_comb begin
    end_found = 1'b0;
    end_index = 4'(WIN - 1);
    for (int j = WIN - 1; j >= 0; j--) begin
      if (slot_end[j]) begin
        end_found = 1'b1;
        end_index = 4'(j);
      end
    end
  end

  assign head_empty = fill != 5'd0 && slot_empty[0];
  assign data_ready = fill != 5'd0 && !slot_empty[0] && (end_found || fill >= 5'(WIN));
  assign data_avail = end_found ? end_index + 4'd1 : 4'(WIN);
  assign data_count = data_avail > 4'd4 ? 3'd4 : data_avail[2:0];
  assign data_last = end_found && end_index < 4'd4;

  // token offered to stage 1
  logic       mark_token;
  logic       hist_take;
  logic       token_ready;
  logic [2:0] token_count;
  logic [3:0] token_avail;
  logic       token_first;
  logic       token_last;
  logic       token_reset;
  logic [2:0] token_slots;

  assign mark_token = between && file_mark_pending;
  assign hist_take = between && hist_reset_pending;
  assign token_ready = mark_token || head_empty || data_ready;
  assign token_count = mark_token || head_empty ? 3'd0 : data_count;
  assign token_avail = mark_token || head_empty ? 4'd0 : data_avail;
  assign token_first = !mark_token && between;
  assign token_last = !mark_token && (head_empty || data_last);
  assign token_reset = after_reset || (token_first && (reset_due || hist_reset_pending));

  always_comb begin
    token_slots = data_count;
    if (head_empty) begin
      token_slots = 3'd1;
    end
    if (mark_token) begin
      token_slots = 3'd0;
    end
  end

  // bubble deferral, one entry per buffered group in load order
  logic [DEPTH-1:0]      token_end;
  logic [DEPTH-1:0][1:0] token_slack;
  logic                  bubble_defer;
  logic                  bubble_take;

  always_comb begin
    bubble_defer = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      if (token_end[k] && token_slack[k] == 2'd0) begin
        bubble_defer = 1'b1;
      end
    end
  end

  // history and scrub bubbles wait while a buffered record end has no edge to spare, because
  // the bubble would push its last group past the deadline; a full write buffer never waits
  assign bubble_take = (bubble_req && !bubble_defer) || stall_req;

  // stage 1 handshake
  logic s1_open;

  assign s1_open = !s1_valid || (advance && !s1_hold);
  assign s1_load = token_ready && !bubble_take && s1_open;
  assign bubble_inc = token_ready && bubble_take && s1_open;

  assign s0_window = slot_byte[WIN-1:0];
  assign s0_count = token_count;
  assign s0_avail = token_avail;

  assign hist_reset_taken = hist_take;
  assign file_mark_taken = s1_load && mark_token;
  assign in_bytes_inc = accept ? beat_bytes : 3'd0;
  assign record_in = accept && s_axis_tlast;

  // buffer update
  logic [2:0] consumed;
  logic [2:0] added;
  logic [4:0] remaining_fill;
  logic [4:0] next_fill;
  logic       room;

  assign consumed = s1_load ? token_slots : 3'd0;
  assign remaining_fill = fill - 5'(consumed);

  always_comb begin
    added = 3'd0;
    if (accept) begin
      added = beat_bytes;
      if (s_axis_tlast && beat_bytes == 3'd0 && !tail_open) begin
        added = 3'd1;
      end
    end
  end

  // the sums are formed ahead of the beat, so that the port paths only select among them
  always_comb begin
    next_fill = remaining_fill;
    room = remaining_fill <= 5'(DEPTH - 4);
    for (int a = 1; a <= 4; a++) begin
      if (added == 3'(a)) begin
        next_fill = remaining_fill + 5'(a);
        room = remaining_fill <= 5'(DEPTH - 4 - a);
      end
    end
  end

  // open record phase
  logic [1:0] open_phase;
  logic [1:0] next_phase;

  always_comb begin
    next_phase = open_phase;
    if (accept) begin
      next_phase = s_axis_tlast ? 2'd0 : open_phase + beat_bytes[1:0];
    end
  end

  // group count
  logic       token_taken;
  logic       beat_token;
  logic [4:0] token_total;
  logic [4:0] next_total;

  assign token_taken = s1_load && !mark_token;

  always_comb begin
    beat_token = 1'b0;
    if (accept) begin
      if (open_phase == 2'd0) begin
        beat_token = beat_bytes != 3'd0;
      end else begin
        beat_token = 3'(open_phase) + beat_bytes > 3'd4;
      end
      if (s_axis_tlast && beat_bytes == 3'd0 && !tail_open) begin
        beat_token = 1'b1;
      end
    end
  end

  assign next_total = token_total - 5'(token_taken) + 5'(beat_token);

  // deadline slack of the buffered record ends
  logic [DEPTH-1:0]      next_end;
  logic [DEPTH-1:0][1:0] next_slack;

  always_comb begin
    next_end = token_end;
    next_slack = token_slack;
    if (token_taken) begin
      next_end = token_end >> 1;
      next_slack = token_slack >> 2;
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        if (next_slack[k] != 2'd0) begin
          next_slack[k] = next_slack[k] - 2'd1;
        end
      end
    end
    if (record_in) begin
      for (int k = 0; k < DEPTH; k++) begin
        if (5'(k + 1) == next_total) begin
          next_end[k] = 1'b1;
          next_slack[k] = next_total < 5'(DEADLINE) ? 2'(5'(DEADLINE) - next_total) : 2'd0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_byte <= '0;
      slot_end <= '0;
      slot_empty <= '0;
      fill <= '0;
      s_axis_tready <= 1'b0;
    end else begin
      slot_byte <= merged_byte >> {consumed, 3'b000};
      slot_end <= merged_end >> consumed;
      slot_empty <= merged_empty >> consumed;
      fill <= next_fill;
      s_axis_tready <= enable && !clear_busy && room;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_total <= '0;
      open_phase <= '0;
      token_end <= '0;
      token_slack <= '0;
    end else begin
      token_total <= next_total;
      open_phase <= next_phase;
      token_end <= next_end;
      token_slack <= next_slack;
    end
  end

  // record state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      between <= 1'b1;
      after_reset <= 1'b1;
      reset_due <= 1'b0;
    end else begin
      if (s1_load) begin
        after_reset <= 1'b0;
      end
      if (s1_load && !mark_token) begin
        between <= token_last;
      end
      if (s1_load && token_first) begin
        reset_due <= 1'b0;
      end else if (hist_take) begin
        reset_due <= 1'b1;
      end
    end
  end

  // stage 1 register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (s1_load) begin
      s1_valid <= 1'b1;
    end else if (advance && !s1_hold) begin
      s1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_pos <= '0;
      s1_count <= '0;
      s1_avail <= '0;
      s1_window <= '0;
      s1_first <= 1'b0;
      s1_last <= 1'b0;
      s1_reset <= 1'b0;
      s1_mark <= 1'b0;
    end else if (s1_load) begin
      s1_pos <= s1_pos + 16'(s1_count);
      s1_count <= token_count;
      s1_avail <= token_avail;
      s1_window <= s0_window;
      s1_first <= token_first;
      s1_last <= token_last;
      s1_reset <= token_reset;
      s1_mark <= mark_token;
    end
  end

endmodule
