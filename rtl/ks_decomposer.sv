// Digit decomposer

module ks_decomposer (
  input  logic         clk,
  input  logic         core_reset_n,

  // Next digit to produce
  input  logic         token_valid,
  input  logic [7:0]   token_row,
  input  logic [1:0]   token_word,
  input  logic         token_first,

  // Pass configuration
  input  logic [2:0]   base_log,
  input  logic [31:0]  round_add,

  // Mask bank read port
  output logic         read_enable,
  output logic [7:0]   read_address,
  input  logic [127:0] read_data,

  // Digit of the popped key beat, one cycle after the pop
  input  logic         digit_pop,
  output logic [3:0]   digit
);

  logic         request_valid_q;
  logic         request_first_q;
  logic [1:0]   request_word_q;
  logic         access_valid_q;
  logic         access_row_q;
  logic         access_first_q;
  logic [1:0]   access_word_q;
  logic         select_valid_q;
  logic         select_first_q;
  logic [1:0]   select_word_q;
  logic         form_valid_q;
  logic         form_first_q;
  logic         emit_valid_q;

  logic [127:0] row_q;
  logic [31:0]  fields_q;
  logic [31:0]  digits_q;
  logic [7:0][3:0] fifo_q;
  logic [2:0]   write_pointer_q;
  logic [2:0]   read_pointer_q;

  logic [2:0]   base_q;
  logic [3:0]   half_q;

  logic [31:0]  word;
  logic [31:0]  rounded;
  logic [31:0]  fields;
  logic [31:0]  digits;

  // Request a row at the first digit of its first word
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      read_enable <= 1'b0;
      request_valid_q <= 1'b0;
    end else begin
      read_enable <= token_valid && token_first && token_word == 2'd0;
      request_valid_q <= token_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= token_row;
    request_first_q <= token_first;
    request_word_q <= token_word;
  end

  // Follow each request through the read, select and form stages
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      access_valid_q <= 1'b0;
      access_row_q <= 1'b0;
      select_valid_q <= 1'b0;
      form_valid_q <= 1'b0;
      emit_valid_q <= 1'b0;
    end else begin
      access_valid_q <= request_valid_q;
      access_row_q <= read_enable;
      select_valid_q <= access_valid_q;
      form_valid_q <= select_valid_q;
      emit_valid_q <= form_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    access_first_q <= request_first_q;
    access_word_q <= request_word_q;
    select_first_q <= access_first_q;
    select_word_q <= access_word_q;
    form_first_q <= select_first_q;
  end

  // Capture the row from the bank
  always_ff @(posedge clk) begin
    if (access_row_q) begin
      row_q <= read_data;
    end
  end

  // Decode the base once a cycle, since it only changes between passes
  always_ff @(posedge clk) begin
    base_q <= base_log;
    half_q <= 4'd1 << (base_log - 3'd1);
  end

  // Select the word and round it to its top base_log * levels bits
  assign word = row_q[32*select_word_q +: 32];
  assign rounded = word + round_add;

  // Spread the rounded word into one field of base_log bits per level,
  // level 1 on top
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      case (base_q)
        3'd1: fields[31-4*j -: 4] = {3'd0, rounded[31-j]};
        3'd2: fields[31-4*j -: 4] = {2'd0, rounded[31-2*j -: 2]};
        3'd3: fields[31-4*j -: 4] = {1'd0, rounded[31-3*j -: 3]};
        default: fields[31-4*j -: 4] = rounded[31-4*j -: 4];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid_q && select_first_q) begin
      fields_q <= fields;
    end
  end

  // Take half the base off every field. The offset added before rounding
  // has already carried each level that reaches half the base.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      digits[31-4*j -: 4] = fields_q[31-4*j -: 4] - half_q;
    end
  end

  // Load all digits of a word, then shift them out one a cycle
  always_ff @(posedge clk) begin
    if (form_valid_q) begin
      if (form_first_q) begin
        digits_q <= digits;
      end else begin
        digits_q <= {digits_q[27:0], 4'd0};
      end
    end
  end

  // Queue the digits ahead of the key beats
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      write_pointer_q <= 3'd0;
      read_pointer_q <= 3'd0;
    end else begin
      write_pointer_q <= write_pointer_q + 3'(emit_valid_q);
      read_pointer_q <= read_pointer_q + 3'(digit_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (emit_valid_q) begin
      fifo_q[write_pointer_q] <= digits_q[31:28];
    end
  end

  always_ff @(posedge clk) begin
    digit <= fifo_q[read_pointer_q];
  end

endmodule
