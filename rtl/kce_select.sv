module kce_select (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,

  input  logic             s8_valid,
  input  logic [15:0]      s8_pos,
  input  logic [2:0]       s8_count,
  input  logic             s8_last,
  input  logic             s8_reset,
  input  logic             s8_mark,
  input  logic [31:0]      s8_bytes,
  input  logic [3:0][3:0]  s8_length,
  input  logic [3:0][9:0]  s8_distance,

  output logic             s9_valid,
  output logic             s9_reset,
  output logic             s9_mark,
  output logic             s9_last,
  output logic [4:0]       s9_close_valid,
  output logic [4:0][8:0]  s9_close_length,
  output logic [4:0][9:0]  s9_close_displacement,
  output logic [3:0][1:0]  s9_lane_kind,
  output logic [31:0]      s9_bytes
);

  localparam logic [1:0] KIND_LITERAL = 2'd1;
  localparam logic [1:0] KIND_MATCH = 2'd2;

  // open match; reach is the end of the match less pos, plus one, and match_bytes counts the
  // bytes that the match took from earlier groups
  logic        open;
  logic [9:0]  match_distance;
  logic [9:0]  match_displacement;
  logic [3:0]  match_reach;
  logic [8:0]  match_bytes;
  logic [8:0]  match_room;
  logic [15:0] floor_pos;
  logic [15:0] group_floor;

  assign group_floor = s8_reset ? s8_pos : floor_pos;
  assign match_room = 9'd271 - match_bytes;

  // lane terms that do not depend on the parse
  logic [3:0][3:0] lane_reach;
  logic [3:0][3:0] capped_reach;
  logic [3:0][9:0] lane_displacement;
  logic [3:0]      same_open;
  logic [3:0][3:0] same_lane;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_reach[j] = 4'(j) + s8_length[j];
      capped_reach[j] = ({5'd0, lane_reach[j]} < match_room) ? lane_reach[j] : match_room[3:0];
      lane_displacement[j] = 10'(s8_pos + 16'(j) - 16'(s8_distance[j]) - group_floor);
      same_open[j] = s8_distance[j] == match_distance;
      for (int i = 0; i < 4; i++) begin
        same_lane[j][i] = s8_distance[j] == s8_distance[i];
      end
    end
  end

  // parse the group lane by lane
  logic [4:0]       close_valid;
  logic [4:0]       close_previous;
  logic [4:0][1:0]  close_start;
  logic [3:0][1:0]  lane_kind;
  logic             busy_end;
  logic             previous_end;
  logic [1:0]       start_end;
  logic [3:0]       reach_end;

  always_comb begin
    logic       busy;
    logic       previous;
    logic [1:0] start;
    logic [3:0] reach;
    logic       same;
    logic [3:0] extended;

    busy = open;
    previous = 1'b1;
    start = 2'd0;
    reach = match_reach;
    close_valid = '0;
    close_previous = '0;
    close_start = '0;
    lane_kind = '0;

    for (int j = 0; j < 4; j++) begin
      same = previous ? same_open[j] : same_lane[j][start];
      extended = previous ? capped_reach[j] : lane_reach[j];
      if (3'(j) < s8_count) begin
        if (busy && 4'(j) <= reach) begin
          if (same && s8_length[j] != 4'd0 && extended > reach) begin
            reach = extended;
          end
        end

        if (busy && 4'(j) == reach) begin
          close_valid[j] = 1'b1;
          close_previous[j] = previous;
          close_start[j] = start;
          busy = 1'b0;
        end

        if (busy) begin
          lane_kind[j] = KIND_MATCH;
        end else if (s8_length[j] >= 4'd2) begin
          busy = 1'b1;
          previous = 1'b0;
          start = 2'(j);
          reach = lane_reach[j];
          lane_kind[j] = KIND_MATCH;
        end else begin
          lane_kind[j] = KIND_LITERAL;
        end
      end
    end

    // a record end closes the match after its last byte
    if (busy && s8_last) begin
      close_valid[s8_count] = 1'b1;
      close_previous[s8_count] = previous;
      close_start[s8_count] = start;
      busy = 1'b0;
    end

    busy_end = busy;
    previous_end = previous;
    start_end = start;
    reach_end = reach;
  end

  logic [4:0][8:0] close_length;
  logic [4:0][9:0] close_displacement;

  // a match that closes before lane k ends on lane k - 1
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      if (close_previous[k]) begin
        close_length[k] = match_bytes + 9'(k);
        close_displacement[k] = match_displacement;
      end else begin
        close_length[k] = 9'(k) - 9'(close_start[k]);
        close_displacement[k] = lane_displacement[close_start[k]];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      match_distance <= '0;
      match_displacement <= '0;
      match_reach <= '0;
      match_bytes <= '0;
      floor_pos <= '0;
      s9_valid <= 1'b0;
    end else if (advance) begin
      s9_valid <= s8_valid;
      if (s8_valid) begin
        open <= busy_end;
        match_reach <= reach_end - 4'd4;
        floor_pos <= group_floor;
        if (previous_end) begin
          match_bytes <= match_bytes + 9'd4;
        end else begin
          match_distance <= s8_distance[start_end];
          match_displacement <= lane_displacement[start_end];
          match_bytes <= 9'd4 - 9'(start_end);
        end
      end
    end
  end

  // symbols
  logic gclk_symbols;

  kce_clock_gate u_gate_symbols (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (gclk_symbols)
  );

  always_ff @(posedge gclk_symbols) begin
    s9_reset <= s8_reset;
    s9_mark <= s8_mark;
    s9_last <= s8_last;
    s9_close_valid <= close_valid;
    s9_close_length <= close_length;
    s9_close_displacement <= close_displacement;
    s9_lane_kind <= lane_kind;
    s9_bytes <= s8_bytes;
  end

endmodule
