// Pass sequencer

module ks_sequencer (
  input  logic        clk,
  input  logic        gclk,
  input  logic        core_reset_n,
  output logic        enable,

  // Start and configuration from the APB registers
  input  logic        pass_start,
  input  logic        cfg_size_1024,
  input  logic [1:0]  cfg_glwe_dim,
  input  logic [9:0]  cfg_out_dim,
  input  logic [2:0]  cfg_base_log,
  input  logic [3:0]  cfg_levels,

  // Configuration of the pass
  output logic        size_1024,
  output logic [1:0]  glwe_dim,
  output logic [2:0]  body_lane,
  output logic [2:0]  base_log,
  output logic [9:0]  last_index,
  output logic [2:0]  last_level,
  output logic [6:0]  last_group,

  // Pass state
  input  logic        acc_done,
  input  logic        pass_done,
  output logic        pass_busy,
  output logic        switching,

  // Digit requests to the decomposers
  output logic        token_valid,
  output logic [7:0]  token_row,
  output logic [1:0]  token_word,
  output logic        token_first,
  output logic [31:0] round_add,

  // Key beat pop
  input  logic        key_ready,
  input  logic        drain_full,
  input  logic        drain_load,
  output logic        pop,
  output logic        digit_pop,

  // Tags of the popped beat, two cycles after the pop
  output logic        tag_valid,
  output logic        tag_first,
  output logic        tag_last,
  output logic        tag_body
);

  localparam int DIGIT_DEPTH = 8;

  logic       tokens_left_q;
  logic       pops_left_q;
  logic       switching_next;

  logic [2:0] token_level_q;
  logic [9:0] token_index_q;
  logic [6:0] token_group_q;
  logic       token_end;
  logic [3:0] credits_q;
  logic [4:0] issued_q;
  logic [3:0] digits_ready_q;

  logic [2:0] pop_level_q;
  logic [9:0] pop_index_q;
  logic [6:0] pop_group_q;
  logic       pop_group_end;
  logic       pop_end;
  logic       first_q;
  logic       last_q;
  logic       body_q;

  logic [31:0] offset;
  logic [3:0] levels;
  logic [9:0] out_dim;

  // Capture the configuration when the pass starts
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      size_1024 <= 1'b0;
      glwe_dim <= 2'd1;
      out_dim <= 10'd255;
      base_log <= 3'd4;
      levels <= 4'd2;
    end else if (pass_start) begin
      size_1024 <= cfg_size_1024;
      glwe_dim <= cfg_glwe_dim;
      out_dim <= cfg_out_dim;
      base_log <= cfg_base_log;
      levels <= cfg_levels;
    end
  end

  assign last_index = (size_1024 || glwe_dim == 2'd2) ? 10'd1023 : 10'd511;
  assign last_level = 3'(levels - 4'd1);
  assign last_group = out_dim[9:3];
  assign body_lane = out_dim[2:0];

  // Follow the pass from start to its last output beat. Switching ends with
  // the first drain load after the last pop, which is the last group's.
  assign switching_next = acc_done || (switching && !(drain_load && !pops_left_q));

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      pass_busy <= 1'b0;
      switching <= 1'b0;
      tokens_left_q <= 1'b0;
      pops_left_q <= 1'b0;
      enable <= 1'b1;
    end else begin
      pass_busy <= pass_start || (pass_busy && !pass_done);
      switching <= switching_next;
      tokens_left_q <= acc_done || (tokens_left_q && !(token_valid && token_end));
      pops_left_q <= acc_done || (pops_left_q && !(pop && pop_end));
      enable <= switching_next;
    end
  end

  // Add the rounding bit and half the base at the top of every level.
  // The sum's fields minus half the base are then the balanced digits,
  // so no carry has to ripple from level to level later.
  always_comb begin
    offset = 32'd0;
    for (int m = 0; m <= 8; m++) begin
      if (m <= int'(levels) && 31 - m * int'(base_log) >= 0) begin
        offset[31 - m * int'(base_log)] = 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    round_add <= offset;
  end

  // Request digits while the decomposers have room for them
  assign token_valid = tokens_left_q && credits_q != 4'd0;
  assign token_row = token_index_q[9:2];
  assign token_word = token_index_q[1:0];
  assign token_first = token_level_q == 3'd0;
  assign token_end = token_level_q == last_level
                  && token_index_q == last_index
                  && token_group_q == last_group;

  always_ff @(posedge gclk) begin
    if (!core_reset_n) begin
      token_level_q <= 3'd0;
      token_index_q <= 10'd0;
      token_group_q <= 7'd0;
    end else if (token_valid) begin
      if (token_level_q != last_level) begin
        token_level_q <= token_level_q + 3'd1;
      end else begin
        token_level_q <= 3'd0;
        if (token_index_q != last_index) begin
          token_index_q <= token_index_q + 10'd1;
        end else begin
          token_index_q <= 10'd0;
          if (token_group_q != last_group) begin
            token_group_q <= token_group_q + 7'd1;
          end else begin
            token_group_q <= 7'd0;
          end
        end
      end
    end
  end

  // Count digits in flight and digits ready. The decomposer FIFOs hold
  // eight digits, and a digit is written five cycles after its request.
  always_ff @(posedge gclk) begin
    if (!core_reset_n) begin
      credits_q <= 4'(DIGIT_DEPTH);
      issued_q <= 5'd0;
      digits_ready_q <= 4'd0;
    end else begin
      credits_q <= credits_q + 4'(pop) - 4'(token_valid);
      issued_q <= {issued_q[3:0], token_valid};
      digits_ready_q <= digits_ready_q + 4'(issued_q[4]) - 4'(pop);
    end
  end

  // Pop a key beat when its digits are ready. The last beat of a group
  // also waits for the drain buffer.
  assign pop_group_end = pop_level_q == last_level && pop_index_q == last_index;
  assign pop_end = pop_group_end && pop_group_q == last_group;
  assign pop = pops_left_q
            && key_ready
            && digits_ready_q != 4'd0
            && !(pop_group_end && drain_full);

  always_ff @(posedge gclk) begin
    if (!core_reset_n) begin
      pop_level_q <= 3'd0;
      pop_index_q <= 10'd0;
      pop_group_q <= 7'd0;
    end else if (pop) begin
      if (pop_level_q != last_level) begin
        pop_level_q <= pop_level_q + 3'd1;
      end else begin
        pop_level_q <= 3'd0;
        if (pop_index_q != last_index) begin
          pop_index_q <= pop_index_q + 10'd1;
        end else begin
          pop_index_q <= 10'd0;
          if (pop_group_q != last_group) begin
            pop_group_q <= pop_group_q + 7'd1;
          end else begin
            pop_group_q <= 7'd0;
          end
        end
      end
    end
  end

  // Tag the popped beat
  always_ff @(posedge gclk) begin
    if (!core_reset_n) begin
      digit_pop <= 1'b0;
      first_q <= 1'b0;
      last_q <= 1'b0;
      body_q <= 1'b0;
      tag_valid <= 1'b0;
      tag_first <= 1'b0;
      tag_last <= 1'b0;
      tag_body <= 1'b0;
    end else begin
      digit_pop <= pop;
      first_q <= pop_level_q == 3'd0 && pop_index_q == 10'd0;
      last_q <= pop_group_end;
      body_q <= pop_group_q == last_group;
      tag_valid <= digit_pop;
      tag_first <= first_q;
      tag_last <= last_q;
      tag_body <= body_q;
    end
  end

endmodule
