// Port trace of kerry_ce, bound into the design under the unchanged testbench.
// At every rising edge of core_clk it writes the cycle number and the value of
// every port, inputs and outputs, as the edge samples them; the register port's
// signals are written again at every rising edge of reg_clk, in a file of their
// own. Two revisions that give the same values in the same cycles at every port
// write the same files (scripts/compare_traces.py compares them).
module kce_port_trace (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        reg_clk,
  input logic        reg_rst_n,
  input logic [31:0] s_axis_tdata,
  input logic [3:0]  s_axis_tkeep,
  input logic        s_axis_tlast,
  input logic        s_axis_tvalid,
  input logic        s_axis_tready,
  input logic [63:0] m_axis_tdata,
  input logic [7:0]  m_axis_tkeep,
  input logic        m_axis_tlast,
  input logic        m_axis_tvalid,
  input logic        m_axis_tready,
  input logic        reg_req,
  input logic        reg_write,
  input logic [3:0]  reg_addr,
  input logic [31:0] reg_wdata,
  input logic        reg_ack,
  input logic [31:0] reg_rdata,
  input logic        scan_en,
  input logic        scan_mode,
  input logic [7:0]  scan_in,
  input logic [7:0]  scan_out
);

  integer core_file;
  integer reg_file;
  longint unsigned core_cycle;
  longint unsigned reg_cycle;
  string path;

  initial begin
    core_cycle = 0;
    reg_cycle = 0;
    if (!$value$plusargs("port_trace=%s", path)) begin
      $fatal(1, "port trace: no +port_trace=PATH");
    end
    core_file = $fopen({path, ".core_clk"}, "w");
    reg_file = $fopen({path, ".reg_clk"}, "w");
    if (core_file == 0 || reg_file == 0) begin
      $fatal(1, "port trace: cannot write %s.*", path);
    end
    $fwrite(core_file, "# cycle core_rst_n reg_rst_n s_axis_tdata s_axis_tkeep s_axis_tlast s_axis_tvalid s_axis_tready m_axis_tdata m_axis_tkeep m_axis_tlast m_axis_tvalid m_axis_tready reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata scan_en scan_mode scan_in scan_out\n");
    $fwrite(reg_file, "# cycle core_rst_n reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata\n");
  end

  always @(posedge core_clk) begin
    $fwrite(core_file, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", core_cycle,
            core_rst_n, reg_rst_n, s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tvalid, s_axis_tready,
            m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tvalid, m_axis_tready,
            reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata, scan_en, scan_mode, scan_in, scan_out);
    core_cycle <= core_cycle + 1;
  end

  always @(posedge reg_clk) begin
    $fwrite(reg_file, "%0d %h %h %h %h %h %h %h %h\n", reg_cycle,
            core_rst_n, reg_rst_n, reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata);
    reg_cycle <= reg_cycle + 1;
  end

  // the end line tells a whole trace from one that a stopped run left
  final begin
    $fwrite(core_file, "# end %0d\n", core_cycle);
    $fwrite(reg_file, "# end %0d\n", reg_cycle);
    $fclose(core_file);
    $fclose(reg_file);
  end

endmodule

bind kerry_ce kce_port_trace u_port_trace (.*);
