// Output drain

module ks_drain #(
  parameter int SLOTS = 4
) (
  input  logic                    clk,
  input  logic                    gclk,
  input  logic                    core_reset_n,
  output logic                    enable,

  input  logic [6:0]              last_group,

  // Drain buffer of the array
  input  logic                    drain_load,
  input  logic [SLOTS-1:0][255:0] drain_data,
  output logic                    drain_full,

  // LWE stream
  output logic                    m_lwe_tvalid,
  input  logic                    m_lwe_tready,
  output logic [255:0]            m_lwe_tdata,
  output logic [2:0]              m_lwe_tid,
  output logic [6:0]              m_lwe_tuser,
  output logic                    m_lwe_tlast,

  output logic                    pass_done
);

  logic       valid_q;
  logic       move;
  logic       last_slot;
  logic       valid_next;
  logic       full_next;
  logic [2:0] slot_q;
  logic [6:0] group_q;
  logic       group_step_q;

  // Offer the output register, never while in reset
  assign m_lwe_tvalid = core_reset_n && valid_q;
  assign pass_done = m_lwe_tvalid && m_lwe_tready && m_lwe_tlast;

  // Move one slot of the buffer into the output register
  assign move = drain_full && (!valid_q || m_lwe_tready);
  assign last_slot = slot_q == 3'(SLOTS - 1);
  assign valid_next = move || (valid_q && !m_lwe_tready);
  assign full_next = drain_load || (drain_full && !(move && last_slot));

  always_ff @(posedge gclk) begin
    if (!core_reset_n) begin
      valid_q <= 1'b0;
      slot_q <= 3'd0;
    end else begin
      valid_q <= valid_next;
      if (move) begin
        if (!last_slot) begin
          slot_q <= slot_q + 3'd1;
        end else begin
          slot_q <= 3'd0;
        end
      end
    end
  end

  // Step the group one cycle after its last slot has moved, to keep the
  // ready input off the group counter. The next group's buffer comes much
  // later.
  always_ff @(posedge gclk) begin
    if (!core_reset_n) begin
      group_step_q <= 1'b0;
      group_q <= 7'd0;
    end else begin
      group_step_q <= move && last_slot;
      if (group_step_q) begin
        if (group_q != last_group) begin
          group_q <= group_q + 7'd1;
        end else begin
          group_q <= 7'd0;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!core_reset_n) begin
      m_lwe_tid <= 3'd0;
      m_lwe_tuser <= 7'd0;
      m_lwe_tlast <= 1'b0;
    end else if (move) begin
      m_lwe_tid <= slot_q;
      m_lwe_tuser <= group_q;
      m_lwe_tlast <= last_slot && group_q == last_group;
    end
  end

  always_ff @(posedge gclk) begin
    if (move) begin
      m_lwe_tdata <= drain_data[slot_q];
    end
  end

  // Hold the buffer until its last slot has moved
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      drain_full <= 1'b0;
      enable <= 1'b1;
    end else begin
      drain_full <= full_next;
      enable <= full_next || valid_next || (move && last_slot);
    end
  end

endmodule
