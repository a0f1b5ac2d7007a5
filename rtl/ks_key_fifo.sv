// Key FIFO

module ks_key_fifo (
  input  logic         clk,
  input  logic         gclk,
  input  logic         core_reset_n,
  output logic         enable,

  // Pass control and configuration
  input  logic         pass_start,
  input  logic [9:0]   last_index,
  input  logic [2:0]   last_level,
  input  logic [6:0]   last_group,

  // Key stream
  input  logic         s_key_tvalid,
  output logic         s_key_tready,
  input  logic [255:0] s_key_tdata,
  input  logic         s_key_tlast,

  // Read side
  input  logic         pop,
  output logic         key_ready,
  output logic [255:0] read_key,

  output logic         key_last_error
);

  logic         open_q;
  logic         wake_q;
  logic         ready_q;
  logic         take;
  logic         accept;
  logic         last_accept;

  logic         beat;
  logic         slice_last_q;
  logic [255:0] slice_data_q;

  logic [2:0]   level_q;
  logic [9:0]   index_q;
  logic [6:0]   group_q;
  logic         group_end;
  logic         pass_end;
  logic         before_end;

  logic [6:0]   write_pointer_q;
  logic [6:0]   read_pointer_q;
  logic [7:0]   count_q;
  logic [7:0]   count_next;
  logic         ready_next;
  logic         read_enable_q;
  logic [6:0]   read_address_q;
  logic [255:0] read_data;

  // Accept beats of a pass into the FIFO, discard all others
  assign take = open_q && ready_q && enable;
  assign s_key_tready = core_reset_n && (!open_q || take);
  assign accept = s_key_tvalid && core_reset_n && take;

  // Register the beat. Everything else about it is decided in the next
  // cycle, so that the port's paths stay one gate deep.
  always_ff @(posedge gclk) begin
    if (!core_reset_n) begin
      beat <= 1'b0;
      slice_last_q <= 1'b0;
    end else begin
      beat <= accept;
      slice_last_q <= s_key_tlast;
    end
  end

  always_ff @(posedge gclk) begin
    slice_data_q <= s_key_tdata;
  end

  // Count the beats of the pass as they leave the input register
  assign group_end = level_q == last_level && index_q == last_index;
  assign pass_end = group_end && group_q == last_group;

  always_ff @(posedge gclk) begin
    if (!core_reset_n) begin
      level_q <= 3'd0;
      index_q <= 10'd0;
      group_q <= 7'd0;
    end else if (beat) begin
      if (level_q != last_level) begin
        level_q <= level_q + 3'd1;
      end else begin
        level_q <= 3'd0;
        if (index_q != last_index) begin
          index_q <= index_q + 10'd1;
        end else begin
          index_q <= 10'd0;
          if (group_q != last_group) begin
            group_q <= group_q + 7'd1;
          end else begin
            group_q <= 7'd0;
          end
        end
      end
    end
  end

  // Find whether a beat accepted now is the last of the pass, counting the
  // one still in the input register
  always_comb begin
    if (last_level != 3'd0) begin
      before_end = level_q == last_level - 3'd1 && index_q == last_index;
    end else begin
      before_end = index_q == last_index - 10'd1;
    end
    before_end = before_end && group_q == last_group;
  end

  assign last_accept = beat ? before_end : pass_end;

  // Open the FIFO at the start and close it after the last beat
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      open_q <= 1'b0;
      wake_q <= 1'b0;
    end else begin
      open_q <= pass_start || (open_q && !(accept && last_accept));
      wake_q <= s_key_tvalid;
    end
  end

  // Flag a TLAST that disagrees with the group length
  always_ff @(posedge clk) begin
    if (!core_reset_n || pass_start) begin
      key_last_error <= 1'b0;
    end else if (beat && slice_last_q != group_end) begin
      key_last_error <= 1'b1;
    end
  end

  // Count the beats held from the input register to the pop. The port
  // stays ready only while the beats accepted so far leave a free entry,
  // so that no write meets the read of the entry it replaces.
  assign count_next = count_q + 8'(beat) - 8'(pop);
  assign ready_next = count_next < 8'd127 || (count_next == 8'd127 && !accept);
  assign key_ready = count_q != 8'd0 || beat;

  always_ff @(posedge gclk) begin
    if (!core_reset_n) begin
      write_pointer_q <= 7'd0;
      read_pointer_q <= 7'd0;
      count_q <= 8'd0;
      ready_q <= 1'b1;
      read_enable_q <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + 7'(beat);
      read_pointer_q <= read_pointer_q + 7'(pop);
      count_q <= count_next;
      ready_q <= ready_next;
      read_enable_q <= pop;
    end
  end

  always_ff @(posedge gclk) begin
    read_address_q <= read_pointer_q;
  end

  // Memory, two lanes to a macro
  for (genvar r = 0; r < 4; r++) begin : g_ram
    ks_key_ram u_ram (
      .read_clk(gclk),
      .read_enable(read_enable_q),
      .read_address(read_address_q),
      .read_data(read_data[64*r +: 64]),
      .write_clk(gclk),
      .write_enable(beat),
      .write_address(write_pointer_q),
      .write_data(slice_data_q[64*r +: 64])
    );
  end

  // Register the read data
  always_ff @(posedge gclk) begin
    read_key <= read_data;
  end

  // Run the clock while a beat can arrive or is held
  always_ff @(posedge clk) begin
    enable <= !core_reset_n
           || (open_q && wake_q)
           || accept
           || count_next != 8'd0
           || pop
           || read_enable_q;
  end

endmodule
