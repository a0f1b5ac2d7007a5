// Yumberry-KS top level

module yumberry_ks #(
  parameter int SLOTS = 4
) (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Accumulator in
  input  logic         s_acc_tvalid,
  output logic         s_acc_tready,
  input  logic [127:0] s_acc_tdata,
  input  logic         s_acc_tlast,

  // Key in
  input  logic         s_key_tvalid,
  output logic         s_key_tready,
  input  logic [255:0] s_key_tdata,
  input  logic         s_key_tlast,

  // LWE out
  output logic         m_lwe_tvalid,
  input  logic         m_lwe_tready,
  output logic [255:0] m_lwe_tdata,
  output logic [2:0]   m_lwe_tid,
  output logic [6:0]   m_lwe_tuser,
  output logic         m_lwe_tlast,

  // Control
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic         apb_pready,
  output logic [31:0]  apb_prdata,
  output logic         apb_pslverr,

  // Scan, stitched after placement
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  // Resets in each domain
  logic core_reset_n;
  logic core_apb_reset_n;
  logic apb_reset_n;
  logic apb_core_reset_n;

  // Start handshake and status
  logic start_req;
  logic start_ack_apb;
  logic core_busy_apb;
  logic acc_last_error_apb;
  logic key_last_error_apb;
  logic pass_start;
  logic pass_busy;
  logic pass_done;
  logic acc_last_error;
  logic key_last_error;

  // Configuration
  logic       cfg_size_1024;
  logic [1:0] cfg_glwe_dim;
  logic [9:0] cfg_out_dim;
  logic [2:0] cfg_base_log;
  logic [3:0] cfg_levels;
  logic       size_1024;
  logic [1:0] glwe_dim;
  logic [2:0] body_lane;
  logic [2:0] base_log;
  logic [9:0] last_index;
  logic [2:0] last_level;
  logic [6:0] last_group;

  // Gated clocks and their enables
  logic ingress_clk;
  logic bank_clk;
  logic fifo_clk;
  logic switch_clk;
  logic drain_clk;
  logic ingress_enable;
  logic bank_enable;
  logic fifo_enable;
  logic switch_enable;
  logic drain_enable;

  // Extraction
  logic                   beat_valid;
  logic [127:0]           beat_data;
  logic [7:0]             beat_index;
  logic [1:0]             beat_poly;
  logic [2:0]             beat_slot;
  logic                   extract_busy;
  logic                   acc_done;
  logic [SLOTS-1:0]       bank_write_enable;
  logic [7:0]             bank_write_address;
  logic [127:0]           bank_write_data;
  logic [SLOTS-1:0][31:0] body;

  // Switching
  logic                   switching;
  logic                   token_valid;
  logic [7:0]             token_row;
  logic [1:0]             token_word;
  logic                   token_first;
  logic [31:0]            round_add;
  logic                   key_ready;
  logic                   pop;
  logic                   digit_pop;
  logic [255:0]           read_key;
  logic                   tag_valid;
  logic                   tag_first;
  logic                   tag_last;
  logic                   tag_body;
  logic [SLOTS-1:0][3:0]  digit;

  // Drain
  logic                    drain_load;
  logic                    drain_full;
  logic [SLOTS-1:0][255:0] drain_data;

  assign scan_out = 8'd0;

  // Synchronize both reset pins into both domains
  ks_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .rst_n_out(core_reset_n)
  );

  ks_reset_sync u_apb_core_reset_sync (
    .clk(pclk),
    .rst_n_in(core_rst_n),
    .rst_n_out(apb_core_reset_n)
  );

  ks_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .rst_n_in(presetn),
    .rst_n_out(apb_reset_n)
  );

  ks_reset_sync u_core_apb_reset_sync (
    .clk(core_clk),
    .rst_n_in(presetn),
    .rst_n_out(core_apb_reset_n)
  );

  // APB registers and the start handshake
  ks_apb_regs #(
    .SLOTS(SLOTS)
  ) u_apb_regs (
    .pclk(pclk),
    .apb_reset_n(apb_reset_n),
    .apb_core_reset_n(apb_core_reset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_pready(apb_pready),
    .apb_prdata(apb_prdata),
    .apb_pslverr(apb_pslverr),
    .start_ack(start_ack_apb),
    .core_busy(core_busy_apb),
    .acc_last_error(acc_last_error_apb),
    .key_last_error(key_last_error_apb),
    .start_req(start_req),
    .cfg_size_1024(cfg_size_1024),
    .cfg_glwe_dim(cfg_glwe_dim),
    .cfg_out_dim(cfg_out_dim),
    .cfg_base_log(cfg_base_log),
    .cfg_levels(cfg_levels)
  );

  ks_cdc u_cdc (
    .pclk(pclk),
    .apb_reset_n(apb_reset_n),
    .apb_core_reset_n(apb_core_reset_n),
    .start_req(start_req),
    .start_ack_apb(start_ack_apb),
    .core_busy_apb(core_busy_apb),
    .acc_last_error_apb(acc_last_error_apb),
    .key_last_error_apb(key_last_error_apb),
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .core_apb_reset_n(core_apb_reset_n),
    .pass_busy(pass_busy),
    .acc_last_error(acc_last_error),
    .key_last_error(key_last_error),
    .pass_start(pass_start)
  );

  // Root clock gates
  ks_clock_gate u_gate_ingress (
    .clk(core_clk),
    .enable(ingress_enable),
    .test_enable(scan_en),
    .gclk(ingress_clk)
  );

  ks_clock_gate u_gate_bank (
    .clk(core_clk),
    .enable(bank_enable),
    .test_enable(scan_en),
    .gclk(bank_clk)
  );

  ks_clock_gate u_gate_fifo (
    .clk(core_clk),
    .enable(fifo_enable),
    .test_enable(scan_en),
    .gclk(fifo_clk)
  );

  ks_clock_gate u_gate_switch (
    .clk(core_clk),
    .enable(switch_enable),
    .test_enable(scan_en),
    .gclk(switch_clk)
  );

  ks_clock_gate u_gate_drain (
    .clk(core_clk),
    .enable(drain_enable),
    .test_enable(scan_en),
    .gclk(drain_clk)
  );

  // Pass control
  ks_sequencer u_sequencer (
    .clk(core_clk),
    .gclk(switch_clk),
    .core_reset_n(core_reset_n),
    .enable(switch_enable),
    .pass_start(pass_start),
    .cfg_size_1024(cfg_size_1024),
    .cfg_glwe_dim(cfg_glwe_dim),
    .cfg_out_dim(cfg_out_dim),
    .cfg_base_log(cfg_base_log),
    .cfg_levels(cfg_levels),
    .size_1024(size_1024),
    .glwe_dim(glwe_dim),
    .body_lane(body_lane),
    .base_log(base_log),
    .last_index(last_index),
    .last_level(last_level),
    .last_group(last_group),
    .acc_done(acc_done),
    .pass_done(pass_done),
    .pass_busy(pass_busy),
    .switching(switching),
    .token_valid(token_valid),
    .token_row(token_row),
    .token_word(token_word),
    .token_first(token_first),
    .round_add(round_add),
    .key_ready(key_ready),
    .drain_full(drain_full),
    .drain_load(drain_load),
    .pop(pop),
    .digit_pop(digit_pop),
    .tag_valid(tag_valid),
    .tag_first(tag_first),
    .tag_last(tag_last),
    .tag_body(tag_body)
  );

  // Extraction into the mask banks
  ks_acc_ingress #(
    .SLOTS(SLOTS)
  ) u_ingress (
    .clk(core_clk),
    .gclk(ingress_clk),
    .core_reset_n(core_reset_n),
    .enable(ingress_enable),
    .pass_start(pass_start),
    .size_1024(size_1024),
    .glwe_dim(glwe_dim),
    .s_acc_tvalid(s_acc_tvalid),
    .s_acc_tready(s_acc_tready),
    .s_acc_tdata(s_acc_tdata),
    .s_acc_tlast(s_acc_tlast),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_index(beat_index),
    .beat_poly(beat_poly),
    .beat_slot(beat_slot),
    .extract_busy(extract_busy),
    .acc_done(acc_done),
    .acc_last_error(acc_last_error)
  );

  ks_extract #(
    .SLOTS(SLOTS)
  ) u_extract (
    .clk(core_clk),
    .gclk(ingress_clk),
    .core_reset_n(core_reset_n),
    .size_1024(size_1024),
    .glwe_dim(glwe_dim),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_index(beat_index),
    .beat_poly(beat_poly),
    .beat_slot(beat_slot),
    .busy(extract_busy),
    .write_enable(bank_write_enable),
    .write_address(bank_write_address),
    .write_data(bank_write_data),
    .switching(switching),
    .bank_enable(bank_enable),
    .body(body)
  );

  // Mask banks and decomposers, one per slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic         read_enable;
    logic [7:0]   read_address;
    logic [127:0] read_data;

    ks_mask_bank u_bank (
      .clk(bank_clk),
      .write_enable(bank_write_enable[s]),
      .write_address(bank_write_address),
      .write_data(bank_write_data),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data)
    );

    ks_decomposer u_decomposer (
      .clk(switch_clk),
      .core_reset_n(core_reset_n),
      .token_valid(token_valid),
      .token_row(token_row),
      .token_word(token_word),
      .token_first(token_first),
      .base_log(base_log),
      .round_add(round_add),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data),
      .digit_pop(digit_pop),
      .digit(digit[s])
    );
  end

  // Key FIFO
  ks_key_fifo u_key_fifo (
    .clk(core_clk),
    .gclk(fifo_clk),
    .core_reset_n(core_reset_n),
    .enable(fifo_enable),
    .pass_start(pass_start),
    .last_index(last_index),
    .last_level(last_level),
    .last_group(last_group),
    .s_key_tvalid(s_key_tvalid),
    .s_key_tready(s_key_tready),
    .s_key_tdata(s_key_tdata),
    .s_key_tlast(s_key_tlast),
    .pop(pop),
    .key_ready(key_ready),
    .read_key(read_key),
    .key_last_error(key_last_error)
  );

  // Multiply-accumulate array
  ks_mac_array #(
    .SLOTS(SLOTS)
  ) u_mac_array (
    .clk(switch_clk),
    .scan_en(scan_en),
    .core_reset_n(core_reset_n),
    .key(read_key),
    .tag_valid(tag_valid),
    .tag_first(tag_first),
    .tag_last(tag_last),
    .tag_body(tag_body),
    .digit(digit),
    .body(body),
    .body_lane(body_lane),
    .drain_load(drain_load),
    .drain_data(drain_data)
  );

  // Output drain
  ks_drain #(
    .SLOTS(SLOTS)
  ) u_drain (
    .clk(core_clk),
    .gclk(drain_clk),
    .core_reset_n(core_reset_n),
    .enable(drain_enable),
    .last_group(last_group),
    .drain_load(drain_load),
    .drain_data(drain_data),
    .drain_full(drain_full),
    .m_lwe_tvalid(m_lwe_tvalid),
    .m_lwe_tready(m_lwe_tready),
    .m_lwe_tdata(m_lwe_tdata),
    .m_lwe_tid(m_lwe_tid),
    .m_lwe_tuser(m_lwe_tuser),
    .m_lwe_tlast(m_lwe_tlast),
    .pass_done(pass_done)
  );

endmodule
