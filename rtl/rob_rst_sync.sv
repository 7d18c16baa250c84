// Reset synchronizer. Scan mode passes the pin straight through so that
// the tester controls the reset of every flop.
module rob_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_in_n};
  end

  assign rst_out_n = scan_mode ? rst_in_n : stage[1];

endmodule
