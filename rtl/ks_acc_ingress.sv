// Accumulator ingress

module ks_acc_ingress #(
  parameter int SLOTS = 4
) (
  input  logic         clk,
  input  logic         gclk,
  input  logic         core_reset_n,
  output logic         enable,

  // Pass control and configuration
  input  logic         pass_start,
  input  logic         size_1024,
  input  logic [1:0]   glwe_dim,

  // Accumulator stream
  input  logic         s_acc_tvalid,
  output logic         s_acc_tready,
  input  logic [127:0] s_acc_tdata,
  input  logic         s_acc_tlast,

  // Registered beat and its place in the pass
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [7:0]   beat_index,
  output logic [1:0]   beat_poly,
  output logic [2:0]   beat_slot,

  // Extraction still has rows to write
  input  logic         extract_busy,

  output logic         acc_done,
  output logic         acc_last_error
);

  logic       open_q;
  logic       wake_q;
  logic       accept;
  logic [7:0] last_beat;
  logic       poly_end;
  logic       packet_end;
  logic       pass_end;
  logic       before_end;
  logic       slice_last_q;

  // Accept beats while the pass still needs packets
  assign s_acc_tready = core_reset_n && open_q && enable;
  assign accept = s_acc_tvalid && s_acc_tready;

  // Register the beat. Its place in the pass is counted in the next cycle,
  // so that the port's paths stay one gate deep.
  always_ff @(posedge gclk) begin
    if (!core_reset_n) begin
      beat_valid <= 1'b0;
      slice_last_q <= 1'b0;
    end else begin
      beat_valid <= accept;
      slice_last_q <= s_acc_tlast;
    end
  end

  always_ff @(posedge gclk) begin
    beat_data <= s_acc_tdata;
  end

  // Count beats, polynomials and packets behind the input register
  assign last_beat = size_1024 ? 8'd255 : 8'd127;
  assign poly_end = beat_index == last_beat;
  assign packet_end = poly_end && beat_poly == glwe_dim;
  assign pass_end = packet_end && beat_slot == 3'(SLOTS - 1);

  always_ff @(posedge gclk) begin
    if (!core_reset_n) begin
      beat_index <= 8'd0;
      beat_poly <= 2'd0;
      beat_slot <= 3'd0;
    end else if (beat_valid) begin
      if (!poly_end) begin
        beat_index <= beat_index + 8'd1;
      end else begin
        beat_index <= 8'd0;
        if (!packet_end) begin
          beat_poly <= beat_poly + 2'd1;
        end else begin
          beat_poly <= 2'd0;
          if (!pass_end) begin
            beat_slot <= beat_slot + 3'd1;
          end else begin
            beat_slot <= 3'd0;
          end
        end
      end
    end
  end

  // Find whether a beat accepted now is the last of the pass, counting the
  // one still in the input register
  assign before_end = beat_index == last_beat - 8'd1
                   && beat_poly == glwe_dim
                   && beat_slot == 3'(SLOTS - 1);
  assign acc_done = accept && (beat_valid ? before_end : pass_end);

  // Open the port at the start and close it after the last packet
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      open_q <= 1'b0;
      wake_q <= 1'b0;
    end else begin
      open_q <= pass_start || (open_q && !acc_done);
      wake_q <= s_acc_tvalid;
    end
  end

  // Flag a TLAST that disagrees with the packet length
  always_ff @(posedge clk) begin
    if (!core_reset_n || pass_start) begin
      acc_last_error <= 1'b0;
    end else if (beat_valid && slice_last_q != packet_end) begin
      acc_last_error <= 1'b1;
    end
  end

  // Run the clock while a beat can arrive or extraction has work
  always_ff @(posedge clk) begin
    enable <= !core_reset_n
           || (open_q && wake_q)
           || accept
           || extract_busy;
  end

endmodule
