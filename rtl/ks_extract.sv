// Sample extraction

module ks_extract #(
  parameter int SLOTS = 4
) (
  input  logic                   clk,
  input  logic                   gclk,
  input  logic                   core_reset_n,

  // Configuration
  input  logic                   size_1024,
  input  logic [1:0]             glwe_dim,

  // Beat from the ingress register
  input  logic                   beat_valid,
  input  logic [127:0]           beat_data,
  input  logic [7:0]             beat_index,
  input  logic [1:0]             beat_poly,
  input  logic [2:0]             beat_slot,
  output logic                   busy,

  // Bank writes, one slot at a time
  output logic [SLOTS-1:0]       write_enable,
  output logic [7:0]             write_address,
  output logic [127:0]           write_data,

  // Bank clock
  input  logic                   switching,
  output logic                   bank_enable,

  output logic [SLOTS-1:0][31:0] body
);

  logic [3:0][31:0] lane;
  logic [3:0][31:0] negated;
  logic             mask;
  logic             first;
  logic             last;
  logic             write_row;
  logic [7:0]       row_address;
  logic [7:0]       base_address;
  logic [SLOTS-1:0] write_next;
  logic             pending_next;

  logic [95:0]      held_q;
  logic [31:0]      word0_q;
  logic             pending_q;
  logic [2:0]       pending_slot_q;
  logic [7:0]       pending_address_q;

  // Negate every coefficient, word 0 of the polynomial aside
  for (genvar w = 0; w < 4; w++) begin : g_lane
    assign lane[w] = beat_data[32*w +: 32];
    assign negated[w] = -lane[w];
  end

  assign mask = beat_poly != glwe_dim;
  assign first = beat_index == 8'd0;
  assign last = beat_index == (size_1024 ? 8'd255 : 8'd127);

  // Beat t of polynomial p completes row p * N / 4 + N / 4 - t with its
  // lane 0. Row 0 completes one cycle after the last beat.
  assign base_address = {beat_poly[0], 7'd0};
  assign row_address = base_address + {!size_1024, 7'd0} - beat_index;
  assign write_row = beat_valid && mask && !first;
  assign pending_next = beat_valid && mask && last;

  for (genvar s = 0; s < SLOTS; s++) begin : g_write
    assign write_next[s] = (write_row && beat_slot == 3'(s))
                        || (pending_q && pending_slot_q == 3'(s));
  end

  always_ff @(posedge gclk) begin
    if (!core_reset_n) begin
      write_enable <= '0;
      pending_q <= 1'b0;
    end else begin
      write_enable <= write_next;
      pending_q <= pending_next;
    end
  end

  // Hold lanes 1 to 3 for the next row, reversed
  always_ff @(posedge gclk) begin
    if (beat_valid && mask) begin
      held_q <= {negated[1], negated[2], negated[3]};
    end
  end

  // Keep word 0 and the place of row 0 until the last beat
  always_ff @(posedge gclk) begin
    if (beat_valid && mask && first) begin
      word0_q <= lane[0];
    end
    if (pending_next) begin
      pending_slot_q <= beat_slot;
      pending_address_q <= base_address;
    end
  end

  // Assemble the row. A pending row 0 never meets another row, because the
  // beat after the last of a polynomial is a beat 0, which completes none.
  always_ff @(posedge gclk) begin
    if (pending_q) begin
      write_address <= pending_address_q;
      write_data <= {held_q, word0_q};
    end else begin
      write_address <= row_address;
      write_data <= {held_q, negated[0]};
    end
  end

  // Keep coefficient 0 of the body polynomial
  for (genvar s = 0; s < SLOTS; s++) begin : g_body
    always_ff @(posedge gclk) begin
      if (beat_valid && !mask && first && beat_slot == 3'(s)) begin
        body[s] <= lane[0];
      end
    end
  end

  // Keep the clock for the writes still to come
  assign busy = pending_next || (|write_next);

  // Run the bank clock for writes and for the whole of switching
  always_ff @(posedge clk) begin
    bank_enable <= !core_reset_n || (|write_next) || switching;
  end

endmodule
