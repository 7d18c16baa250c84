// Bad input for the four-state check: the ports of rob with m_axis_tvalid
// from a register that no reset reaches.
module rob (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ts,
  input  logic         rst_ts_n,
  input  logic [31:0]  ts_slot_gray,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [63:0]  cmp_data,
  output logic         cmp_valid,
  input  logic         cmp_ready,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic valid_q;

  always_ff @(posedge clk_core) begin
    valid_q <= valid_q;
  end

  assign s_axis_tready = rst_core_n;
  assign m_axis_tvalid = valid_q;
  assign m_axis_tlast = 1'b0;
  assign m_axis_tdata = '0;
  assign cmp_data = '0;
  assign cmp_valid = 1'b0;
  assign scan_out = '0;

endmodule
