diff -ruN a/model/kce_model_pkg.sv b/model/kce_model_pkg.sv
--- a/model/kce_model_pkg.sv
+++ b/model/kce_model_pkg.sv
@@ -48,6 +48,7 @@
 
     local bit enable;
     local bit scheme1_only;
+    local bit record_reset;
     local bit [15:0] window;
     local bit [15:0] margin;
 
@@ -98,6 +99,7 @@
 
       enable = 1;
       scheme1_only = 0;
+      record_reset = 0;
       window = 16'd2048;
       margin = 16'd16;
       reset_next_packet = 1;
@@ -152,6 +154,7 @@
         CONTROL_ADDRESS: begin
           enable = data[0];
           scheme1_only = data[1];
+          record_reset = data[4];
           if (data[3])
             file_mark_packet();
           if (data[2])
@@ -166,7 +169,7 @@
     // requests are taken at once because the model only runs between records
     function bit [31:0] read_register(int unsigned address);
       case (address)
-        CONTROL_ADDRESS: return {30'd0, scheme1_only, enable};
+        CONTROL_ADDRESS: return {27'd0, record_reset, 2'd0, scheme1_only, enable};
         WINDOW_ADDRESS: return {16'd0, window};
         MARGIN_ADDRESS: return {16'd0, margin};
         STATUS_ADDRESS: return {30'd0, scheme2, 1'b0};
@@ -191,7 +194,7 @@
       length = new[count];
       distance = new[count];
 
-      if (reset_next_packet || reset_next_record) begin
+      if (reset_next_packet || reset_next_record || record_reset) begin
         floor_position = record_start;
         emit_reset();
       end
diff -ruN a/rtl/kce_input.sv b/rtl/kce_input.sv
--- a/rtl/kce_input.sv
+++ b/rtl/kce_input.sv
@@ -11,6 +11,7 @@
   output logic             s_axis_tready,
   input  logic             enable,
   input  logic             hist_reset_pending,
+  input  logic             record_reset,
   input  logic             file_mark_pending,
   input  logic             clear_busy,
   input  logic             bubble_req,
@@ -165,7 +166,7 @@
   assign token_avail = mark_token || head_empty ? 4'd0 : data_avail;
   assign token_first = !mark_token && between;
   assign token_last = !mark_token && (head_empty || data_last);
-  assign token_reset = after_reset || (token_first && (reset_due || hist_reset_pending));
+  assign token_reset = after_reset || (token_first && (reset_due || hist_reset_pending || record_reset));
 
   always_comb begin
     token_slots = data_count;
@@ -318,7 +319,9 @@
       slot_end <= merged_end >> consumed;
       slot_empty <= merged_empty >> consumed;
       fill <= next_fill;
-      s_axis_tready <= enable && !clear_busy && room;
+      // With a reset at every record end, a record of three or four bytes needs two
+      // output beats, so the cycle after a tlast beat accepts nothing.
+      s_axis_tready <= enable && !clear_busy && room && !(record_reset && accept && s_axis_tlast);
     end
   end
 
diff -ruN a/rtl/kce_regs.sv b/rtl/kce_regs.sv
--- a/rtl/kce_regs.sv
+++ b/rtl/kce_regs.sv
@@ -20,7 +20,8 @@
   output logic [15:0] window,
   output logic [15:0] margin,
   output logic        hist_reset_pending,
-  output logic        file_mark_pending
+  output logic        file_mark_pending,
+  output logic        record_reset
 );
 
   localparam logic [3:0] CONTROL_ADDR = 4'd0;
@@ -49,10 +50,12 @@
       scheme1_only <= 1'b0;
       hist_reset_pending <= 1'b0;
       file_mark_pending <= 1'b0;
+      record_reset <= 1'b0;
     end else begin
       if (control_write) begin
         enable <= acc_wdata[0];
         scheme1_only <= acc_wdata[1];
+        record_reset <= acc_wdata[4];
       end
       hist_reset_pending <= (control_write && acc_wdata[2]) || (hist_reset_pending && !hist_reset_taken);
       file_mark_pending <= (control_write && acc_wdata[3]) || (file_mark_pending && !file_mark_taken);
@@ -141,7 +144,7 @@
   always_comb begin
     acc_rdata = '0;
     case (acc_addr)
-      CONTROL_ADDR: acc_rdata[3:0] = {file_mark_pending, hist_reset_pending, scheme1_only, enable};
+      CONTROL_ADDR: acc_rdata[4:0] = {record_reset, file_mark_pending, hist_reset_pending, scheme1_only, enable};
       WINDOW_ADDR: acc_rdata[15:0] = window;
       MARGIN_ADDR: acc_rdata[15:0] = margin;
       STATUS_ADDR: acc_rdata[3:0] = status;
diff -ruN a/rtl/kerry_ce.sv b/rtl/kerry_ce.sv
--- a/rtl/kerry_ce.sv
+++ b/rtl/kerry_ce.sv
@@ -47,6 +47,7 @@
   logic                      file_mark_pending;
   logic                      file_mark_taken;
   logic                      hist_reset_pending;
+  logic                      record_reset;
   logic                      hist_reset_taken;
   logic                      history_bubble_req;
   logic                      history_stall_req;
@@ -175,6 +176,7 @@
     .s_axis_tready      (s_axis_tready),
     .enable             (enable),
     .hist_reset_pending (hist_reset_pending),
+    .record_reset       (record_reset),
     .file_mark_pending  (file_mark_pending),
     .clear_busy         (clear_busy),
     .bubble_req         (bubble_req),
@@ -444,6 +446,7 @@
     .window             (window),
     .margin             (margin),
     .hist_reset_pending (hist_reset_pending),
+    .record_reset       (record_reset),
     .file_mark_pending  (file_mark_pending)
   );
 
diff -ruN a/tb/kerry_ce_tb.sv b/tb/kerry_ce_tb.sv
--- a/tb/kerry_ce_tb.sv
+++ b/tb/kerry_ce_tb.sv
@@ -134,6 +134,7 @@
 
   bit control_enable = 1;
   bit control_scheme1_only = 0;
+  bit control_record_reset = 0;
 
   beat_t input_queue[$];
   bit input_offered = 0;
@@ -287,6 +288,7 @@
     history_reset_owed = 0;
     control_enable = 1;
     control_scheme1_only = 0;
+    control_record_reset = 0;
     input_queue.delete();
     record_end_cycles.delete();
     record_start_cycles.delete();
@@ -309,7 +311,7 @@
   function automatic void expect_record(byte unsigned data[$]);
     sent_records.push_back(data);
     expected_kind.push_back(PACKET_RECORD);
-    expected_reset.push_back(core_reset_owed || history_reset_owed);
+    expected_reset.push_back(core_reset_owed || history_reset_owed || control_record_reset);
     expected_record.push_back(sent_records.size() - 1);
     core_reset_owed = 0;
     history_reset_owed = 0;
@@ -332,7 +334,7 @@
   endfunction
 
   function automatic bit [31:0] control_value(bit history_reset, bit file_mark);
-    return {28'd0, file_mark, history_reset, control_scheme1_only, control_enable};
+    return {27'd0, control_record_reset, file_mark, history_reset, control_scheme1_only, control_enable};
   endfunction
 
   function automatic void model_request(bit history_reset, bit file_mark);
@@ -843,6 +845,7 @@
       CONTROL: begin
         control_enable = data[0];
         control_scheme1_only = data[1];
+        control_record_reset = data[4];
       end
       IN_BYTES: in_bytes_count = data;
       OUT_BYTES: out_bytes_count = data;
@@ -940,6 +943,29 @@
     end
   endtask
 
+  // the record reset bit changes only while the block is idle, so that the model knows its first record
+  task automatic set_record_reset(bit value);
+    wait_quiet();
+    write_register(CONTROL, {27'd0, value, 2'd0, control_scheme1_only, control_enable});
+  endtask
+
+  // the bit written while a long record streams applies from the next record on
+  task automatic stream_record_reset(bit value);
+    int unsigned records_before = input_records;
+    longint unsigned bytes_before = in_bytes_total;
+    send_record(source.make_text(1200));
+    control_record_reset = value;
+    model.write_register(CONTROL, control_value(0, 0));
+    send_record(source.make_text(300));
+    send_record(joined(filled(8'h00, 200), source.make_text(200)));
+    while (in_bytes_total < bytes_before + 200)
+      @(posedge core_clk);
+    write_register_raw(CONTROL, control_value(0, 0));
+    if (input_records != records_before)
+      fail("bench: the record reset bit was written after the streaming record had ended");
+    wait_quiet();
+  endtask
+
   // requests made while the record's last beat is held back, so they are pending at its end
   task automatic request_in_record(byte unsigned data[$], int unsigned split, bit history_reset, bit file_mark,
                                    int unsigned repeats = 1);
@@ -1453,6 +1479,117 @@
       fail($sformatf("only %0d scheme switches", decoder.switches));
   endtask
 
+  task automatic record_reset_cases();
+    byte_queue_t earlier;
+    byte_queue_t block;
+    int unsigned resets;
+
+    // set while idle, read back
+    earlier = joined(source.make_text(400), filled(8'h00, 300));
+    send_record(earlier);
+    set_record_reset(1);
+    check_register(CONTROL, control_value(0, 0), "CONTROL with the record reset bit set");
+    check_status();
+
+    // gapless records that repeat earlier ones, so that every boundary has older candidates
+    resets = decoder.resets;
+    repeat (3)
+      send_record(earlier);
+    block = source.make_text(300);
+    send_record(block);
+    send_record(copy_pieces(block, 500));
+    send_record(joined(block[0:149], block));
+    send_record(source.make_text(1500));
+    send_record(source.make_text(1500));
+    wait_quiet();
+    if (decoder.resets != resets + 8)
+      fail($sformatf("%0d Reset 1 symbols for 8 records with the record reset bit set", decoder.resets - resets));
+
+    // records joined by zero fill or repeated text
+    send_record(joined(filled(8'h00, 200), source.make_text(200)));
+    send_record(joined(source.make_text(300), filled(8'h00, 300)));
+    send_record(joined(filled(8'h00, 250), source.make_text(100)));
+    send_record(text_of("a phrase that repeats ", 12));
+    send_record(text_of("a phrase that repeats ", 9));
+    send_record(joined(text_of("repeats "), text_of("a phrase that repeats ", 3)));
+    wait_quiet();
+
+    // second candidates from the previous record on both sides of each boundary
+    for (int tail = 5; tail <= 15; tail += 2) begin
+      byte_queue_t phrase = random_bytes(24);
+      byte_queue_t older = joined(random_bytes(40), phrase);
+      byte_queue_t newer = joined(phrase[0:11], random_bytes(20));
+      older = joined(older, random_bytes(30));
+      older = joined(older, phrase[0:3]);
+      older = joined(older, random_bytes(30));
+      older = joined(older, phrase[0:tail-1]);
+      newer = joined(newer, phrase[0:3]);
+      newer = joined(newer, random_bytes(8));
+      newer = joined(newer, phrase[0:11]);
+      send_record(older);
+      send_record(newer);
+    end
+    wait_quiet();
+
+    // short and empty records, any tkeep
+    for (int i = 0; i < 60; i++) begin
+      byte_queue_t data = source.make_text(1 + below(12));
+      if (below(8) == 0)
+        data.delete();
+      send_record(data, below(2));
+    end
+    wait_quiet();
+
+    // records held behind a stalled output
+    ready_forced_low = 1;
+    send_record(earlier);
+    send_record(earlier[0:99]);
+    send_record(source.make_text(500));
+    wait_cycles(1000);
+    ready_forced_low = 0;
+    wait_quiet();
+
+    // requests together with the bit
+    request(1, 0);
+    send_record(earlier);
+    request(0, 1);
+    send_record(earlier);
+    request(1, 1);
+    send_record(earlier);
+    request_in_record(earlier, 333, 1, 0);
+    request_in_record(source.make_text(200), 100, 0, 1);
+    request_in_record(earlier, REQUEST_LEAD + 1, 1, 1);
+    send_record(earlier);
+    wait_quiet();
+    check_counters();
+
+    // cleared and set again while a record streams
+    resets = decoder.resets;
+    stream_record_reset(0);
+    check_register(CONTROL, control_value(0, 0), "CONTROL with the record reset bit cleared");
+    send_record(earlier);
+    send_record(earlier);
+    wait_quiet();
+    if (decoder.resets != resets + 1)
+      fail($sformatf("%0d Reset 1 symbols in the 5 records from the one that streamed as the bit was cleared",
+                     decoder.resets - resets));
+    resets = decoder.resets;
+    stream_record_reset(1);
+    if (decoder.resets != resets + 2)
+      fail($sformatf("%0d Reset 1 symbols in the 3 records from the one that streamed as the bit was set",
+                     decoder.resets - resets));
+
+    // cleared while idle, later records copy from earlier ones
+    set_record_reset(0);
+    check_register(CONTROL, control_value(0, 0), "CONTROL with the record reset bit cleared");
+    resets = decoder.resets;
+    send_record(earlier);
+    send_record(earlier);
+    wait_quiet();
+    if (decoder.resets != resets)
+      fail($sformatf("%0d Reset 1 symbols after the record reset bit was cleared", decoder.resets - resets));
+  endtask
+
   task automatic run_controls();
     byte_queue_t earlier;
     bit [31:0] value;
@@ -1546,6 +1683,8 @@
     wait_quiet();
     check_register(CONTROL, control_value(0, 0), "CONTROL after the requests");
 
+    record_reset_cases();
+
     // ENABLE low holds the input and lets accepted data out
     write_register(CONTROL, 32'd0);
     expect_ready_low = 1;
@@ -1671,7 +1810,7 @@
 
     // read and write
     write_register(CONTROL, 32'hffff_fff3);
-    check_register(CONTROL, 32'h3, "CONTROL");
+    check_register(CONTROL, 32'h13, "CONTROL");
     write_register(CONTROL, 32'h0000_0002);
     check_register(CONTROL, 32'h2, "CONTROL");
     write_register(CONTROL, 32'h0000_0001);
