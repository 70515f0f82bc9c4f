module kce_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic [31:0] acc_rdata,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [3:0]  acc_addr,
  output logic [31:0] acc_wdata
);

  logic        request;
  logic        request_write;
  logic [3:0]  request_addr;
  logic [31:0] request_wdata;
  logic        request_start;
  logic        ack_seen;
  logic        request_seen;
  logic        core_ack;
  logic        capture;
  logic [31:0] read_hold;

  // host side: the held fields load only at the start of a new request, never while
  // the port's reset is low, so an access shown only during a reset is never performed
  assign request_start = reg_rst_n && reg_req && !request && !ack_seen;

  // a new request waits until the last acknowledge is seen low, so that a late
  // acknowledge is never taken for it
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req && (request || !ack_seen);
    end
  end

  // no reset, so that a reg_clk reset cannot change the request while the core side
  // may be capturing it
  always_ff @(posedge reg_clk) begin
    if (request_start) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  kce_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // acknowledge and read data
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= request && (reg_ack || ack_seen);
      if (request && ack_seen && !reg_ack && !request_write) begin
        reg_rdata <= read_hold;
      end
    end
  end

  // core side
  kce_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign capture = request_seen && !acc_valid && !core_ack;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acc_valid <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      acc_valid <= capture;
      core_ack <= request_seen && (acc_valid || core_ack);
    end
  end

  // access capture
  always_ff @(posedge core_clk) begin
    if (capture) begin
      acc_write <= request_write;
      acc_addr <= request_addr;
      acc_wdata <= request_wdata;
    end
  end

  // no reset, so that a core reset alone cannot corrupt a read that the host side
  // is taking
  always_ff @(posedge core_clk) begin
    if (acc_valid && !acc_write) begin
      read_hold <= acc_rdata;
    end
  end

endmodule
