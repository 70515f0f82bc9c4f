// Drain order of the head write queues, bound into kce_head under the unchanged
// testbench (Kerry-CE Specification, Head write queue).
//
// Each bank drains in round-robin order: an edge that drains n entries of a bank
// (n is 0, 1 or 2) takes the first n drainable entries met going up from the
// bank's pointer, wrapping from entry DEPTH - 1 to entry 0, and the pointer then
// moves to the entry after the last one taken. An entry is drainable when it is
// valid and no lane of the stage 1 group holds its hash in its bank. So an entry
// that stays drainable sees at most DEPTH - 1 other entries of its bank drain
// before it does.
//
// The check keeps its own pointer per bank; it reads only the stage 1 hashes and
// the queue's valid and index registers, never the design's pointer or drain
// selects. Those registers and the stage 1 hashes change only at rising edges of
// clk, so the check samples them at every falling edge: an entry valid at one
// sample and not valid at the next drained at the rising edge between them. It
// fails an edge that drains an entry that was not drainable, drains more than two
// entries of a bank, or drains others than the first ones in round-robin order,
// an entry that changes its index while it stays valid, an entry that waits
// through more than DEPTH - 1 drains of others, and a scan shift, after which the
// queue's state is not known. At the end it prints one line:
//   HEAD QUEUE edges E drains D order_errors O other_errors R worst_wait W bound B
// with E the rising edges judged, D the entries drained, and W the most drains of
// other entries that one drainable entry waited through.
module kce_head_queue_check #(
  parameter int DEPTH = 12
) (
  input logic                        clk,
  input logic                        rst_n,
  input logic                        scan_en,
  input logic [3:0][10:0]            s1_hash,
  input logic [3:0]                  s1_hash_ok,
  input logic [3:0][DEPTH-1:0]       queue_valid,
  input logic [3:0][DEPTH-1:0][8:0]  queue_index
);

  localparam int unsigned REPORTED = 10;

  int unsigned     pointer [4];
  int unsigned     waited [4][DEPTH];
  bit              known;
  bit              lost;
  bit              reset_seen;
  bit              drainable [4][DEPTH];
  logic [3:0][DEPTH-1:0]      valid_before;
  logic [3:0][DEPTH-1:0][8:0] index_before;
  longint unsigned edges;
  longint unsigned drains;
  longint unsigned order_errors;
  longint unsigned other_errors;
  int unsigned     worst_wait;

  initial begin
    known = 1'b0;
    lost = 1'b0;
    reset_seen = 1'b0;
    edges = 0;
    drains = 0;
    order_errors = 0;
    other_errors = 0;
    worst_wait = 0;
    restart();
  end

  function automatic void restart();
    for (int b = 0; b < 4; b++) begin
      pointer[b] = 0;
      for (int e = 0; e < DEPTH; e++) begin
        waited[b][e] = 0;
      end
    end
  endfunction

  function automatic void other_error(string text);
    other_errors++;
    if (order_errors + other_errors <= REPORTED) begin
      $display("HEAD QUEUE ERROR at %0t: %s", $time, text);
    end
  endfunction

  // an entry is drainable when it is valid and no stage 1 lane holds its hash in its bank
  function automatic void capture();
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < DEPTH; e++) begin
        bit hit;
        hit = 1'b0;
        for (int k = 0; k < 4; k++) begin
          if (s1_hash_ok[k] && s1_hash[k][1:0] == 2'(b) && s1_hash[k][10:2] == queue_index[b][e]) begin
            hit = 1'b1;
          end
        end
        drainable[b][e] = queue_valid[b][e] && !hit;
      end
    end
    valid_before = queue_valid;
    index_before = queue_index;
  endfunction

  function automatic void judge();
    edges++;
    for (int b = 0; b < 4; b++) begin
      logic [DEPTH-1:0] drained;
      logic [DEPTH-1:0] expected;
      int unsigned      count;
      int unsigned      taken;
      int               last_drained;
      count = 0;
      for (int e = 0; e < DEPTH; e++) begin
        drained[e] = valid_before[b][e] && !queue_valid[b][e];
        expected[e] = 1'b0;
        if (drained[e]) begin
          count++;
          if (!drainable[b][e]) begin
            other_error($sformatf("bank %0d drained entry %0d, which a stage 1 lane held or which was not valid", b, e));
          end
        end
        if (valid_before[b][e] && queue_valid[b][e] && index_before[b][e] != queue_index[b][e]) begin
          other_error($sformatf("bank %0d entry %0d changed its index from %0d to %0d while valid",
                                b, e, index_before[b][e], queue_index[b][e]));
        end
      end
      if (count > 2) begin
        other_error($sformatf("bank %0d drained %0d entries at one edge", b, count));
      end
      drains += count;
      if (count == 0) begin
        continue;
      end

      // the first count drainable entries going up from the pointer, and the last of
      // the drained ones in that order, from which the pointer moves on
      taken = 0;
      last_drained = 0;
      for (int step = 0; step < DEPTH; step++) begin
        int e;
        e = (int'(pointer[b]) + step) % DEPTH;
        if (drainable[b][e] && taken < count) begin
          expected[e] = 1'b1;
          taken++;
        end
        if (drained[e]) begin
          last_drained = e;
        end
      end
      if (expected != drained) begin
        string expected_list;
        string drained_list;
        string drainable_list;
        order_errors++;
        expected_list = "";
        drained_list = "";
        drainable_list = "";
        for (int e = 0; e < DEPTH; e++) begin
          if (expected[e]) expected_list = {expected_list, $sformatf(" %0d", e)};
          if (drained[e]) drained_list = {drained_list, $sformatf(" %0d", e)};
          if (drainable[b][e]) drainable_list = {drainable_list, $sformatf(" %0d", e)};
        end
        if (order_errors + other_errors <= REPORTED) begin
          $display("HEAD QUEUE ERROR at %0t: bank %0d drained entries%s, round-robin order from entry %0d takes%s (drainable:%s)",
                   $time, b, drained_list, pointer[b], expected_list, drainable_list);
        end
      end

      // entries that stayed drainable waited through this edge's drains; the pointer
      // follows the drained entries, so that one wrong edge is reported once
      for (int e = 0; e < DEPTH; e++) begin
        if (drainable[b][e] && !drained[e]) begin
          if (waited[b][e] < DEPTH && waited[b][e] + count >= DEPTH) begin
            other_error($sformatf("bank %0d entry %0d waited through %0d drains of other entries",
                                  b, e, waited[b][e] + count));
          end
          waited[b][e] += count;
          if (waited[b][e] > worst_wait) begin
            worst_wait = waited[b][e];
          end
        end
      end
      pointer[b] = (last_drained + 1) % DEPTH;
    end
    // an entry that drained, left or was held by a lane starts its count again
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (!drainable[b][e] || !queue_valid[b][e]) begin
          waited[b][e] = 0;
        end
      end
    end
  endfunction

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      restart();
      known = 1'b0;
      lost = 1'b0;
      reset_seen = 1'b0;
    end else if (scan_en) begin
      if (!lost) begin
        other_error("scan shift: the queue's state is not known until the next reset");
      end
      known = 1'b0;
      lost = 1'b1;
    end else begin
      // a reset between two samples empties the queue and clears the pointer
      if (reset_seen) begin
        restart();
        known = 1'b0;
        lost = 1'b0;
        reset_seen = 1'b0;
      end
      if (known && !lost) begin
        judge();
      end
      capture();
      known = 1'b1;
    end
  end

  final begin
    $display("HEAD QUEUE edges %0d drains %0d order_errors %0d other_errors %0d worst_wait %0d bound %0d",
             edges, drains, order_errors, other_errors, worst_wait, DEPTH - 1);
  end

endmodule

bind kce_head kce_head_queue_check #(.DEPTH(DEPTH)) u_head_queue_check (.*);
