module kerry_ce #(
  parameter  int COMPARE_BYTES = 6,
  localparam int WIN = COMPARE_BYTES + 3
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic                      core_rst_sync_n;
  logic                      reg_rst_sync_n;
  logic [3:0]                acc_addr;
  logic [31:0]               acc_rdata;
  logic                      acc_valid;
  logic [31:0]               acc_wdata;
  logic                      acc_write;
  logic                      advance;
  logic                      bubble_inc;
  logic                      bubble_req;
  logic                      clear_busy;
  logic                      enable;
  logic                      file_mark_pending;
  logic                      file_mark_taken;
  logic                      hist_reset_pending;
  logic                      hist_reset_taken;
  logic                      history_bubble_req;
  logic                      history_stall_req;
  logic [2:0]                in_bytes_inc;
  logic [3:0]                link_read;
  logic [3:0][7:0]           link_read_addr;
  logic [3:0]                link_write;
  logic [3:0][7:0]           link_write_addr;
  logic [3:0][15:0]          link_write_data;
  logic [15:0]               margin;
  logic [3:0]                out_bytes_inc;
  logic                      record_in;
  logic                      record_out;
  logic [3:0]                s0_avail;
  logic [2:0]                s0_count;
  logic [8*WIN-1:0]          s0_window;
  logic [3:0]                s1_avail;
  logic [2:0]                s1_count;
  logic                      s1_first;
  logic [3:0][10:0]          s1_hash;
  logic [3:0]                s1_hash_ok;
  logic                      s1_hold;
  logic                      s1_last;
  logic                      s1_leave;
  logic                      s1_load;
  logic                      s1_mark;
  logic [15:0]               s1_pos;
  logic                      s1_reset;
  logic                      s1_valid;
  logic [8*WIN-1:0]          s1_window;
  logic [15:0]               s2_pos;
  logic                      s2_reset;
  logic [3:0]                s3_avail;
  logic [3:0][1:0]           s3_bank;
  logic [2:0]                s3_count;
  logic                      s3_first;
  logic [3:0]                s3_forward;
  logic [3:0]                s3_granted;
  logic [3:0][1:0][15:0]     s3_head_data;
  logic                      s3_last;
  logic                      s3_mark;
  logic [3:0]                s3_port;
  logic [15:0]               s3_pos;
  logic [3:0]                s3_queue_hit;
  logic [3:0][15:0]          s3_queue_value;
  logic                      s3_reset;
  logic [3:0][1:0]           s3_source;
  logic                      s3_valid;
  logic [3:0]                s4_avail;
  logic [3:0][15:0]          s4_c0;
  logic [3:0]                s4_c0_ok;
  logic [3:0]                s4_c1_forward;
  logic [3:0]                s4_c1_link;
  logic [3:0][1:0]           s4_c1_table;
  logic [3:0][15:0]          s4_c1_value;
  logic [2:0]                s4_count;
  logic                      s4_first;
  logic                      s4_last;
  logic                      s4_mark;
  logic [15:0]               s4_pos;
  logic                      s4_reset;
  logic                      s4_valid;
  logic [3:0]                s5_avail;
  logic [3:0][15:0]          s5_c0;
  logic [3:0]                s5_c0_ok;
  logic [3:0][15:0]          s5_c1;
  logic [3:0]                s5_c1_ok;
  logic [2:0]                s5_count;
  logic                      s5_first;
  logic                      s5_last;
  logic                      s5_mark;
  logic [15:0]               s5_pos;
  logic                      s5_reset;
  logic                      s5_valid;
  logic [31:0]               s8_bytes;
  logic [2:0]                s8_count;
  logic [3:0][9:0]           s8_distance;
  logic                      s8_last;
  logic [3:0][3:0]           s8_length;
  logic                      s8_mark;
  logic [15:0]               s8_pos;
  logic                      s8_reset;
  logic                      s8_valid;
  logic [31:0]               s9_bytes;
  logic [4:0][9:0]           s9_close_displacement;
  logic [4:0][8:0]           s9_close_length;
  logic [4:0]                s9_close_valid;
  logic [3:0][1:0]           s9_lane_kind;
  logic                      s9_last;
  logic                      s9_mark;
  logic                      s9_reset;
  logic                      s9_valid;
  logic                      scheme1_only;
  logic                      scheme2;
  logic                      scrub_bubble_req;
  logic [15:0]               window;

  // resets
  kce_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  kce_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (reg_rst_sync_n)
  );

  // pipeline control
  assign bubble_req = history_bubble_req | scrub_bubble_req;
  assign s1_leave = advance & ~s1_hold & s1_valid;

  kce_input #(
    .COMPARE_BYTES (COMPARE_BYTES)
  ) u_input (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tkeep       (s_axis_tkeep),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .enable             (enable),
    .hist_reset_pending (hist_reset_pending),
    .file_mark_pending  (file_mark_pending),
    .clear_busy         (clear_busy),
    .bubble_req         (bubble_req),
    .stall_req          (history_stall_req),
    .s1_hold            (s1_hold),
    .advance            (advance),
    .s0_window          (s0_window),
    .s0_count           (s0_count),
    .s0_avail           (s0_avail),
    .s1_load            (s1_load),
    .s1_valid           (s1_valid),
    .s1_pos             (s1_pos),
    .s1_count           (s1_count),
    .s1_avail           (s1_avail),
    .s1_window          (s1_window),
    .s1_first           (s1_first),
    .s1_last            (s1_last),
    .s1_reset           (s1_reset),
    .s1_mark            (s1_mark),
    .hist_reset_taken   (hist_reset_taken),
    .file_mark_taken    (file_mark_taken),
    .in_bytes_inc       (in_bytes_inc),
    .record_in          (record_in),
    .bubble_inc         (bubble_inc)
  );

  kce_hash #(
    .COMPARE_BYTES (COMPARE_BYTES)
  ) u_hash (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .s0_window  (s0_window),
    .s0_count   (s0_count),
    .s0_avail   (s0_avail),
    .s1_load    (s1_load),
    .s1_hash    (s1_hash),
    .s1_hash_ok (s1_hash_ok)
  );

  kce_head u_head (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .s1_valid         (s1_valid),
    .s1_pos           (s1_pos),
    .s1_count         (s1_count),
    .s1_avail         (s1_avail),
    .s1_first         (s1_first),
    .s1_last          (s1_last),
    .s1_reset         (s1_reset),
    .s1_mark          (s1_mark),
    .s1_hash          (s1_hash),
    .s1_hash_ok       (s1_hash_ok),
    .s1_hold          (s1_hold),
    .clear_busy       (clear_busy),
    .scrub_bubble_req (scrub_bubble_req),
    .s2_pos           (s2_pos),
    .s2_reset         (s2_reset),
    .s3_valid         (s3_valid),
    .s3_pos           (s3_pos),
    .s3_count         (s3_count),
    .s3_avail         (s3_avail),
    .s3_first         (s3_first),
    .s3_last          (s3_last),
    .s3_reset         (s3_reset),
    .s3_mark          (s3_mark),
    .s3_forward       (s3_forward),
    .s3_source        (s3_source),
    .s3_granted       (s3_granted),
    .s3_bank          (s3_bank),
    .s3_port          (s3_port),
    .s3_queue_hit     (s3_queue_hit),
    .s3_queue_value   (s3_queue_value),
    .s3_head_data     (s3_head_data)
  );

  kce_chain u_chain (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .s2_pos          (s2_pos),
    .s2_reset        (s2_reset),
    .s3_valid        (s3_valid),
    .s3_pos          (s3_pos),
    .s3_count        (s3_count),
    .s3_avail        (s3_avail),
    .s3_first        (s3_first),
    .s3_last         (s3_last),
    .s3_reset        (s3_reset),
    .s3_mark         (s3_mark),
    .s3_forward      (s3_forward),
    .s3_source       (s3_source),
    .s3_granted      (s3_granted),
    .s3_bank         (s3_bank),
    .s3_port         (s3_port),
    .s3_queue_hit    (s3_queue_hit),
    .s3_queue_value  (s3_queue_value),
    .s3_head_data    (s3_head_data),
    .link_write      (link_write),
    .link_write_addr (link_write_addr),
    .link_write_data (link_write_data),
    .link_read       (link_read),
    .link_read_addr  (link_read_addr),
    .s4_valid        (s4_valid),
    .s4_pos          (s4_pos),
    .s4_count        (s4_count),
    .s4_avail        (s4_avail),
    .s4_first        (s4_first),
    .s4_last         (s4_last),
    .s4_reset        (s4_reset),
    .s4_mark         (s4_mark),
    .s4_c0           (s4_c0),
    .s4_c0_ok        (s4_c0_ok),
    .s4_c1_forward   (s4_c1_forward),
    .s4_c1_value     (s4_c1_value),
    .s4_c1_link      (s4_c1_link),
    .s4_c1_table     (s4_c1_table)
  );

  kce_link u_link (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .link_write      (link_write),
    .link_write_addr (link_write_addr),
    .link_write_data (link_write_data),
    .link_read       (link_read),
    .link_read_addr  (link_read_addr),
    .s4_valid        (s4_valid),
    .s4_pos          (s4_pos),
    .s4_count        (s4_count),
    .s4_avail        (s4_avail),
    .s4_first        (s4_first),
    .s4_last         (s4_last),
    .s4_reset        (s4_reset),
    .s4_mark         (s4_mark),
    .s4_c0           (s4_c0),
    .s4_c0_ok        (s4_c0_ok),
    .s4_c1_forward   (s4_c1_forward),
    .s4_c1_value     (s4_c1_value),
    .s4_c1_link      (s4_c1_link),
    .s4_c1_table     (s4_c1_table),
    .s5_valid        (s5_valid),
    .s5_pos          (s5_pos),
    .s5_count        (s5_count),
    .s5_avail        (s5_avail),
    .s5_first        (s5_first),
    .s5_last         (s5_last),
    .s5_reset        (s5_reset),
    .s5_mark         (s5_mark),
    .s5_c0           (s5_c0),
    .s5_c0_ok        (s5_c0_ok),
    .s5_c1           (s5_c1),
    .s5_c1_ok        (s5_c1_ok)
  );

  kce_history #(
    .COMPARE_BYTES (COMPARE_BYTES)
  ) u_history (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .advance            (advance),
    .s1_valid           (s1_valid),
    .s1_leave           (s1_leave),
    .s1_pos             (s1_pos),
    .s1_count           (s1_count),
    .s1_window          (s1_window),
    .s5_valid           (s5_valid),
    .s5_pos             (s5_pos),
    .s5_count           (s5_count),
    .s5_avail           (s5_avail),
    .s5_last            (s5_last),
    .s5_reset           (s5_reset),
    .s5_mark            (s5_mark),
    .s5_c0              (s5_c0),
    .s5_c0_ok           (s5_c0_ok),
    .s5_c1              (s5_c1),
    .s5_c1_ok           (s5_c1_ok),
    .history_bubble_req (history_bubble_req),
    .history_stall_req  (history_stall_req),
    .s8_valid           (s8_valid),
    .s8_pos             (s8_pos),
    .s8_count           (s8_count),
    .s8_last            (s8_last),
    .s8_reset           (s8_reset),
    .s8_mark            (s8_mark),
    .s8_bytes           (s8_bytes),
    .s8_length          (s8_length),
    .s8_distance        (s8_distance)
  );

  kce_select u_select (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .scan_en               (scan_en),
    .advance               (advance),
    .s8_valid              (s8_valid),
    .s8_pos                (s8_pos),
    .s8_count              (s8_count),
    .s8_last               (s8_last),
    .s8_reset              (s8_reset),
    .s8_mark               (s8_mark),
    .s8_bytes              (s8_bytes),
    .s8_length             (s8_length),
    .s8_distance           (s8_distance),
    .s9_valid              (s9_valid),
    .s9_reset              (s9_reset),
    .s9_mark               (s9_mark),
    .s9_last               (s9_last),
    .s9_close_valid        (s9_close_valid),
    .s9_close_length       (s9_close_length),
    .s9_close_displacement (s9_close_displacement),
    .s9_lane_kind          (s9_lane_kind),
    .s9_bytes              (s9_bytes)
  );

  kce_pack u_pack (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .scan_en               (scan_en),
    .s9_valid              (s9_valid),
    .s9_reset              (s9_reset),
    .s9_mark               (s9_mark),
    .s9_last               (s9_last),
    .s9_close_valid        (s9_close_valid),
    .s9_close_length       (s9_close_length),
    .s9_close_displacement (s9_close_displacement),
    .s9_lane_kind          (s9_lane_kind),
    .s9_bytes              (s9_bytes),
    .window                (window),
    .margin                (margin),
    .scheme1_only          (scheme1_only),
    .m_axis_tready         (m_axis_tready),
    .m_axis_tdata          (m_axis_tdata),
    .m_axis_tkeep          (m_axis_tkeep),
    .m_axis_tlast          (m_axis_tlast),
    .m_axis_tvalid         (m_axis_tvalid),
    .advance               (advance),
    .out_bytes_inc         (out_bytes_inc),
    .record_out            (record_out),
    .scheme2               (scheme2)
  );

  kce_regs u_regs (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .acc_valid          (acc_valid),
    .acc_write          (acc_write),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_rdata          (acc_rdata),
    .in_bytes_inc       (in_bytes_inc),
    .out_bytes_inc      (out_bytes_inc),
    .record_out         (record_out),
    .bubble_inc         (bubble_inc),
    .clear_busy         (clear_busy),
    .scheme2            (scheme2),
    .hist_reset_taken   (hist_reset_taken),
    .file_mark_taken    (file_mark_taken),
    .enable             (enable),
    .scheme1_only       (scheme1_only),
    .window             (window),
    .margin             (margin),
    .hist_reset_pending (hist_reset_pending),
    .file_mark_pending  (file_mark_pending)
  );

  kce_reg_port u_reg_port (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_sync_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .acc_rdata  (acc_rdata),
    .acc_valid  (acc_valid),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata)
  );

  // scan chains are stitched in the layout
  assign scan_out = 8'h00;

endmodule
