// Multiply-accumulate lane

module ks_mac_lane #(
  parameter int SLOTS = 4
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        core_reset_n,

  // Key beat at the top of the column
  input  logic [31:0]                 key_in,
  input  logic                        valid_in,
  input  logic                        first_in,
  input  logic                        body_in,
  input  logic [SLOTS-1:0][5:0]       booth_in,

  // Initial value of the body output
  input  logic [SLOTS-1:0][31:0]      body,

  output logic [SLOTS-1:0][31:0]      acc
);

  logic        lane_clk;
  logic        acc_clk;
  logic        lane_enable;
  logic        acc_enable;

  (* keep *) logic        key_valid_q;
  (* keep *) logic        key_first_q;
  (* keep *) logic        key_body_q;
  (* keep *) logic        product_valid_q;
  (* keep *) logic        product_first_q;
  (* keep *) logic        product_body_q;
  logic [31:0] key_q;

  // Gate the column while no beat is in it
  assign lane_enable = valid_in || key_valid_q || product_valid_q || !core_reset_n;
  assign acc_enable = product_valid_q || !core_reset_n;

  ks_clock_gate u_gate_lane (
    .clk(clk),
    .enable(lane_enable),
    .test_enable(scan_en),
    .gclk(lane_clk)
  );

  ks_clock_gate u_gate_acc (
    .clk(clk),
    .enable(acc_enable),
    .test_enable(scan_en),
    .gclk(acc_clk)
  );

  // Move the tags down the column
  always_ff @(posedge lane_clk) begin
    if (!core_reset_n) begin
      key_valid_q <= 1'b0;
      key_first_q <= 1'b0;
      key_body_q <= 1'b0;
      product_valid_q <= 1'b0;
      product_first_q <= 1'b0;
      product_body_q <= 1'b0;
    end else begin
      key_valid_q <= valid_in;
      key_first_q <= first_in;
      key_body_q <= body_in;
      product_valid_q <= key_valid_q;
      product_first_q <= key_first_q;
      product_body_q <= key_body_q;
    end
  end

  // Register the key word
  always_ff @(posedge lane_clk) begin
    key_q <= key_in;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    (* keep *) logic [5:0] booth_q;
    logic [31:0] product_q;
    logic [31:0] acc_q;

    logic        low_one;
    logic        low_two;
    logic        low_negative;
    logic        high_one;
    logic        high_two;
    logic        high_negative;
    logic [31:0] low_magnitude;
    logic [29:0] high_magnitude;
    logic [31:0] low_term;
    logic [31:0] high_term;
    logic [31:0] product;
    logic [31:0] init;
    logic [31:0] base;

    // Copy the digit into the column
    always_ff @(posedge lane_clk) begin
      booth_q <= booth_in[s];
    end

    // Form the two Booth terms
    assign {high_negative, high_two, high_one, low_negative, low_two, low_one} = booth_q;

    always_comb begin
      if (low_two) begin
        low_magnitude = {key_q[30:0], 1'b0};
      end else if (low_one) begin
        low_magnitude = key_q;
      end else begin
        low_magnitude = 32'd0;
      end

      if (high_two) begin
        high_magnitude = {key_q[28:0], 1'b0};
      end else if (high_one) begin
        high_magnitude = key_q[29:0];
      end else begin
        high_magnitude = 30'd0;
      end
    end

    // Negate by inversion, with the carries added in the sum
    assign low_term = low_magnitude ^ {32{low_negative}};
    assign high_term = {high_magnitude ^ {30{high_negative}}, 2'b00};
    assign product = low_term + high_term + {29'd0, high_negative, 1'b0, low_negative};

    always_ff @(posedge lane_clk) begin
      product_q <= product;
    end

    // Accumulate
    assign init = product_body_q ? body[s] : 32'd0;
    assign base = product_first_q ? init : acc_q;

    always_ff @(posedge acc_clk) begin
      acc_q <= base - product_q;
    end

    assign acc[s] = acc_q;
  end

endmodule
