// Start handshake and status crossings

module ks_cdc (
  // APB side
  input  logic pclk,
  // These resets act in ks_apb_regs, which holds the APB half of the handshake.
  // verilator lint_off UNUSEDSIGNAL
  input  logic apb_reset_n,
  input  logic apb_core_reset_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic start_req,
  output logic start_ack_apb,
  output logic core_busy_apb,
  output logic acc_last_error_apb,
  output logic key_last_error_apb,

  // Core side
  input  logic core_clk,
  input  logic core_reset_n,
  input  logic core_apb_reset_n,
  input  logic pass_busy,
  input  logic acc_last_error,
  input  logic key_last_error,
  output logic pass_start
);

  logic start_req_core;
  logic start_ack;
  logic take;

  // Bring the request into the core domain
  ks_sync request_sync (
    .clk(core_clk),
    .d(start_req),
    .q(start_req_core)
  );

  // Take a new request once the previous pass has ended
  assign take = start_req_core && !start_ack && !pass_busy;

  // Hold the acknowledge until the request falls
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !core_apb_reset_n) begin
      start_ack <= 1'b0;
      pass_start <= 1'b0;
    end else begin
      pass_start <= take;
      if (take) begin
        start_ack <= 1'b1;
      end else if (!start_req_core) begin
        start_ack <= 1'b0;
      end
    end
  end

  // Bring the acknowledge and the core status to pclk
  ks_sync acknowledge_sync (
    .clk(pclk),
    .d(start_ack),
    .q(start_ack_apb)
  );

  ks_sync core_busy_sync (
    .clk(pclk),
    .d(pass_busy),
    .q(core_busy_apb)
  );

  ks_sync acc_last_sync (
    .clk(pclk),
    .d(acc_last_error),
    .q(acc_last_error_apb)
  );

  ks_sync key_last_sync (
    .clk(pclk),
    .d(key_last_error),
    .q(key_last_error_apb)
  );

endmodule
