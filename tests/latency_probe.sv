module latency_probe #(
  parameter int unsigned HISTORY = 8192
) (
  input logic              clk,
  input logic              rst_n,
  input logic [31:0]       s_axis_tdata,
  input logic [3:0]        s_axis_tkeep,
  input logic              s_axis_tlast,
  input logic              s_axis_tvalid,
  input logic              s_axis_tready,
  input logic              m_axis_tlast,
  input logic              m_axis_tvalid,
  input logic              m_axis_tready,
  input logic              enable,
  input logic              advance,
  input logic              s1_load,
  input logic              s1_leave,
  input logic [15:0]       s1_pos,
  input logic [2:0]        s1_count,
  input logic              s1_valid,
  input logic              s1_hold,
  input logic              s1_open,
  input logic              token_ready,
  input logic              bubble_inc,
  input logic              bubble_defer,
  input logic              history_bubble_req,
  input logic              scrub_bubble_req,
  input logic              history_stall_req,
  input logic              s8_valid,
  input logic [15:0]       s8_pos,
  input logic [2:0]        s8_count,
  input logic              s8_last,
  input logic              s8_mark,
  input logic [31:0]       s8_bytes,
  input logic [4:0]        close_valid,
  input logic [3:0][1:0]   lane_kind,
  input logic [3:0][11:0]  queue_valid,
  input logic [3:0]        scrub_urgent,
  input logic [3:0][1:0]   scrub_state
);

  localparam logic [1:0] KIND_LITERAL = 2'd1;
  localparam int unsigned BOUND = 13;
  localparam int unsigned RECORDS = 1024;

  typedef enum int {
    CAUSE_HOLD,
    CAUSE_HISTORY,
    CAUSE_SCRUB,
    CAUSE_STALL,
    CAUSE_OTHER,
    CAUSE_DEFERRED,
    CAUSE_IDLE,
    CAUSE_PACKER,
    CAUSE_THROTTLED,
    CAUSE_DISABLED,
    CAUSES
  } cause_t;

  typedef longint unsigned tally_t [CAUSES];

  typedef struct {
    bit              mark;
    int unsigned     record;
    longint unsigned accepted;
    longint unsigned entered;
    longint unsigned left;
    longint unsigned registered;
  } finish_t;

  longint unsigned cycle = 0;
  longint unsigned trace_from = 0;
  longint unsigned trace_to = 0;
  int unsigned     epoch = 0;

  // input side, per position and per record
  logic [15:0]     position;
  longint unsigned accepted_at [65536];
  int unsigned     accepted_epoch [65536];
  byte unsigned    byte_at [65536];
  int unsigned     record_at [65536];
  longint unsigned entered_at [65536];
  longint unsigned left_at [65536];
  int unsigned     record = 0;
  bit              record_open = 0;
  longint unsigned record_start [RECORDS];
  longint unsigned record_gap [RECORDS];
  bit              record_sparse [RECORDS];
  longint unsigned ready_low = 0;
  bit              ready_seen_low = 0;

  int unsigned     ends [$];
  longint unsigned end_accepted [$];
  finish_t         finished [$];

  // stall causes, running totals kept per edge
  tally_t          tally;
  tally_t          tally_ring [HISTORY];

  // results
  longint unsigned symbols = 0;
  longint unsigned skipped = 0;
  longint unsigned disabled = 0;
  longint unsigned over_bound = 0;
  longint unsigned histogram [64];
  int unsigned     symbol_worst = 0;
  longint unsigned symbol_worst_count = 0;
  string           symbol_where = "";
  int unsigned     end_worst = 0;
  int unsigned     port_worst = 0;
  longint unsigned end_samples = 0;
  string           end_where = "";
  int unsigned     packer_least = 0;
  int unsigned     packer_most = 0;
  longint unsigned byte_errors = 0;

  // beats in flight: accepted beats whose symbols have not all been registered at S9, in
  // acceptance order. A beat is full when it carries four bytes, or tlast and at least one byte,
  // and every earlier beat of its record carried four bytes, so that its record's beats and
  // groups share their boundaries. A beat with bytes is done once a registered symbol ends on or
  // after its last byte;
  // a beat without bytes that carries tlast is done once its record end is at S9. A beat
  // without bytes or tlast carries nothing and is not counted.
  typedef struct {
    bit              end_only;
    bit              full;
    logic [15:0]     last_pos;
    int unsigned     record;
    int unsigned     bytes;
    longint unsigned accepted;
  } beat_t;

  beat_t           skid [$];
  int unsigned     skid_bytes = 0;
  int unsigned     skid_sparse = 0;
  bit              done_valid = 0;
  logic [15:0]     done_through;
  bit              ended_valid = 0;
  int unsigned     ended_record = 0;
  int unsigned     skid_worst = 0;
  int unsigned     skid_worst_bytes = 0;
  string           skid_where = "";
  int unsigned     skid_full_worst = 0;
  int unsigned     skid_full_worst_bytes = 0;
  int unsigned     skid_bytes_worst = 0;

  // Input-side causes count up to the edge before the group left stage 1, because a bubble
  // at the leaving edge only withholds the group behind it. Packer stalls count up to S9.
  function automatic string causes(longint unsigned from, longint unsigned left, longint unsigned to);
    tally_t earlier;
    tally_t later;
    tally_t last;
    if (to - from >= HISTORY || left <= from || left > to)
      return "causes not kept";
    earlier = tally_ring[from % HISTORY];
    later = tally_ring[(left - 1) % HISTORY];
    last = tally_ring[to % HISTORY];
    return $sformatf("holds %0d, bubbles history %0d scrub %0d stall %0d other %0d, deferred %0d, idle %0d, packer %0d, throttled %0d, disabled %0d",
                     later[CAUSE_HOLD] - earlier[CAUSE_HOLD], later[CAUSE_HISTORY] - earlier[CAUSE_HISTORY],
                     later[CAUSE_SCRUB] - earlier[CAUSE_SCRUB], later[CAUSE_STALL] - earlier[CAUSE_STALL],
                     later[CAUSE_OTHER] - earlier[CAUSE_OTHER], later[CAUSE_DEFERRED] - earlier[CAUSE_DEFERRED],
                     later[CAUSE_IDLE] - earlier[CAUSE_IDLE], last[CAUSE_PACKER] - earlier[CAUSE_PACKER],
                     later[CAUSE_THROTTLED] - earlier[CAUSE_THROTTLED], later[CAUSE_DISABLED] - earlier[CAUSE_DISABLED]);
  endfunction

  function automatic void restart();
    epoch++;
    position = '0;
    if (record_open)
      record++;
    record_open = 0;
    ends.delete();
    end_accepted.delete();
    finished.delete();
    skid.delete();
    skid_bytes = 0;
    skid_sparse = 0;
    done_valid = 0;
    ended_valid = 0;
  endfunction

  function automatic void take_beat();
    int unsigned slot = record % RECORDS;
    bit full;
    if (!record_open) begin
      record_open = 1;
      record_start[slot] = cycle;
      record_gap[slot] = 0;
      record_sparse[slot] = 0;
    end
    if (!s_axis_tlast && s_axis_tkeep != 4'b1111)
      record_sparse[slot] = 1;
    if (s_axis_tkeep != 4'b0000 || s_axis_tlast) begin
      full = !record_sparse[slot] && (s_axis_tkeep == 4'b1111 || (s_axis_tlast && s_axis_tkeep != 4'b0000));
      skid.push_back('{end_only: s_axis_tkeep == 4'b0000, full: full,
                       last_pos: position + 16'($countones(s_axis_tkeep)) - 16'd1, record: record,
                       bytes: $countones(s_axis_tkeep), accepted: cycle});
      skid_bytes += $countones(s_axis_tkeep);
      if (!full)
        skid_sparse++;
    end
    for (int lane = 0; lane < 4; lane++)
      if (s_axis_tkeep[lane]) begin
        accepted_at[position] = cycle;
        accepted_epoch[position] = epoch;
        byte_at[position] = s_axis_tdata[8*lane +: 8];
        record_at[position] = record;
        position++;
      end
    if (s_axis_tlast) begin
      ends.push_back(record);
      end_accepted.push_back(cycle);
      record_open = 0;
      record++;
    end
  endfunction

  function automatic void count_causes();
    if (advance && s1_valid && s1_hold)
      tally[CAUSE_HOLD]++;
    if (bubble_inc) begin
      if (history_stall_req)
        tally[CAUSE_STALL]++;
      else if (history_bubble_req && !bubble_defer)
        tally[CAUSE_HISTORY]++;
      else if (scrub_bubble_req && !bubble_defer)
        tally[CAUSE_SCRUB]++;
      else
        tally[CAUSE_OTHER]++;
    end
    if (token_ready && s1_open && (history_bubble_req || scrub_bubble_req) && bubble_defer && !history_stall_req)
      tally[CAUSE_DEFERRED]++;
    if (s1_open && !token_ready)
      tally[CAUSE_IDLE]++;
    if (!advance)
      tally[CAUSE_PACKER]++;
    if (s_axis_tvalid && !s_axis_tready)
      tally[CAUSE_THROTTLED]++;
    if (!enable)
      tally[CAUSE_DISABLED]++;
    tally_ring[cycle % HISTORY] = tally;
  endfunction

  // A symbol counts when its record has had full beats so far, the input had no gap and
  // the output no back-pressure between its beat and this edge. Symbols held while ENABLE
  // was 0 are counted apart, because the register test stops the input on purpose.
  function automatic void take_symbol(logic [15:0] last_byte, string kind);
    longint unsigned accepted;
    int unsigned owner;
    int unsigned latency;
    if (accepted_epoch[last_byte] != epoch) begin
      byte_errors++;
      if (byte_errors <= 5)
        $display("PROBE ERROR cycle %0d: %s at position %0d was never accepted", cycle, kind, last_byte);
      return;
    end
    accepted = accepted_at[last_byte];
    owner = record_at[last_byte] % RECORDS;
    if (record_sparse[owner] || record_gap[owner] > accepted || (ready_seen_low && ready_low >= accepted)) begin
      skipped++;
      return;
    end
    if (cycle - accepted < HISTORY && tally_ring[accepted % HISTORY][CAUSE_DISABLED] != tally[CAUSE_DISABLED]) begin
      disabled++;
      return;
    end
    latency = int'(cycle - accepted);
    symbols++;
    histogram[latency < 63 ? latency : 63]++;
    if (latency > BOUND)
      over_bound++;
    if (latency == symbol_worst)
      symbol_worst_count++;
    if (latency > symbol_worst) begin
      symbol_worst = latency;
      symbol_worst_count = 1;
      symbol_where = $sformatf("position %0d (%s, group %0d, record %0d), accepted at cycle %0d, group in S1 at cycles %0d to %0d, at S9 at cycle %0d; %s",
                               last_byte, kind, s8_pos, record_at[last_byte], accepted, entered_at[s8_pos],
                               left_at[s8_pos], cycle, causes(accepted, left_at[s8_pos], cycle));
    end
  endfunction

  // symbols reach S9 in position order, so the newest registered symbol end marks every byte
  // up to it as done; a match closed at slot 0 ended on the last byte of the group before
  function automatic void register_through(logic [15:0] pos);
    if (!done_valid || 16'(pos - done_through) < 16'h8000) begin
      done_through = pos;
      done_valid = 1;
    end
  endfunction

  function automatic bit beat_done(beat_t beat);
    if (beat.end_only)
      return ended_valid && ended_record >= beat.record;
    return done_valid && 16'(done_through - beat.last_pos) < 16'h8000;
  endfunction

  // drop the done beats from the front, then take the figure of this edge
  function automatic void measure_skid();
    while (skid.size() != 0 && beat_done(skid[0])) begin
      skid_bytes -= skid[0].bytes;
      if (!skid[0].full)
        skid_sparse--;
      void'(skid.pop_front());
    end
    if (skid_bytes > skid_bytes_worst)
      skid_bytes_worst = skid_bytes;
    if (skid.size() > skid_worst) begin
      skid_worst = skid.size();
      skid_worst_bytes = skid_bytes;
      skid_where = $sformatf("cycle %0d, oldest beat accepted at cycle %0d (record %0d, last byte at position %0d), %0d beats not full",
                             cycle, skid[0].accepted, skid[0].record, skid[0].last_pos, skid_sparse);
    end
    if (skid_sparse == 0 && skid.size() > skid_full_worst) begin
      skid_full_worst = skid.size();
      skid_full_worst_bytes = skid_bytes;
    end
  endfunction

  function automatic void take_group();
    if (s8_mark) begin
      finished.push_back('{mark: 1, record: 0, accepted: 0, entered: 0, left: 0, registered: cycle});
      return;
    end
    for (int lane = 0; lane < 4; lane++)
      if (3'(lane) < s8_count) begin
        logic [15:0] at = s8_pos + 16'(lane);
        if (accepted_epoch[at] == epoch && byte_at[at] != s8_bytes[8*lane +: 8]) begin
          byte_errors++;
          if (byte_errors <= 5)
            $display("PROBE ERROR cycle %0d: position %0d holds %02h at S9, %02h was accepted", cycle, at,
                     s8_bytes[8*lane +: 8], byte_at[at]);
        end
      end
    for (int slot = 0; slot < 5; slot++)
      if (close_valid[slot]) begin
        take_symbol(s8_pos + 16'(slot) - 16'd1, $sformatf("match end, closed at slot %0d", slot));
        register_through(s8_pos + 16'(slot) - 16'd1);
      end
    for (int lane = 0; lane < 4; lane++)
      if (3'(lane) < s8_count && lane_kind[lane] == KIND_LITERAL) begin
        take_symbol(s8_pos + 16'(lane), $sformatf("literal in lane %0d", lane));
        register_through(s8_pos + 16'(lane));
      end
    if (s8_last) begin
      if (ends.size() == 0) begin
        byte_errors++;
        $display("PROBE ERROR cycle %0d: record end at S9 without a tlast beat", cycle);
        return;
      end
      ended_valid = 1;
      ended_record = ends[0];
      finished.push_back('{mark: 0, record: ends.pop_front(), accepted: end_accepted.pop_front(),
                           entered: entered_at[s8_pos], left: left_at[s8_pos], registered: cycle});
    end
  endfunction

  // the record-end figure takes the records that the testbench times, judged when the tlast beat leaves
  function automatic void take_packet();
    finish_t done;
    int unsigned slot;
    int unsigned latency;
    int unsigned packer;
    if (finished.size() == 0)
      return;
    done = finished.pop_front();
    if (done.mark)
      return;
    slot = done.record % RECORDS;
    if (record_sparse[slot] || record_gap[slot] != 0 || (ready_seen_low && ready_low >= record_start[slot]))
      return;
    latency = int'(done.registered - done.accepted);
    packer = int'(cycle - 1 - done.registered);
    if (end_samples == 0 || packer < packer_least)
      packer_least = packer;
    if (packer > packer_most)
      packer_most = packer;
    end_samples++;
    if (cycle - 1 - done.accepted > port_worst)
      port_worst = int'(cycle - 1 - done.accepted);
    if (end_samples == 1 || latency > end_worst) begin
      end_worst = latency;
      end_where = $sformatf("record %0d, tlast accepted at cycle %0d, last group in S1 at cycles %0d to %0d, at S9 at cycle %0d, packer %0d cycles; %s",
                            done.record, done.accepted, done.entered, done.left, done.registered, packer,
                            causes(done.accepted, done.left, done.registered));
    end
  endfunction

  initial begin
    void'($value$plusargs("probe_from=%d", trace_from));
    void'($value$plusargs("probe_to=%d", trace_to));
  end

  always @(posedge clk) begin
    cycle++;
    if (cycle >= trace_from && cycle <= trace_to)
      $display("PROBE trace %0d: accept %0d keep %h last %0d ready %0d | token %0d open %0d load %0d pos %0d | hold %0d bubble %0d history %0d scrub %0d stall %0d defer %0d | queues %0d %0d %0d %0d | scrub urgent %b state %h | s8 %0d pos %0d advance %0d",
               cycle, s_axis_tvalid && s_axis_tready, s_axis_tkeep, s_axis_tlast, s_axis_tready, token_ready,
               s1_open, s1_load, s1_pos + 16'(s1_count), s1_valid && s1_hold, bubble_inc, history_bubble_req,
               scrub_bubble_req, history_stall_req, bubble_defer, $countones(queue_valid[0]), $countones(queue_valid[1]),
               $countones(queue_valid[2]), $countones(queue_valid[3]), scrub_urgent, scrub_state, s8_valid, s8_pos,
               advance);
    if (!rst_n) begin
      restart();
    end else begin
      if (record_open && !s_axis_tvalid)
        record_gap[record % RECORDS] = cycle;
      if (!m_axis_tready) begin
        ready_low = cycle;
        ready_seen_low = 1;
      end
      if (s_axis_tvalid && s_axis_tready)
        take_beat();
      count_causes();
      if (s1_leave)
        left_at[s1_pos] = cycle;
      if (s1_load)
        entered_at[s1_pos + 16'(s1_count)] = cycle;
      // the selector registers stage 8's symbols into S9 at an advancing edge
      if (advance && s8_valid)
        take_group();
      measure_skid();
      if (m_axis_tvalid && m_axis_tready && m_axis_tlast)
        take_packet();
    end
  end

  final begin
    string spread = "";
    for (int latency = 0; latency < 64; latency++)
      if (histogram[latency] != 0)
        spread = {spread, $sformatf(" %0d:%0d", latency, histogram[latency])};
    $display("PROBE symbols %0d measured, %0d outside clean intervals, %0d held by ENABLE, %0d over %0d cycles",
             symbols, skipped, disabled, over_bound, BOUND);
    if (symbols != 0) begin
      $display("PROBE symbol_worst %0d (%0d symbols) at %s", symbol_worst, symbol_worst_count, symbol_where);
      $display("PROBE symbol_latency%s", spread);
    end
    if (end_samples != 0) begin
      $display("PROBE record_end_worst %0d over %0d records at %s", end_worst, end_samples, end_where);
      $display("PROBE port_worst %0d, packer %0d to %0d cycles", port_worst, packer_least, packer_most);
    end else begin
      $display("PROBE record_end_worst none");
    end
    $display("PROBE skid_worst %0d beats (%0d bytes) at %s", skid_worst, skid_worst_bytes, skid_where);
    $display("PROBE skid_full_worst %0d beats (%0d bytes), skid_bytes_worst %0d, open at the end %0d beats",
             skid_full_worst, skid_full_worst_bytes, skid_bytes_worst, skid.size());
    $display("PROBE errors %0d", byte_errors);
  end

endmodule

bind kerry_ce latency_probe u_latency_probe (
  .clk                (core_clk),
  .rst_n              (core_rst_sync_n),
  .s_axis_tdata       (s_axis_tdata),
  .s_axis_tkeep       (s_axis_tkeep),
  .s_axis_tlast       (s_axis_tlast),
  .s_axis_tvalid      (s_axis_tvalid),
  .s_axis_tready      (s_axis_tready),
  .m_axis_tlast       (m_axis_tlast),
  .m_axis_tvalid      (m_axis_tvalid),
  .m_axis_tready      (m_axis_tready),
  .enable             (enable),
  .advance            (advance),
  .s1_load            (s1_load),
  .s1_leave           (s1_leave),
  .s1_pos             (s1_pos),
  .s1_count           (s1_count),
  .s1_valid           (s1_valid),
  .s1_hold            (s1_hold),
  .s1_open            (u_input.s1_open),
  .token_ready        (u_input.token_ready),
  .bubble_inc         (bubble_inc),
  .bubble_defer       (u_input.bubble_defer),
  .history_bubble_req (history_bubble_req),
  .scrub_bubble_req   (scrub_bubble_req),
  .history_stall_req  (history_stall_req),
  .s8_valid           (s8_valid),
  .s8_pos             (s8_pos),
  .s8_count           (s8_count),
  .s8_last            (s8_last),
  .s8_mark            (s8_mark),
  .s8_bytes           (s8_bytes),
  .close_valid        (u_select.close_valid),
  .lane_kind          (u_select.lane_kind),
  .queue_valid        (u_head.queue_valid),
  .scrub_urgent       (u_head.scrub_urgent),
  .scrub_state        (u_head.scrub_state)
);
