// Yumberry-KS bench drivers and checks

package ks_bench_pkg;

  import ks_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [11:0] CTRL_ADDR = 12'h000;
  localparam logic [11:0] STATUS_ADDR = 12'h004;
  localparam logic [11:0] POLY_ADDR = 12'h008;
  localparam logic [11:0] OUT_DIM_ADDR = 12'h00c;
  localparam logic [11:0] DECOMP_ADDR = 12'h010;
  localparam logic [11:0] ERROR_ADDR = 12'h014;
  localparam logic [11:0] INFO_ADDR = 12'h018;

  // STATUS bits
  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int STARTED = 2;
  localparam int CORE_RESET = 3;
  localparam int CORE_BUSY = 4;
  localparam int ANY_ERROR = 5;

  // Reset values
  localparam logic [31:0] POLY_RESET = 32'h0000_0100;
  localparam logic [31:0] OUT_DIM_RESET = 32'h0000_00ff;
  localparam logic [31:0] DECOMP_RESET = 32'h0000_0204;

  localparam int PASS_CYCLES_LIMIT = 34767;
  localparam int SWITCH_CYCLES_LIMIT = 32800;
  localparam int KEY_FIFO_DEPTH = 128;

  localparam ks_config_t MISSION = '{poly_size: 512, glwe_dim: 1, out_dim: 255, base_log: 4, levels: 2};

  typedef struct {
    logic core_rst_n;
    logic presetn;
    logic s_acc_tvalid;
    logic [127:0] s_acc_tdata;
    logic s_acc_tlast;
    logic s_key_tvalid;
    logic [255:0] s_key_tdata;
    logic s_key_tlast;
    logic m_lwe_tready;
    logic apb_psel;
    logic apb_penable;
    logic apb_pwrite;
    logic [11:0] apb_paddr;
    logic [31:0] apb_pwdata;
    logic [3:0] apb_pstrb;
    logic [2:0] apb_pprot;
  } ks_inputs_t;

  typedef struct {
    logic [127:0] data;
    logic last;
  } acc_beat_t;

  typedef struct {
    logic [255:0] data;
    logic last;
    bit in_pass;
    bit pass_end;
    int pass_id;
  } key_item_t;

  typedef struct {
    logic [255:0] data;
    logic [2:0] slot;
    logic [6:0] group;
    logic last;
    int pass_id;
  } lwe_beat_t;

  function automatic word_t random_coefficient(ks_config_t cfg, inout word_t state);
    int bits = cfg.base_log * cfg.levels;
    word_t tie;

    if (random_below(state, 8) != 0)
      return next_random(state);

    // Draw rounding ties and words at the edges of the torus
    tie = bits >= 32 ? next_random(state) : (next_random(state) << (32 - bits)) | (word_t'(1) << (31 - bits));
    case (random_below(state, 8))
      0: return 32'h0000_0000;
      1: return 32'h8000_0000;
      2: return 32'hffff_ffff;
      3: return 32'h7fff_ffff;
      4: return 32'h0000_0001;
      5: return tie;
      default: return -tie;
    endcase
  endfunction

  // Builds the accumulator packets, key stream and expected outputs of one pass.
  function automatic void make_pass(input ks_config_t cfg, input int slots, input int pass_id, inout word_t state,
                                    output acc_beat_t acc_beats[], output key_item_t key_items[],
                                    output lwe_beat_t out_beats[]);
    int words = (cfg.glwe_dim + 1) * cfg.poly_size;
    int inputs = input_words(cfg);
    int outputs = 8 * groups(cfg);
    int beats = key_beats(cfg);
    word_t acc[];
    word_t mask[];
    word_t masks[] = new[slots * inputs];
    word_t bodies[] = new[slots];
    word_t results[];
    word_t body;
    key_beat_t keys[] = new[beats];

    acc_beats = new[slots * words / 4];
    key_items = new[beats];
    out_beats = new[slots * groups(cfg)];

    // Draw one accumulator packet per slot
    for (int s = 0; s < slots; s++) begin
      acc = new[words];
      foreach (acc[x])
        acc[x] = random_coefficient(cfg, state);
      extract(cfg, acc, mask, body);
      for (int i = 0; i < inputs; i++)
        masks[s * inputs + i] = mask[i];
      bodies[s] = body;
      for (int b = 0; b < words / 4; b++) begin
        acc_beats[s * words / 4 + b].data = {acc[4 * b + 3], acc[4 * b + 2], acc[4 * b + 1], acc[4 * b]};
        acc_beats[s * words / 4 + b].last = b == words / 4 - 1;
      end
    end

    // Draw the key stream with zero padding lanes
    for (int beat = 0; beat < beats; beat++) begin
      int group, index, level;
      key_element(cfg, beat, group, index, level);
      for (int lane = 0; lane < 8; lane++)
        keys[beat][32 * lane +: 32] = is_padding(cfg, group, lane) ? 32'h0 : next_random(state);
      key_items[beat].data = keys[beat];
      key_items[beat].last = key_last(cfg, beat);
      key_items[beat].in_pass = 1;
      key_items[beat].pass_end = beat == beats - 1;
      key_items[beat].pass_id = pass_id;
    end

    // Compute the expected outputs group by group
    key_switch(cfg, slots, masks, bodies, keys, results);
    for (int g = 0; g < groups(cfg); g++)
      for (int s = 0; s < slots; s++) begin
        for (int lane = 0; lane < 8; lane++)
          out_beats[g * slots + s].data[32 * lane +: 32] = results[s * outputs + 8 * g + lane];
        out_beats[g * slots + s].slot = 3'(s);
        out_beats[g * slots + s].group = 7'(g);
        out_beats[g * slots + s].last = g == groups(cfg) - 1 && s == slots - 1;
        out_beats[g * slots + s].pass_id = pass_id;
      end
  endfunction

  class ks_bench;

    virtual ks_ports ports;
    ks_inputs_t drive = '{core_rst_n: 1'b0, presetn: 1'b0, s_acc_tvalid: 1'b0, s_acc_tdata: '0, s_acc_tlast: 1'b0,
                          s_key_tvalid: 1'b0, s_key_tdata: '0, s_key_tlast: 1'b0, m_lwe_tready: 1'b0,
                          apb_psel: 1'b0, apb_penable: 1'b0, apb_pwrite: 1'b0, apb_paddr: '0, apb_pwdata: '0,
                          apb_pstrb: '0, apb_pprot: '0};
    event inputs_changed;

    // Run settings
    string test_name = "workload";
    word_t seed = 1;
    real core_period = 0.943;
    real core_low = 0.472;
    real pclk_period = 5.0;
    real pclk_phase = 1.37;
    real core_drive = 0.1;
    real apb_drive = 0.5;
    real min_reset = 40.0;
    int max_failures = 1;
    int slots = 4;
    word_t random_state = 1;

    int failures = 0;
    string first_failure = "";

    // Core side state, sampled just ahead of every edge
    longint core_cycle = 0;
    bit core_checks_on = 0;
    bit core_window = 0;
    int core_low_edges = 0;
    int core_high_edges = 1000;
    int core_last_low_run = 0;

    bit acc_valid_seen = 0;
    bit acc_ready_seen = 0;
    bit key_valid_seen = 0;
    bit key_ready_seen = 0;
    bit lwe_valid_seen = 0;
    bit lwe_ready_seen = 0;
    logic [255:0] lwe_data_seen = '0;
    logic [2:0] lwe_slot_seen = '0;
    logic [6:0] lwe_group_seen = '0;
    logic lwe_last_seen = 0;
    bit core_pin_seen = 0;

    // Stream drivers and scoreboard
    acc_beat_t acc_queue[$];
    key_item_t key_queue[$];
    lwe_beat_t lwe_expected[$];
    acc_beat_t acc_current;
    key_item_t key_current;
    bit acc_valid = 0;
    bit key_valid = 0;
    bit lwe_ready = 0;
    bit acc_drop = 0;
    bit key_drop = 0;
    bit key_wait_for_acc = 0;
    bit lwe_hold = 0;
    int acc_stall_percent = 0;
    int key_stall_percent = 0;
    int lwe_ready_percent = 100;
    bit scramble_idle_data = 0;

    int acc_allowed = 0;
    bit outside_pass = 1;
    bit pass_keys_done = 0;
    int key_pass_id = 0;
    bit lwe_pending = 0;
    logic [255:0] lwe_pending_data;
    logic [2:0] lwe_pending_slot;
    logic [6:0] lwe_pending_group;
    logic lwe_pending_last;

    // Counters
    longint acc_taken = 0;
    longint key_taken = 0;
    longint pass_keys_taken = 0;
    longint lwe_taken = 0;
    longint first_acc_cycle = -1;
    longint first_key_cycle = -1;
    longint last_out_cycle = -1;
    longint pass_end_cycle[int];
    int pass_acc_beats = 0;
    int pass_acc_seen = 0;
    int key_refusals = 0;
    longint keys_at_first_full = -1;
    bit idle_watch = 0;

    // APB side state
    bit apb_checks_on = 0;
    bit apb_window = 0;
    int apb_low_edges = 0;
    int apb_high_edges = 1000;
    int apb_last_low_run = 0;
    bit apb_ready_seen = 0;
    bit apb_slverr_seen = 0;
    logic [31:0] apb_rdata_seen = '0;
    bit apb_select_seen = 0;
    bit apb_enable_seen = 0;
    bit apb_pin_seen = 0;
    logic [31:0] apb_rdata_held = '0;
    bit apb_rdata_known = 0;
    longint apb_rdata_checks = 0;
    logic [31:0] poly_shadow = POLY_RESET;
    logic [31:0] out_dim_shadow = OUT_DIM_RESET;
    logic [31:0] decomp_shadow = DECOMP_RESET;
    bit shadow_known = 0;
    bit slots_known = 0;
    realtime apb_setup_end = 0;
    int apb_waits = 0;
    bit apb_aborted = 0;
    bit apb_through_reset = 0;
    realtime apb_complete_time = 0;

    // Prepared pass
    int pass_count = 0;
    ks_config_t pass_cfg;
    acc_beat_t pass_acc[];
    key_item_t pass_keys[];
    lwe_beat_t pass_out[];
    int start_reads = 0;
    realtime start_setup_end = 0;
    real start_phase_low = 1.0e9;
    real start_phase_high = -1.0;

    // Reporting

    function string stamp();
      return $sformatf("[%0.3f ns]", $realtime);
    endfunction

    function void note(string text);
      $display("%s %s", stamp(), text);
    endfunction

    function void fail(string reason);
      if (failures >= max_failures)
        return;
      failures++;
      if (failures == 1)
        first_failure = reason;
      $display("%s error: %s", stamp(), reason);
      if (failures >= max_failures) begin
        $display("BENCH FAIL %s", first_failure);
        $finish;
      end
    endfunction

    function void check(bit condition, string reason);
      if (!condition)
        fail(reason);
    endfunction

    // Settings

    function void read_settings();
      int value;

      void'($value$plusargs("test=%s", test_name));
      if ($value$plusargs("seed=%d", value))
        seed = word_t'(value);
      void'($value$plusargs("period_ns=%f", core_period));
      void'($value$plusargs("pclk_phase_ns=%f", pclk_phase));
      void'($value$plusargs("max_failures=%d", max_failures));
      core_low = real'(int'(core_period * 1000.0) - int'(core_period * 1000.0) / 2) / 1000.0;
      min_reset = (8.0 * pclk_period > 8.0 * core_period) ? 8.0 * pclk_period : 8.0 * core_period;
      random_state = mix(seed ^ 32'h5eed_0000);
    endfunction

    // Edge arithmetic

    function realtime next_core_edge(realtime t);
      real count = $ceil((t - core_low) / core_period - 1.0e-9);
      return core_low + count * core_period;
    endfunction

    function realtime next_pclk_edge(realtime t);
      real count = $ceil((t - pclk_phase) / pclk_period - 1.0e-9);
      return pclk_phase + count * pclk_period;
    endfunction

    function bit clear_of_edges(realtime t);
      realtime core_next = next_core_edge(t);
      realtime pclk_next = next_pclk_edge(t);

      if (core_next - t < 0.04 || t - (core_next - core_period) < 0.04)
        return 0;
      return !(pclk_next - t < 0.04 || t - (pclk_next - pclk_period) < 0.04);
    endfunction

    // Returns the first time from t on at which a pin can move, and move back after hold, away from every clock edge.
    function realtime safe_time(realtime t, realtime hold);
      realtime candidate = t;

      while (!clear_of_edges(candidate) || (hold > 0 && !clear_of_edges(candidate + hold)))
        candidate += 0.005;
      return candidate;
    endfunction

    task wait_until(realtime t);
      if (t > $realtime)
        #(t - $realtime);
    endtask

    task core_cycles(int count);
      repeat (count) @(posedge ports.core_clk);
    endtask

    task wait_apb_out_of_reset();
      while (!ports.presetn)
        @(posedge ports.pclk);
      pclk_cycles(6);
    endtask

    task pclk_cycles(int count);
      repeat (count) @(posedge ports.pclk);
    endtask

    // Core engine

    function void sample_core_ports();
      acc_valid_seen = ports.s_acc_tvalid;
      acc_ready_seen = ports.s_acc_tready;
      key_valid_seen = ports.s_key_tvalid;
      key_ready_seen = ports.s_key_tready;
      lwe_valid_seen = ports.m_lwe_tvalid;
      lwe_ready_seen = ports.m_lwe_tready;
      lwe_data_seen = ports.m_lwe_tdata;
      lwe_slot_seen = ports.m_lwe_tid;
      lwe_group_seen = ports.m_lwe_tuser;
      lwe_last_seen = ports.m_lwe_tlast;
      core_pin_seen = ports.core_rst_n;
    endfunction

    // The core domain is taken to be in reset from the third edge after the pin falls up to the second edge after it
    // rises, because the pin always moves at least 40 ps away from a clock edge.
    function void track_core_reset();
      if (!core_pin_seen) begin
        core_low_edges++;
        core_high_edges = 0;
      end else begin
        if (core_low_edges > 0)
          core_last_low_run = core_low_edges;
        core_low_edges = 0;
        core_high_edges++;
      end
      core_window = (!core_pin_seen && core_low_edges >= 3) ||
                    (core_pin_seen && core_high_edges <= 2 && core_last_low_run >= 2);
      if (!core_pin_seen && core_low_edges == 3) begin
        core_checks_on = 1;
        lwe_expected.delete();
        lwe_pending = 0;
        acc_allowed = 0;
        outside_pass = 1;
        pass_keys_done = 0;
      end
    endfunction

    function void check_lwe_beat();
      lwe_beat_t expected;

      if (lwe_expected.size() == 0) begin
        fail($sformatf("output beat slot %0d group %0d accepted with none expected", lwe_slot_seen, lwe_group_seen));
        return;
      end
      expected = lwe_expected.pop_front();
      if (lwe_slot_seen !== expected.slot || lwe_group_seen !== expected.group || lwe_last_seen !== expected.last) begin
        fail($sformatf("output beat tags slot %0d group %0d last %0d, expected slot %0d group %0d last %0d",
                       lwe_slot_seen, lwe_group_seen, lwe_last_seen, expected.slot, expected.group, expected.last));
        return;
      end
      for (int lane = 0; lane < 8; lane++)
        if (lwe_data_seen[32 * lane +: 32] !== expected.data[32 * lane +: 32]) begin
          fail($sformatf("output mismatch at slot %0d output %0d: %08h, expected %08h", expected.slot,
                         8 * expected.group + lane, lwe_data_seen[32 * lane +: 32], expected.data[32 * lane +: 32]));
          return;
        end
    endfunction

    function void core_edge();
      bit acc_fire;
      bit key_fire;
      bit lwe_fire;
      bit out_of_reset;

      core_cycle++;
      track_core_reset();
      if (!core_checks_on)
        return;
      out_of_reset = core_pin_seen && core_high_edges >= 3;

      // Check the ports held in reset
      if (core_window) begin
        check(!acc_ready_seen, "s_acc_tready high while the core domain is in reset");
        check(!key_ready_seen, "s_key_tready high while the core domain is in reset");
        check(!lwe_valid_seen, "m_lwe_tvalid high while the core domain is in reset");
      end

      // Check the first key beat after a reset
      if (core_pin_seen && core_high_edges == 3 && core_last_low_run >= 2 && key_valid_seen)
        check(key_ready_seen, "key beat not accepted in the first cycle after the core reset ended");

      acc_fire = acc_valid_seen && acc_ready_seen;
      key_fire = key_valid_seen && key_ready_seen;
      lwe_fire = lwe_valid_seen && lwe_ready_seen;

      // Count accumulator beats
      if (out_of_reset && acc_allowed == 0)
        check(!acc_ready_seen, "s_acc_tready high outside a pass");
      if (acc_fire) begin
        if (acc_allowed == 0)
          fail("accumulator beat accepted outside a pass");
        else
          acc_allowed--;
        acc_taken++;
        pass_acc_seen++;
        if (first_acc_cycle < 0)
          first_acc_cycle = core_cycle;
        acc_valid = 0;
      end

      // Count key beats
      if (out_of_reset && (outside_pass || pass_keys_done))
        check(key_ready_seen, "s_key_tready low outside a pass");
      if (key_valid_seen && !key_ready_seen && !outside_pass && !pass_keys_done && pass_acc_seen < pass_acc_beats) begin
        key_refusals++;
        if (key_refusals == 4 && keys_at_first_full < 0)
          keys_at_first_full = pass_keys_taken;
      end else begin
        key_refusals = 0;
      end
      if (key_fire) begin
        key_taken++;
        if (key_current.in_pass) begin
          pass_keys_taken++;
          if (first_key_cycle < 0)
            first_key_cycle = core_cycle;
          if (key_current.pass_end && key_current.pass_id == key_pass_id)
            pass_keys_done = 1;
        end
        key_valid = 0;
      end

      // Check the LWE stream rules
      if (lwe_pending && !core_window) begin
        if (!lwe_valid_seen)
          fail("m_lwe_tvalid fell before the beat was taken");
        else if (lwe_data_seen !== lwe_pending_data || lwe_slot_seen !== lwe_pending_slot ||
                 lwe_group_seen !== lwe_pending_group || lwe_last_seen !== lwe_pending_last)
          fail("LWE beat changed while stalled");
      end
      lwe_pending = lwe_valid_seen && !lwe_ready_seen && !core_window;
      lwe_pending_data = lwe_data_seen;
      lwe_pending_slot = lwe_slot_seen;
      lwe_pending_group = lwe_group_seen;
      lwe_pending_last = lwe_last_seen;
      if (!core_window && lwe_valid_seen && lwe_expected.size() == 0)
        fail("m_lwe_tvalid high with no output expected");
      if (lwe_fire) begin
        lwe_taken++;
        last_out_cycle = core_cycle;
        if (lwe_expected.size() > 0 && lwe_expected[0].last)
          pass_end_cycle[lwe_expected[0].pass_id] = core_cycle;
        check_lwe_beat();
      end

      // Check idle ports
      if (idle_watch && out_of_reset) begin
        check(!acc_valid_seen && !key_valid_seen, "bench drove a stream during an idle window");
        check(!lwe_valid_seen, "m_lwe_tvalid high during an idle window");
      end

      // Check that a waiting pass keeps both input regions gated
      if (idle_watch && out_of_reset && !outside_pass) begin
        check(!acc_ready_seen, "s_acc_tready high while a started pass waits with both streams quiet");
        check(!key_ready_seen, "s_key_tready high while a started pass waits with both streams quiet");
      end
    endfunction

    function logic [255:0] idle_data(logic [255:0] previous);
      logic [255:0] data;

      if (!scramble_idle_data)
        return previous;
      for (int lane = 0; lane < 8; lane++)
        data[32 * lane +: 32] = next_random(random_state);
      return data;
    endfunction

    function void drive_core_ports();
      logic [255:0] idle_acc;

      // Drive the accumulator stream
      if (acc_drop) begin
        acc_valid = 0;
        acc_drop = 0;
      end
      if (!acc_valid && acc_queue.size() > 0 && random_below(random_state, 100) >= acc_stall_percent) begin
        acc_current = acc_queue.pop_front();
        acc_valid = 1;
      end
      idle_acc = idle_data({128'b0, ports.s_acc_tdata});
      drive.s_acc_tvalid = acc_valid;
      drive.s_acc_tdata = acc_valid ? acc_current.data : idle_acc[127:0];
      drive.s_acc_tlast = acc_valid ? acc_current.last : 1'b0;

      // Drive the key stream
      if (key_drop) begin
        key_valid = 0;
        key_drop = 0;
      end
      if (!key_valid && key_queue.size() > 0 && !(key_wait_for_acc && (acc_valid || acc_queue.size() > 0)) &&
          random_below(random_state, 100) >= key_stall_percent) begin
        key_current = key_queue.pop_front();
        key_valid = 1;
      end
      drive.s_key_tvalid = key_valid;
      drive.s_key_tdata = key_valid ? key_current.data : idle_data(ports.s_key_tdata);
      drive.s_key_tlast = key_valid ? key_current.last : 1'b0;

      // Drive LWE ready
      lwe_ready = !lwe_hold && (lwe_ready_percent >= 100 || random_below(random_state, 100) < lwe_ready_percent);
      drive.m_lwe_tready = lwe_ready;
      ->inputs_changed;
    endfunction

    // Inputs change 100 ps after each edge and outputs are sampled 20 ps before the next one, so that the
    // design's gated clocks never race the bench in a zero-delay simulation.
    task core_engine();
      forever begin
        @(posedge ports.core_clk);
        core_edge();
        #(core_drive);
        drive_core_ports();
        #(core_period - core_drive - 0.02);
        sample_core_ports();
      end
    endtask

    // APB engine

    function void apb_edge();
      if (!apb_pin_seen) begin
        apb_low_edges++;
        apb_high_edges = 0;
      end else begin
        if (apb_low_edges > 0)
          apb_last_low_run = apb_low_edges;
        apb_low_edges = 0;
        apb_high_edges++;
      end
      apb_window = (!apb_pin_seen && apb_low_edges >= 3) ||
                   (apb_pin_seen && apb_high_edges <= 2 && apb_last_low_run >= 2);
      if (!apb_pin_seen && apb_low_edges == 3)
        apb_checks_on = 1;
      if (apb_checks_on && apb_window) begin
        check(!apb_ready_seen, "apb_pready high while the APB domain is in reset");
        check(!apb_slverr_seen, "apb_pslverr high while the APB domain is in reset");
      end
      if (apb_checks_on)
        check_read_data_held();
    endfunction

    // Checks that apb_prdata is 0 in an APB reset and holds between transfers. Nothing is checked while the pin is
    // low before its fourth edge, because the bench can see the pin one edge later than the synchronizer does.
    function void check_read_data_held();
      if (!apb_pin_seen && apb_low_edges >= 4) begin
        if (apb_rdata_seen !== 32'h0)
          fail($sformatf("apb_prdata is %08h during the APB reset, expected 0", apb_rdata_seen));
        apb_rdata_held = '0;
        apb_rdata_known = 1;
        reset_shadow();
      end else if (!apb_pin_seen) begin
        apb_rdata_known = 0;
      end else if (apb_select_seen && apb_enable_seen) begin
        apb_rdata_held = apb_rdata_seen;
        apb_rdata_known = apb_ready_seen;
      end else if (apb_rdata_known) begin
        apb_rdata_checks++;
        if (apb_rdata_seen !== apb_rdata_held)
          fail($sformatf("apb_prdata changed to %08h between transfers, expected %08h held", apb_rdata_seen,
                         apb_rdata_held));
      end
    endfunction

    task apb_engine();
      forever begin
        @(posedge ports.pclk);
        apb_edge();
        #(pclk_period - 0.1);
        apb_ready_seen = ports.apb_pready;
        apb_slverr_seen = ports.apb_pslverr;
        apb_rdata_seen = ports.apb_prdata;
        apb_select_seen = ports.apb_psel;
        apb_enable_seen = ports.apb_penable;
        apb_pin_seen = ports.presetn;
      end
    endtask

    // APB master

    typedef struct {
      bit write;
      logic [11:0] address;
      logic [31:0] data;
      logic [3:0] strobe;
      bit chain;
    } apb_request_t;

    // Register shadow

    function void reset_shadow();
      poly_shadow = POLY_RESET;
      out_dim_shadow = OUT_DIM_RESET;
      decomp_shadow = DECOMP_RESET;
      shadow_known = 1;
    endfunction

    // Returns 1 with the value that a transfer to this address must return, where the bench can know it.
    function bit shadow_value(logic [11:0] address, output logic [31:0] value);
      value = '0;
      case (address & 12'hffc)
        CTRL_ADDR: return 1;
        STATUS_ADDR, ERROR_ADDR: return 0;
        POLY_ADDR: value = poly_shadow;
        OUT_DIM_ADDR: value = out_dim_shadow;
        DECOMP_ADDR: value = decomp_shadow;
        INFO_ADDR: begin
          value = 32'(slots);
          return slots_known;
        end
        default: return 1;
      endcase
      return shadow_known;
    endfunction

    function logic [31:0] merge_write(logic [31:0] old_value, apb_request_t request, logic [31:0] fields);
      logic [31:0] bytes;

      for (int b = 0; b < 4; b++)
        bytes[8 * b +: 8] = {8{request.strobe[b]}};
      return ((old_value & ~bytes) | (request.data & bytes)) & fields;
    endfunction

    // Checks apb_prdata of a completed transfer, and applies a write that ended without PSLVERR.
    function void follow_transfer(apb_request_t request, logic [31:0] read_data, bit error);
      logic [31:0] expected;

      if (shadow_value(request.address, expected) && read_data !== expected)
        fail($sformatf("%s of %03h: apb_prdata %08h, expected the register's value %08h",
                       request.write ? "write" : "read", request.address, read_data, expected));
      if (!request.write || error)
        return;
      case (request.address & 12'hffc)
        POLY_ADDR: poly_shadow = merge_write(poly_shadow, request, 32'h0000_0301);
        OUT_DIM_ADDR: out_dim_shadow = merge_write(out_dim_shadow, request, 32'h0000_03ff);
        DECOMP_ADDR: decomp_shadow = merge_write(decomp_shadow, request, 32'h0000_0f07);
        default: ;
      endcase
    endfunction

    apb_request_t apb_requests[$];
    int apb_posted = 0;
    int apb_completed = 0;
    event apb_finished;
    logic [31:0] apb_read_data = '0;
    bit apb_error = 0;

    // Requests are picked up 250 ps after a pclk edge and driven 500 ps after it, so a request posted by then has
    // its setup phase in the cycle that follows. A chained request keeps the bus for the next one at once.
    task apb_master();
      apb_request_t request;
      bit chained;

      forever begin
        @(posedge ports.pclk);
        #(apb_drive / 2.0);
        if (apb_requests.size() == 0 || (!apb_through_reset && (!ports.presetn || apb_high_edges < 2)))
          continue;
        #(apb_drive / 2.0);
        do begin
          request = apb_requests.pop_front();
          apb_waits = 0;
          apb_aborted = 0;

          // Drive the setup phase
          drive.apb_psel = 1'b1;
          drive.apb_penable = 1'b0;
          drive.apb_pwrite = request.write;
          drive.apb_paddr = request.address;
          drive.apb_pwdata = request.write ? request.data : next_random(random_state);
          drive.apb_pstrb = request.write ? request.strobe : 4'b0000;
          drive.apb_pprot = 3'(next_random(random_state));
          ->inputs_changed;
          @(posedge ports.pclk);
          apb_setup_end = $realtime;

          // Wait in the access phase
          #(apb_drive);
          drive.apb_penable = 1'b1;
          ->inputs_changed;
          forever begin
            @(posedge ports.pclk);
            if (apb_ready_seen)
              break;
            if (!ports.presetn && !apb_through_reset) begin
              apb_aborted = 1;
              break;
            end
            apb_waits++;
            if (apb_waits > 32) begin
              fail($sformatf("APB transfer to %03h got no apb_pready", request.address));
              break;
            end
          end
          apb_complete_time = $realtime;
          if (apb_waits > 0 && !apb_aborted && !apb_through_reset)
            fail($sformatf("APB transfer to %03h took %0d wait states", request.address, apb_waits));
          apb_read_data = apb_rdata_seen;
          apb_error = apb_slverr_seen || apb_aborted;

          // Check the read data of every transfer that completed normally
          if (apb_aborted && request.write)
            shadow_known = 0;
          else if (!apb_aborted && !apb_through_reset)
            follow_transfer(request, apb_read_data, apb_error);
          apb_completed++;
          ->apb_finished;

          // Keep the bus or release it
          #(apb_drive / 2.0);
          chained = request.chain && !apb_aborted && apb_requests.size() > 0;
          #(apb_drive / 2.0);
          if (!chained) begin
            drive.apb_psel = 1'b0;
            drive.apb_penable = 1'b0;
            ->inputs_changed;
          end
        end while (chained);
      end
    endtask

    task apb_access(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                    output logic [31:0] read_data, output bit error, input bit chain = 0);
      int ticket;

      apb_requests.push_back('{write: write, address: address, data: data, strobe: strobe, chain: chain});
      apb_posted++;
      ticket = apb_posted;
      while (apb_completed < ticket)
        @(apb_finished);
      read_data = apb_read_data;
      error = apb_error;
    endtask

    task apb_read(input logic [11:0] address, output logic [31:0] data, input bit error_expected = 0);
      bit error;

      apb_access(0, address, 32'h0, 4'h0, data, error);
      if (!apb_aborted && error != error_expected)
        fail($sformatf("read of %03h ended with PSLVERR %0d, expected %0d", address, error, error_expected));
    endtask

    task apb_write(input logic [11:0] address, input logic [31:0] data, input bit error_expected = 0,
                   input logic [3:0] strobe = 4'hf);
      logic [31:0] ignored;
      bit error;

      apb_access(1, address, data, strobe, ignored, error);
      if (!apb_aborted && error != error_expected)
        fail($sformatf("write of %08h to %03h ended with PSLVERR %0d, expected %0d", data, address, error,
                       error_expected));
    endtask

    task expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
      logic [31:0] data;

      apb_read(address, data);
      if (data !== expected)
        fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
    endtask

    task read_status(output logic [31:0] status);
      apb_read(STATUS_ADDR, status);
    endtask

    function string status_text(logic [31:0] status);
      return $sformatf("%02h (busy %0d done %0d started %0d core_reset %0d core_busy %0d error %0d)", status[7:0],
                       status[BUSY], status[DONE], status[STARTED], status[CORE_RESET], status[CORE_BUSY],
                       status[ANY_ERROR]);
    endfunction

    task expect_status(input logic [31:0] expected, input string what);
      logic [31:0] status;

      read_status(status);
      if (status !== expected)
        fail($sformatf("%s: STATUS %s, expected %02h", what, status_text(status), expected[7:0]));
    endtask

    // Configuration

    function logic [31:0] poly_value(ks_config_t cfg);
      return {22'b0, 2'(cfg.glwe_dim), 7'b0, cfg.poly_size == 1024};
    endfunction

    function logic [31:0] decomp_value(ks_config_t cfg);
      return {20'b0, 4'(cfg.levels), 5'b0, 3'(cfg.base_log)};
    endfunction

    task write_config(ks_config_t cfg);
      apb_write(POLY_ADDR, poly_value(cfg));
      apb_write(OUT_DIM_ADDR, 32'(cfg.out_dim));
      apb_write(DECOMP_ADDR, decomp_value(cfg));
    endtask

    // Stimulus

    function void prepare_pass(ks_config_t cfg);
      pass_count++;
      pass_cfg = cfg;
      make_pass(cfg, slots, pass_count, random_state, pass_acc, pass_keys, pass_out);
    endfunction

    function void queue_accumulators();
      foreach (pass_acc[b])
        acc_queue.push_back(pass_acc[b]);
    endfunction

    function void queue_keys();
      pass_keys_done = 0;
      foreach (pass_keys[b])
        key_queue.push_back(pass_keys[b]);
    endfunction

    function void expect_outputs();
      foreach (pass_out[b])
        lwe_expected.push_back(pass_out[b]);
    endfunction

    function key_item_t extra_key_beat();
      key_item_t item;

      for (int lane = 0; lane < 8; lane++)
        item.data[32 * lane +: 32] = next_random(random_state);
      item.last = random_below(random_state, 2) == 1;
      item.in_pass = 0;
      item.pass_end = 0;
      item.pass_id = 0;
      return item;
    endfunction

    function void queue_extra_keys(int count);
      repeat (count)
        key_queue.push_back(extra_key_beat());
    endfunction

    function void flush_streams();
      acc_queue.delete();
      key_queue.delete();
      acc_drop = 1;
      key_drop = 1;
    endfunction

    function void restart_measurement();
      first_acc_cycle = -1;
      first_key_cycle = -1;
      last_out_cycle = -1;
      pass_keys_taken = 0;
      pass_acc_seen = 0;
      key_refusals = 0;
      keys_at_first_full = -1;
    endfunction

    // Pass control

    // Marks the prepared pass as started, so that its beats are allowed.
    function void start_written();
      outside_pass = 0;
      pass_keys_done = 0;
      key_pass_id = pass_count;
      acc_allowed += slots * packet_beats(pass_cfg);
      pass_acc_beats = slots * packet_beats(pass_cfg);
    endfunction

    // Writes START and reads STATUS in the transfer right after it.
    task write_start(output bit accepted, output logic [31:0] status_after);
      logic [31:0] ignored;
      bit error;
      bit status_error;
      longint acc_before = acc_taken;
      int allowed_before = acc_allowed;
      bit outside_before = outside_pass;
      realtime setup_end;
      real phase;

      start_written();
      apb_access(1, CTRL_ADDR, 32'h1, 4'hf, ignored, error, 1);
      setup_end = apb_setup_end;
      start_setup_end = setup_end;
      apb_access(0, STATUS_ADDR, 32'h0, 4'h0, status_after, status_error);
      accepted = !error;
      if (status_error && !apb_aborted)
        fail("STATUS read after START ended with PSLVERR");
      if (!accepted) begin
        acc_allowed = allowed_before;
        outside_pass = outside_before;
        if (acc_taken != acc_before && allowed_before == 0)
          fail("accumulator beats accepted during a START that was refused");
        return;
      end

      // Check busy in the next read
      start_reads++;
      phase = setup_end - (next_core_edge(setup_end) - core_period);
      if (phase < start_phase_low)
        start_phase_low = phase;
      if (phase > start_phase_high)
        start_phase_high = phase;
      if (!apb_aborted && !status_after[CORE_RESET] && (!status_after[BUSY] || status_after[DONE]))
        fail($sformatf("STATUS right after START is %s, expected busy and not done", status_text(status_after)));
    endtask

    task wait_started(input int limit = 400);
      logic [31:0] status;

      for (int poll = 0; poll < limit; poll++) begin
        read_status(status);
        if (!status[BUSY] || status[DONE] || status[CORE_RESET])
          fail($sformatf("STATUS %s while waiting for the start to be taken", status_text(status)));
        if (status[STARTED])
          return;
      end
      fail("STATUS.STARTED did not rise");
    endtask

    // Polls STATUS until BUSY falls, and checks that every output left before that.
    task wait_pass_end(input longint limit_cycles, input bit expect_errors = 0);
      logic [31:0] status;
      longint deadline = core_cycle + limit_cycles;

      forever begin
        read_status(status);
        if (!status[BUSY]) begin
          if (lwe_expected.size() != 0)
            fail($sformatf("STATUS shows the pass ended with %0d output beats still to come", lwe_expected.size()));
          if (!status[DONE] || status[STARTED] || status[CORE_BUSY] || status[CORE_RESET])
            fail($sformatf("STATUS at the end of a pass is %s", status_text(status)));
          if (!expect_errors && status[ANY_ERROR])
            fail("STATUS.ERROR set after a clean pass");
          break;
        end
        if (!status[STARTED] || status[DONE])
          fail($sformatf("STATUS during a pass is %s", status_text(status)));
        if (core_cycle > deadline) begin
          // Build the message in two parts, since Verilator prints a concatenated format string as a number
          fail({$sformatf("pass %0d did not end within %0d cycles, %0d output beats missing, ", pass_count,
                          limit_cycles, lwe_expected.size()),
                $sformatf("%0d of %0d accumulator and %0d of %0d key beats taken", pass_acc_seen, pass_acc_beats,
                          pass_keys_taken, key_beats(pass_cfg))});
          break;
        end
        pclk_cycles(8);
      end
      outside_pass = 1;
    endtask

    function longint pass_limit(ks_config_t cfg);
      return 10 * (longint'(slots) * packet_beats(cfg) + key_beats(cfg)) + 20000;
    endfunction

    // Starts the prepared pass and sends its key stream once STARTED is seen.
    task launch_pass(input bit keys_after_acc = 0, input int wait_before_start = 0);
      bit accepted;
      logic [31:0] status;

      note($sformatf("pass %0d at %s: %0d accumulator beats, %0d key beats, %0d output beats", pass_count,
                     describe(pass_cfg), pass_acc.size(), pass_keys.size(), pass_out.size()));
      write_config(pass_cfg);
      restart_measurement();
      queue_accumulators();
      if (wait_before_start > 0)
        core_cycles(wait_before_start);
      expect_outputs();
      write_start(accepted, status);
      if (!accepted) begin
        fail($sformatf("START of pass %0d refused", pass_count));
        return;
      end
      wait_started();
      key_wait_for_acc = keys_after_acc;
      queue_keys();
    endtask

    task finish_pass(input bit errors_expected = 0);
      wait_pass_end(pass_limit(pass_cfg), errors_expected);
      key_wait_for_acc = 0;
      note($sformatf("pass %0d ended after %0d cycles, %0d output beats checked", pass_count,
                     last_out_cycle - first_acc_cycle + 1, pass_out.size()));
    endtask

    task run_pass(input ks_config_t cfg, input bit keys_after_acc = 0, input int wait_before_start = 0);
      prepare_pass(cfg);
      launch_pass(keys_after_acc, wait_before_start);
      finish_pass();
    endtask

    // Reset pins

    task pulse_core_reset(input realtime at, input realtime length);
      wait_until(at);
      drive.core_rst_n = 1'b0;
      ->inputs_changed;
      #(length);
      drive.core_rst_n = 1'b1;
      ->inputs_changed;
    endtask

    task pulse_apb_reset(input realtime at, input realtime length);
      wait_until(at);
      drive.presetn = 1'b0;
      ->inputs_changed;
      #(length);
      drive.presetn = 1'b1;
      ->inputs_changed;
    endtask

    task pulse_both_resets(input realtime at, input realtime core_length, input realtime apb_length);
      fork
        pulse_core_reset(at, core_length);
        pulse_apb_reset(at, apb_length);
      join
    endtask

    // Waits until the APB copy of the core reset is released. DONE is checked when done_expected is 0 or 1.
    task wait_core_reset_end(input string what, input int done_expected = 0);
      logic [31:0] status;

      for (int poll = 0; poll < 40; poll++) begin
        read_status(status);
        if (!status[CORE_RESET]) begin
          if (status[BUSY] || status[STARTED] || status[CORE_BUSY] ||
              (done_expected >= 0 && status[DONE] != done_expected))
            fail($sformatf("%s: STATUS after the core reset is %s", what, status_text(status)));
          return;
        end
        if (status[BUSY] || status[STARTED])
          fail($sformatf("%s: STATUS during the core reset is %s", what, status_text(status)));
      end
      fail($sformatf("%s: STATUS.CORE_RESET stayed high", what));
    endtask

    // A core reset of minimum length at a safe time from now, with STATUS checked while it lasts.
    task core_reset_now(input string what, input int done_expected = 0);
      realtime at = safe_time($realtime + 0.3, min_reset);
      logic [31:0] status;
      bit seen = 0;

      note($sformatf("%s: core reset for %0.1f ns", what, min_reset));
      fork
        pulse_core_reset(at, min_reset);
        begin
          wait_until(at + 15.0);
          read_status(status);
          seen = status[CORE_RESET];
          if (status[BUSY] || status[STARTED])
            fail($sformatf("%s: STATUS during the core reset is %s", what, status_text(status)));
        end
      join
      check(seen, $sformatf("%s: STATUS.CORE_RESET not seen during the core reset", what));
      wait_core_reset_end(what, done_expected);
    endtask

    task check_reset_registers(input string what);
      expect_register(POLY_ADDR, POLY_RESET, what);
      expect_register(OUT_DIM_ADDR, OUT_DIM_RESET, what);
      expect_register(DECOMP_ADDR, DECOMP_RESET, what);
      expect_register(ERROR_ADDR, 32'h0, what);
      expect_register(CTRL_ADDR, 32'h0, what);
    endtask

    // Start of every run

    task initial_reset();
      realtime release_time = safe_time(1.5 * min_reset, 0);
      logic [31:0] info;

      note($sformatf("run %s, seed %0d, core period %0.3f ns, pclk phase %0.3f ns", test_name, seed, core_period,
                     pclk_phase));
      wait_until(release_time);
      drive.core_rst_n = 1'b1;
      drive.presetn = 1'b1;
      ->inputs_changed;
      note("resets released");
      wait_apb_out_of_reset();
      wait_core_reset_end("initial reset");
      apb_read(INFO_ADDR, info);
      slots = int'(info[3:0]);
      slots_known = 1;
      note($sformatf("INFO.SLOTS = %0d", slots));
      if (slots < 3 || slots > 5) begin
        fail($sformatf("INFO.SLOTS is %0d, outside 3 to 5", slots));
        slots = 4;
      end
      check(info[31:4] == 0, "INFO has bits set above SLOTS");
      check_reset_registers("after reset");
      expect_status(32'h0, "after reset");
    endtask

    task watchdog(input realtime limit);
      #(limit);
      max_failures = failures + 1;
      fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, limit));
    endtask

    task finish_run();
      core_cycles(20);
      if (lwe_expected.size() != 0)
        fail($sformatf("%0d output beats never arrived", lwe_expected.size()));
      if (failures == 0) begin
        note($sformatf("%0d accumulator, %0d key and %0d output beats, %0d STARTs read back", acc_taken, key_taken,
                       lwe_taken, start_reads));
        note($sformatf("apb_prdata checked to hold in %0d pclk cycles between transfers", apb_rdata_checks));
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s", first_failure);
      end
      $finish;
    endtask

    function new(virtual ks_ports ports);
      this.ports = ports;
    endfunction

    // Overridden by the test runs
    virtual task run_test(string name);
      fail($sformatf("no run named %s", name));
    endtask

    virtual function realtime watchdog_limit(string name);
      return 500_000.0;
    endfunction

    task run();
      int model_failures;

      model_failures = ks_model_selftest_pkg::check_model();
      if (model_failures != 0)
        fail($sformatf("reference model misses %0d hand-computed values", model_failures));
      else
        note("reference model matches its hand-computed values");

      fork
        core_engine();
        apb_engine();
        apb_master();
        watchdog(watchdog_limit(test_name));
      join_none

      initial_reset();
      run_test(test_name);
      finish_run();
    endtask

  endclass

endpackage
