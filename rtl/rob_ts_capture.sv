// Capture register of the slot count in the clk_ts domain, with its alive flag.
module rob_ts_capture (
  input  logic        clk_ts,
  input  logic        ts_rst_n,
  input  logic        scan_mode,
  input  logic [31:0] ts_slot_gray,
  output logic [31:0] capture_gray,
  output logic        capture_alive
);

  logic reset_delay_q;
  logic capture_rst_n;
  logic loaded_q;

  // The capture register takes the reset one cycle late, so the alive flag
  // always falls before the count can jump. Scan mode hands that reset back
  // to the tester.
  always_ff @(posedge clk_ts) begin
    reset_delay_q <= ts_rst_n;
  end

  assign capture_rst_n = scan_mode ? ts_rst_n : reset_delay_q;

  always_ff @(posedge clk_ts) begin
    if (!capture_rst_n) begin
      capture_gray <= '0;
    end else begin
      capture_gray <= ts_slot_gray;
    end
  end

  // alive only after the register has reloaded
  always_ff @(posedge clk_ts) begin
    if (!ts_rst_n) begin
      loaded_q <= 1'b0;
      capture_alive <= 1'b0;
    end else begin
      loaded_q <= capture_rst_n;
      capture_alive <= loaded_q;
    end
  end

endmodule
