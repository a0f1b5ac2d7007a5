// Multiply-accumulate array

module ks_mac_array #(
  parameter int SLOTS = 4
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        core_reset_n,

  // Key beat from the FIFO read register
  input  logic [255:0]                key,

  // Tags and digits of the same beat, one stage ahead
  input  logic                        tag_valid,
  input  logic                        tag_first,
  input  logic                        tag_last,
  input  logic                        tag_body,
  input  logic [SLOTS-1:0][3:0]       digit,

  // Body values and the lane that carries the body
  input  logic [SLOTS-1:0][31:0]      body,
  input  logic [2:0]                  body_lane,

  // Finished group
  output logic                        drain_load,
  output logic [SLOTS-1:0][255:0]     drain_data
);

  logic                  valid_q;
  logic                  first_q;
  logic                  last_q;
  logic                  body_q;
  logic                  load_key_q;
  logic                  load_product_q;
  logic                  drain_clk;
  logic                  drain_enable;
  logic [SLOTS-1:0][5:0] booth_q;
  logic [SLOTS-1:0][5:0] booth;
  logic [7:0][SLOTS-1:0][31:0] acc;

  // Recode each digit into two Booth terms
  for (genvar s = 0; s < SLOTS; s++) begin : g_booth
    assign booth[s][0] = digit[s][0];
    assign booth[s][1] = digit[s][1] && !digit[s][0];
    assign booth[s][2] = digit[s][1];
    assign booth[s][3] = digit[s][2] ^ digit[s][1];
    assign booth[s][4] = (digit[s][3] ^ digit[s][2]) && !(digit[s][2] ^ digit[s][1]);
    assign booth[s][5] = digit[s][3];
  end

  // Register the tags and digits beside the key read register
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      valid_q <= 1'b0;
      first_q <= 1'b0;
      last_q <= 1'b0;
      body_q <= 1'b0;
    end else begin
      valid_q <= tag_valid;
      first_q <= tag_first;
      last_q <= tag_last;
      body_q <= tag_body;
    end
  end

  always_ff @(posedge clk) begin
    booth_q <= booth;
  end

  // Follow the last beat of a group down to the accumulators
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      load_key_q <= 1'b0;
      load_product_q <= 1'b0;
      drain_load <= 1'b0;
    end else begin
      load_key_q <= valid_q && last_q;
      load_product_q <= load_key_q;
      drain_load <= load_product_q;
    end
  end

  // Lane columns
  for (genvar L = 0; L < 8; L++) begin : g_lane
    logic body_here;

    assign body_here = body_q && (body_lane == 3'(L));

    ks_mac_lane #(
      .SLOTS(SLOTS)
    ) u_lane (
      .clk(clk),
      .scan_en(scan_en),
      .core_reset_n(core_reset_n),
      .key_in(key[32*L +: 32]),
      .valid_in(valid_q),
      .first_in(first_q),
      .body_in(body_here),
      .booth_in(booth_q),
      .body(body),
      .acc(acc[L])
    );
  end

  // Copy the accumulators into the drain buffer after the last beat
  assign drain_enable = drain_load || !core_reset_n;

  ks_clock_gate u_gate_drain_buffer (
    .clk(clk),
    .enable(drain_enable),
    .test_enable(scan_en),
    .gclk(drain_clk)
  );

  for (genvar s = 0; s < SLOTS; s++) begin : g_drain
    for (genvar L = 0; L < 8; L++) begin : g_word
      always_ff @(posedge drain_clk) begin
        drain_data[s][32*L +: 32] <= acc[L][s];
      end
    end
  end

endmodule
