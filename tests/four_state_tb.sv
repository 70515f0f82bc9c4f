`timescale 1ns / 1ps

module four_state_tb;

  // the level's core period, given by the run (-G CORE_PERIOD_NS=...); without it the
  // core clock's always block has no delay, and the simulator refuses the run
  parameter real CORE_PERIOD_NS = 0.0;
  localparam real REG_PERIOD_NS = 20.0;
  localparam real CORE_RESET_NS = 100.0;
  localparam real REG_RESET_NS = 60.0;
  localparam int RUN_CYCLES = 2000;
  localparam int READY_LIMIT = 400;
  localparam int ACK_LIMIT = 64;
  localparam int RECORD_COUNT = 4;

  localparam logic [3:0] WINDOW = 4'd1;
  localparam logic [3:0] IN_BYTES = 4'd4;

  logic        core_clk = 0;
  logic        core_rst_n = 0;
  logic        reg_clk = 0;
  logic        reg_rst_n = 0;

  logic [31:0] s_axis_tdata = 0;
  logic [3:0]  s_axis_tkeep = 0;
  logic        s_axis_tlast = 0;
  logic        s_axis_tvalid = 0;
  wire         s_axis_tready;

  wire  [63:0] m_axis_tdata;
  wire  [7:0]  m_axis_tkeep;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;

  logic        reg_req = 0;
  logic        reg_write = 0;
  logic [3:0]  reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  wire  [7:0]  scan_out;

  kerry_ce dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(REG_PERIOD_NS / 2) reg_clk = ~reg_clk;

  initial #(REG_RESET_NS) reg_rst_n = 1;
  initial #(CORE_RESET_NS) core_rst_n = 1;

  int core_cycle = -1;
  int unknown_samples = 0;
  int first_unknown_cycle = -1;
  string first_unknown;
  int beats_in = 0;
  int beats_out = 0;
  int packets_out = 0;
  bit reg_failed = 0;

  // cycle 0 is the first core cycle after both resets have been held for their length
  always @(posedge core_clk) begin
    if ($realtime >= CORE_RESET_NS && $realtime >= REG_RESET_NS)
      core_cycle++;
    if (s_axis_tvalid && s_axis_tready === 1'b1)
      beats_in++;
    if (m_axis_tvalid === 1'b1) begin
      beats_out++;
      if (m_axis_tlast === 1'b1)
        packets_out++;
    end
  end

  task automatic sample(string clock);
    logic [3:0] controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, reg_ack};
    string names [4] = '{"reg_ack", "m_axis_tlast", "m_axis_tvalid", "s_axis_tready"};
    if (core_cycle < 0)
      return;
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      if ($isunknown(controls[bit_index])) begin
        if (unknown_samples == 0) begin
          first_unknown_cycle = core_cycle;
          first_unknown = $sformatf("%s = %b at %0.3f ns (%s sample)", names[bit_index],
                                    controls[bit_index], $realtime, clock);
        end
        unknown_samples++;
      end
    end
  endtask

  always @(negedge core_clk) sample("core_clk");
  always @(negedge reg_clk) sample("reg_clk");

  task automatic register_access(input bit write, input logic [3:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited = 0;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      $display("no reg_ack within %0d reg_clk cycles (address %0d)", ACK_LIMIT, address);
      reg_failed = 1;
    end
    read_data = reg_rdata;
    reg_req = 0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      $display("reg_ack still high %0d reg_clk cycles after reg_req fell", ACK_LIMIT);
      reg_failed = 1;
    end
  endtask

  // records of full beats from a small alphabet, so that matches occur
  task automatic send_record(int beats, int seed);
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge core_clk);
      s_axis_tvalid = 1;
      s_axis_tkeep = 4'hf;
      s_axis_tlast = beat == beats - 1;
      for (int lane = 0; lane < 4; lane++)
        s_axis_tdata[8 * lane +: 8] = 8'h61 + 8'((beat * 4 + lane + seed) % 5);
      @(posedge core_clk);
      while (s_axis_tready !== 1'b1)
        @(posedge core_clk);
    end
    @(negedge core_clk);
    s_axis_tvalid = 0;
    s_axis_tlast = 0;
  endtask

  initial begin
    logic [31:0] read_data;
    automatic int waited = 0;

    wait (core_cycle >= 0);
    while (s_axis_tready !== 1'b1 && waited < READY_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    $display("s_axis_tready high after %0d core cycles", core_cycle);

    fork
      for (int record = 0; record < RECORD_COUNT; record++)
        send_record(6 + 5 * record, record);
      begin
        register_access(1, WINDOW, 32'd1024, read_data);
        register_access(0, WINDOW, 32'd0, read_data);
        $display("WINDOW read back %0d", read_data);
        register_access(0, IN_BYTES, 32'd0, read_data);
        $display("IN_BYTES read %0d", read_data);
      end
    join

    wait (core_cycle >= RUN_CYCLES);
    $display("core cycles %0d beats in %0d beats out %0d packets out %0d", core_cycle, beats_in,
             beats_out, packets_out);
    if (unknown_samples != 0)
      $display("first unknown in core cycle %0d: %s (%0d unknown samples)", first_unknown_cycle,
               first_unknown, unknown_samples);
    if (unknown_samples != 0 || reg_failed) begin
      $error("unknown control outputs or a stalled register access");
      $display("FOUR-STATE FAIL");
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
