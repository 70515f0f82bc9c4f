module kce_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [3:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,
  input  logic [2:0]  in_bytes_inc,
  input  logic [3:0]  out_bytes_inc,
  input  logic        record_out,
  input  logic        bubble_inc,
  input  logic        clear_busy,
  input  logic        scheme2,
  input  logic        hist_reset_taken,
  input  logic        file_mark_taken,
  output logic        enable,
  output logic        scheme1_only,
  output logic [15:0] window,
  output logic [15:0] margin,
  output logic        hist_reset_pending,
  output logic        file_mark_pending
);

  localparam logic [3:0] CONTROL_ADDR = 4'd0;
  localparam logic [3:0] WINDOW_ADDR = 4'd1;
  localparam logic [3:0] MARGIN_ADDR = 4'd2;
  localparam logic [3:0] STATUS_ADDR = 4'd3;
  localparam logic [3:0] IN_BYTES_ADDR = 4'd4;
  localparam logic [3:0] OUT_BYTES_ADDR = 4'd5;
  localparam logic [3:0] RECORDS_ADDR = 4'd6;
  localparam logic [3:0] BUBBLES_ADDR = 4'd7;

  logic       write;
  logic [3:0] status;

  assign write = acc_valid && acc_write;
  assign status = {file_mark_pending, hist_reset_pending, scheme2, clear_busy};

  // control
  logic control_write;

  assign control_write = write && acc_addr == CONTROL_ADDR;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
      scheme1_only <= 1'b0;
      hist_reset_pending <= 1'b0;
      file_mark_pending <= 1'b0;
    end else begin
      if (control_write) begin
        enable <= acc_wdata[0];
        scheme1_only <= acc_wdata[1];
      end
      hist_reset_pending <= (control_write && acc_wdata[2]) || (hist_reset_pending && !hist_reset_taken);
      file_mark_pending <= (control_write && acc_wdata[3]) || (file_mark_pending && !file_mark_taken);
    end
  end

  // the gates stay open in reset, so that a simulator that sees no reset edge at time
  // zero still loads the reset values
  logic in_reset;

  assign in_reset = !rst_n;

  // fallback thresholds
  logic window_write;
  logic margin_write;
  logic window_clk;
  logic margin_clk;

  assign window_write = write && acc_addr == WINDOW_ADDR;
  assign margin_write = write && acc_addr == MARGIN_ADDR;

  kce_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_write || in_reset),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  kce_clock_gate u_margin_gate (
    .clk         (clk),
    .enable      (margin_write || in_reset),
    .test_enable (scan_en),
    .gclk        (margin_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 16'd2048;
    end else begin
      window <= acc_wdata[15:0];
    end
  end

  always_ff @(posedge margin_clk or negedge rst_n) begin
    if (!rst_n) begin
      margin <= 16'd16;
    end else begin
      margin <= acc_wdata[15:0];
    end
  end

  // counters
  logic [3:0][31:0] counter;
  logic [3:0][31:0] counter_step;

  assign counter_step[0] = 32'(in_bytes_inc);
  assign counter_step[1] = 32'(out_bytes_inc);
  assign counter_step[2] = 32'(record_out);
  assign counter_step[3] = 32'(bubble_inc);

  for (genvar c = 0; c < 4; c++) begin : g_counter
    logic counter_write;
    logic counter_clk;

    assign counter_write = write && acc_addr == IN_BYTES_ADDR + 4'(c);

    kce_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_write || counter_step[c] != '0 || in_reset),
      .test_enable (scan_en),
      .gclk        (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[c] <= '0;
      end else if (counter_write) begin
        counter[c] <= acc_wdata;
      end else begin
        counter[c] <= counter[c] + counter_step[c];
      end
    end
  end

  // read
  always_comb begin
    acc_rdata = '0;
    case (acc_addr)
      CONTROL_ADDR: acc_rdata[3:0] = {file_mark_pending, hist_reset_pending, scheme1_only, enable};
      WINDOW_ADDR: acc_rdata[15:0] = window;
      MARGIN_ADDR: acc_rdata[15:0] = margin;
      STATUS_ADDR: acc_rdata[3:0] = status;
      IN_BYTES_ADDR: acc_rdata = counter[0];
      OUT_BYTES_ADDR: acc_rdata = counter[1];
      RECORDS_ADDR: acc_rdata = counter[2];
      BUBBLES_ADDR: acc_rdata = counter[3];
      default: acc_rdata = '0;
    endcase
  end

endmodule
