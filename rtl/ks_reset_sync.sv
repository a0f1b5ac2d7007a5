// Reset synchronizer

module ks_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage;

  // Pass assertion and release through two flip-flops
  always_ff @(posedge clk) begin
    stage <= rst_n_in;
    rst_n_out <= stage;
  end

endmodule
