// Yumberry-KS test runs

package ks_tests_pkg;

  import ks_model_pkg::*;
  import ks_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  class ks_tests extends ks_bench;

    int outcomes[3] = '{0, 0, 0};

    function new(virtual ks_ports ports);
      super.new(ports);
    endfunction

    function ks_config_t config_of(int poly_size, int glwe_dim, int out_dim, int base_log, int levels);
      return '{poly_size: poly_size, glwe_dim: glwe_dim, out_dim: out_dim, base_log: base_log, levels: levels};
    endfunction

    virtual function realtime watchdog_limit(string name);
      case (name)
        "idle", "idle_started": return 50_000.0;
        "errors", "both_resets": return 200_000.0;
        default: return 500_000.0;
      endcase
    endfunction

    // Waits for every expected output beat, for passes that no longer show in STATUS.BUSY.
    task wait_outputs(input longint limit_cycles);
      longint deadline = core_cycle + limit_cycles;

      while (lwe_expected.size() > 0) begin
        if (core_cycle > deadline) begin
          fail($sformatf("%0d output beats missing after %0d cycles", lwe_expected.size(), limit_cycles));
          return;
        end
        core_cycles(16);
      end
    endtask

    task wait_core_idle(input string what);
      logic [31:0] status;

      for (int poll = 0; poll < 200; poll++) begin
        read_status(status);
        if (!status[CORE_BUSY])
          return;
        pclk_cycles(4);
      end
      fail($sformatf("%s: STATUS.CORE_BUSY stayed high", what));
    endtask

    // Sustained workload

    task test_workload();
      longint pass_cycles;
      longint switch_cycles;
      longint worst_pass = 0;
      longint worst_switch = 0;
      realtime start_time;

      note("workload: two passes at the mission's point, key stream held back until extraction ends");
      for (int p = 0; p < 2; p++) begin
        run_pass(MISSION, 1);
        pass_cycles = last_out_cycle - first_acc_cycle + 1;
        switch_cycles = last_out_cycle - first_key_cycle + 1;
        if (p == 0)
          start_time = core_low + real'(first_acc_cycle - 1) * core_period;
        note($sformatf("pass %0d: %0d cycles from the first accumulator beat, %0d from the first key beat",
                       p + 1, pass_cycles, switch_cycles));
        if (pass_cycles > worst_pass)
          worst_pass = pass_cycles;
        if (switch_cycles > worst_switch)
          worst_switch = switch_cycles;
      end
      $display("FIGURE pass_cycles %0d", worst_pass);
      $display("FIGURE switch_cycles %0d", worst_switch);
      $display("FIGURE workload_start_ns %0.1f", start_time);
      $display("FIGURE workload_end_ns %0.1f", core_low + real'(last_out_cycle - 1) * core_period);
      check(worst_pass <= PASS_CYCLES_LIMIT, $sformatf("pass_cycles %0d over %0d", worst_pass, PASS_CYCLES_LIMIT));
      check(worst_switch <= SWITCH_CYCLES_LIMIT,
            $sformatf("switch_cycles %0d over %0d", worst_switch, SWITCH_CYCLES_LIMIT));
    endtask

    // Idle states

    task idle_window(input int cycles);
      idle_watch = 1;
      $display("FIGURE idle_start_ns %0.1f", $realtime);
      core_cycles(cycles);
      $display("FIGURE idle_end_ns %0.1f", $realtime);
      idle_watch = 0;
    endtask

    task test_idle();
      write_config(MISSION);
      note("idle: no pass started, 5000 core cycles with both streams quiet");
      idle_window(5000);
      expect_status(32'h0, "idle without a pass");
    endtask

    task test_idle_started();
      bit accepted;
      logic [31:0] status;

      prepare_pass(MISSION);
      write_config(MISSION);
      restart_measurement();
      write_start(accepted, status);
      check(accepted, "START refused");
      wait_started();
      note("idle: pass started and waiting for its first accumulator beat, 5000 core cycles");
      idle_window(5000);
      expect_status(32'h0000_0015, "pass waiting for data");
      check(acc_taken == 0 && key_taken == 0, "stream beats taken during the idle window");
    endtask

    // Configuration corners

    task test_corners();
      ks_config_t corners[$];

      corners.push_back(config_of(1024, 1, 7, 3, 1));
      corners.push_back(config_of(512, 2, 8, 2, 3));
      corners.push_back(config_of(512, 1, 1, 1, 8));
      corners.push_back(config_of(512, 1, 4, 4, 8));
      corners.push_back(config_of(512, 1, 2, 1, 1));
      corners.push_back(config_of(1024, 1, 16, 3, 2));
      corners.push_back(config_of(512, 1, 6, 2, 5));
      corners.push_back(config_of(512, 1, 1023, 4, 1));
      foreach (corners[c]) begin
        note($sformatf("corner %0d of %0d", c + 1, corners.size()));
        run_pass(corners[c]);
      end
    endtask

    // Stalls and backpressure

    task test_stalls();
      scramble_idle_data = 1;

      // Fill the key FIFO while extraction is slow
      note("stalls: slow extraction with the key stream offered at once, then random stalls everywhere");
      acc_stall_percent = 75;
      key_stall_percent = 0;
      lwe_ready_percent = 50;
      prepare_pass(config_of(512, 1, 23, 2, 3));
      launch_pass();
      fork
        finish_pass();
        begin
          while (pass_acc_seen < pass_acc_beats)
            core_cycles(1);
          note($sformatf("extraction done with %0d key beats taken", pass_keys_taken));
          acc_stall_percent = 30;
          key_stall_percent = 30;
          while (!lwe_valid_seen)
            core_cycles(1);
          note("holding LWE out for 2000 cycles");
          lwe_hold = 1;
          core_cycles(2000);
          lwe_hold = 0;
          lwe_ready_percent = 40;
        end
      join
      check(keys_at_first_full >= KEY_FIFO_DEPTH,
            $sformatf("s_key_tready fell after %0d key beats of a pass during extraction", keys_at_first_full));
      note($sformatf("key stream first held off after %0d beats", keys_at_first_full));

      // Stall every stream at random
      acc_stall_percent = 30;
      key_stall_percent = 60;
      lwe_ready_percent = 70;
      run_pass(config_of(1024, 1, 12, 3, 2));

      // Hold LWE out off most of the time
      acc_stall_percent = 10;
      key_stall_percent = 10;
      lwe_ready_percent = 3;
      run_pass(config_of(512, 1, 31, 4, 1));
    endtask

    // Core reset alone

    task test_core_reset();
      ks_config_t quick = config_of(512, 1, 15, 4, 1);

      // Reset during extraction
      prepare_pass(quick);
      launch_pass();
      while (pass_acc_seen < 300)
        core_cycles(1);
      core_reset_now("reset during extraction");
      flush_streams();
      run_pass(quick);

      // Reset during switching
      prepare_pass(quick);
      launch_pass();
      while (pass_keys_taken < 600)
        core_cycles(1);
      core_reset_now("reset during switching");
      flush_streams();
      run_pass(quick);

      // Reset with LWE out held off, edge swept over the period
      for (int t = 0; t < 8; t++) begin
        realtime at;

        lwe_hold = 1;
        prepare_pass(quick);
        launch_pass();
        while (!lwe_valid_seen)
          core_cycles(1);
        core_cycles(3 + t);
        at = safe_time(next_core_edge($realtime + 2.0) + 0.06 + 0.11 * t, min_reset);
        note($sformatf("reset with LWE out held off, pin falls %0.3f ns after a core edge, ready after %0d edges",
                       at - (next_core_edge(at) - core_period), t % 3));
        fork
          pulse_core_reset(at, min_reset);
          begin
            wait_until(at);
            repeat (t % 3)
              @(posedge ports.core_clk);
            lwe_hold = 0;
          end
        join
        wait_core_reset_end("reset with LWE out held off");
        flush_streams();
      end
      run_pass(quick);

      // Hold LWE out off until after the reset
      lwe_hold = 1;
      prepare_pass(quick);
      launch_pass();
      while (!lwe_valid_seen)
        core_cycles(1);
      core_cycles(5);
      core_reset_now("reset with LWE out held off until after it");
      core_cycles(20);
      lwe_hold = 0;
      flush_streams();
      run_pass(quick);

      // Reset in a gap of the key stream, once the key FIFO has drained
      prepare_pass(quick);
      launch_pass();
      while (pass_keys_taken < 400)
        core_cycles(1);
      key_stall_percent = 100;
      core_cycles(200);
      core_reset_now("reset in a gap of the key stream");
      key_stall_percent = 0;
      flush_streams();
      run_pass(quick);

      // Send a stale key beat before an idle reset
      note("one extra key beat, then a core reset while idle");
      queue_extra_keys(1);
      core_cycles(20);
      core_reset_now("idle reset", 1);
      run_pass(quick);
    endtask

    // Both resets

    task test_both_resets();
      ks_config_t quick = config_of(512, 1, 15, 4, 1);
      realtime at;
      realtime first_edge;
      logic [31:0] status;
      bit accepted;

      // Reset both in mid-traffic, then access each port at once
      prepare_pass(quick);
      launch_pass();
      while (pass_keys_taken < 300)
        core_cycles(1);
      at = safe_time($realtime + 1.0, min_reset);
      first_edge = next_pclk_edge(at + min_reset) + pclk_period;
      note("both resets together during switching, key stream kept on");
      fork
        pulse_both_resets(at, min_reset, min_reset);
        begin
          wait_until(first_edge - 1.0);
          read_status(status);
          check(status == 32'h0, $sformatf("first STATUS read after both resets is %s", status_text(status)));
        end
      join
      check_reset_registers("after both resets");
      core_cycles(50);
      flush_streams();
      run_pass(quick);

      // Release the core first
      note("both resets, core released 10 ns before APB");
      at = safe_time($realtime + 1.0, min_reset + 10.0);
      pulse_both_resets(at, min_reset, min_reset + 10.0);
      wait_apb_out_of_reset();
      wait_core_reset_end("core released first");
      run_pass(quick);

      // Release APB first
      note("both resets, APB released 40 ns before the core");
      at = safe_time($realtime + 1.0, min_reset + 40.0);
      fork
        pulse_both_resets(at, min_reset + 40.0, min_reset);
        begin
          wait_until(at + min_reset + 0.1);
          wait_apb_out_of_reset();
          read_status(status);
          check(status[CORE_RESET], "STATUS.CORE_RESET low while the core reset is held");
          prepare_pass(quick);
          write_start(accepted, status);
          check(!accepted, "START accepted while STATUS.CORE_RESET is 1");
        end
      join
      wait_core_reset_end("APB released first");
      expect_register(ERROR_ADDR, 32'h0, "START refused in core reset");
      run_pass(quick);
    endtask

    // START across the core reset

    task start_trial(input int variant, input int offset, input ks_config_t cfg);
      realtime zero_edge;
      realtime fall;
      realtime core_rise;
      realtime core_length = variant == 2 ? min_reset + 10.0 : min_reset;
      realtime apb_length = variant == 1 ? min_reset + 10.0 : min_reset;
      realtime start_at;
      bit accepted = 0;
      logic [31:0] status;
      string outcome;

      // Write the configuration again, since an APB reset clears it
      write_config(cfg);
      restart_measurement();
      prepare_pass(variant > 0 && offset > 0 ? MISSION : cfg);

      // Place the pin edges away from clock edges
      zero_edge = next_pclk_edge($realtime + 25.0) + 3.0 * pclk_period;
      fall = zero_edge + 1.0;
      while (!clear_of_edges(fall) || !clear_of_edges(fall + min_reset) || !clear_of_edges(fall + min_reset + 10.0))
        fall += 0.005;
      core_rise = fall + core_length;
      start_at = zero_edge + real'(offset - 1) * pclk_period - 1.0;

      queue_accumulators();
      fork
        begin
          wait_until(fall);
          drive.core_rst_n = 1'b0;
          if (variant > 0)
            drive.presetn = 1'b0;
          ->inputs_changed;
          fork
            begin
              #(core_length);
              drive.core_rst_n = 1'b1;
              ->inputs_changed;
            end
            begin
              if (variant > 0) begin
                #(apb_length);
                drive.presetn = 1'b1;
                ->inputs_changed;
              end
            end
          join
        end
        begin
          wait_until(start_at);
          write_start(accepted, status);
        end
      join

      // Sort the outcome
      if (!accepted) begin
        outcome = "refused";
        outcomes[0]++;
        wait_core_reset_end("START refused", -1);
        expect_register(ERROR_ADDR, 32'h0, "START refused in core reset");
      end else if (start_setup_end < core_rise) begin
        outcome = "lost in the reset";
        outcomes[1]++;
        wait_core_reset_end("START lost");
      end else begin
        outcome = "pass";
        outcomes[2]++;
        expect_outputs();
        wait_started();
        queue_keys();
        finish_pass();
      end
      note($sformatf("START at %0.2f ns from the core reset pin falling (variant %0d): %s", start_setup_end - fall,
                     variant, outcome));

      // Check that no pass starts late
      if (outcome != "pass") begin
        acc_allowed = 0;
        outside_pass = 1;
        core_cycles(150);
        flush_streams();
      end
    endtask

    task test_start_sweep();
      ks_config_t cfg = config_of(512, 1, 7, 4, 1);

      note("START in every pclk cycle from before the core reset falls to four after it rises");
      for (int offset = -1; offset <= 14; offset++)
        start_trial(0, offset, cfg);
      note("both resets, core released first");
      start_trial(1, -2, cfg);
      for (int offset = 13; offset <= 14; offset++)
        start_trial(1, offset, cfg);
      note("both resets, APB released first");
      start_trial(2, -2, cfg);
      for (int offset = 11; offset <= 14; offset++)
        start_trial(2, offset, cfg);
      note($sformatf("STARTs refused %0d, lost in the reset %0d, complete passes %0d", outcomes[0], outcomes[1],
                     outcomes[2]));
      note($sformatf("STATUS read after %0d accepted STARTs, pclk edge from %0.3f to %0.3f ns after a core edge",
                     start_reads, start_phase_low, start_phase_high));
      check(outcomes[0] > 0 && outcomes[2] > 0, "the sweep did not reach both a refused START and a pass");
    endtask

    // APB reset alone

    task poll_until_abort();
      logic [31:0] status;

      while (ports.presetn) begin
        read_status(status);
        if (apb_aborted)
          break;
      end
    endtask

    task check_first_apb_access(input realtime rise, input logic [31:0] expected, input logic [31:0] mask,
                                input string what);
      logic [31:0] status;

      wait_until(next_pclk_edge(rise) + pclk_period - 1.0);
      read_status(status);
      if ((status & mask) !== expected)
        fail($sformatf("%s: first STATUS read after the APB reset is %s", what, status_text(status)));
    endtask

    task test_apb_reset();
      ks_config_t running = config_of(512, 1, 15, 3, 2);
      ks_config_t longer = config_of(512, 1, 31, 4, 2);
      ks_config_t next = config_of(512, 1, 7, 2, 1);
      ks_config_t swept = config_of(512, 1, 9, 3, 1);
      real offsets[$] = '{-4.0, -3.0, -2.5, -2.0, -1.5, -1.0, -0.6, -0.3, 0.3, 0.8, 1.3, 2.3, 4.3, 8.3};
      realtime at;
      int taken_count = 0;
      int lost_count = 0;
      int first_pass;
      realtime first_edge;
      bit accepted;
      logic [31:0] status;

      // Reset APB in mid-transfer while a pass runs
      prepare_pass(running);
      launch_pass();
      while (pass_keys_taken < 500)
        core_cycles(1);
      at = safe_time($realtime + 7.3, min_reset);
      note("APB reset during a STATUS poll while a pass runs");
      fork
        poll_until_abort();
        pulse_apb_reset(at, min_reset);
      join
      check_first_apb_access(at + min_reset, 32'h0, 32'hffff_ffef, "pass running");
      check_reset_registers("after the APB reset");
      expect_status(32'h0000_0010, "pass running after the APB reset");
      wait_outputs(pass_limit(running));
      wait_core_idle("pass after the APB reset");
      read_status(status);
      check((status & ~32'h2) == 32'h0, $sformatf("STATUS after the pass is %s", status_text(status)));
      outside_pass = 1;
      run_pass(next);

      // Hold a transfer through an APB reset
      note("STATUS read held through an APB reset");
      at = safe_time($realtime + 1.0, min_reset);
      fork
        pulse_apb_reset(at, min_reset);
        begin
          wait_until(at + 2.0 * pclk_period);
          apb_through_reset = 1;
          read_status(status);
          apb_through_reset = 0;
        end
      join
      first_edge = next_pclk_edge(at + min_reset);
      if (apb_complete_time != first_edge + 3.0 * pclk_period)
        fail($sformatf("transfer held through the APB reset ended %0.1f ns after the reset pin rose, expected %0.1f ns",
                       apb_complete_time - at - min_reset, first_edge + 3.0 * pclk_period - at - min_reset));
      check(status == 32'h0, $sformatf("STATUS held through the APB reset reads %s", status_text(status)));
      wait_apb_out_of_reset();

      // Start while the core still runs the pass left by an APB reset
      prepare_pass(longer);
      first_pass = pass_count;
      launch_pass();
      while (pass_keys_taken < 800)
        core_cycles(1);
      at = safe_time($realtime + 1.0, min_reset);
      note("APB reset, then START while the core still runs its pass");
      pulse_apb_reset(at, min_reset);
      wait_apb_out_of_reset();
      expect_status(32'h0000_0010, "after the APB reset");
      prepare_pass(next);
      write_config(next);
      restart_measurement();
      queue_accumulators();
      expect_outputs();
      write_start(accepted, status);
      check(accepted, "START refused while only the core was busy");
      wait_started(4000);
      check(pass_end_cycle.exists(first_pass), "STATUS.STARTED rose before the earlier pass ended");
      if (pass_end_cycle.exists(first_pass))
        check(first_acc_cycle > pass_end_cycle[first_pass], "accumulator beat accepted before the earlier pass ended");
      queue_keys();
      finish_pass();

      // Sweep an APB reset over the cycles in which the core takes a START
      note("APB reset swept over the cycles in which the core takes a START");
      foreach (offsets[step]) begin
        logic [31:0] ignored;
        bit error;
        bit taken;

        prepare_pass(swept);
        write_config(swept);
        restart_measurement();
        queue_accumulators();
        start_written();
        first_edge = next_pclk_edge($realtime + 2.0);
        at = safe_time(first_edge + pclk_period + offsets[step], min_reset);
        fork
          begin
            wait_until(first_edge - 1.0);
            apb_access(1, CTRL_ADDR, 32'h1, 4'hf, ignored, error);
            check(!error, "START refused");
          end
          pulse_apb_reset(at, min_reset);
        join
        wait_apb_out_of_reset();
        core_cycles(60);
        read_status(status);
        taken = pass_acc_seen > 0;
        if (status[CORE_BUSY] != taken)
          fail($sformatf("STATUS %s after %0d accumulator beats", status_text(status), pass_acc_seen));
        if (status[BUSY] || status[STARTED] || status[DONE])
          fail($sformatf("STATUS after the APB reset is %s", status_text(status)));

        // The core copy of presetn is asserted before a START written 3 ns after the pin fell can reach the core
        if (taken && at - first_edge - pclk_period < -2.9)
          fail("the core took a START written while its copy of the APB reset was asserted");
        if (taken) begin
          taken_count++;
          expect_outputs();
          queue_keys();
          wait_outputs(pass_limit(swept));
          wait_core_idle("pass taken before the APB reset");
        end else begin
          lost_count++;
          acc_allowed = 0;
          core_cycles(300);
          expect_status(32'h0, "START lost in the APB reset");
          flush_streams();
        end
        outside_pass = 1;
        note($sformatf("APB reset %0.2f ns after the START setup phase: %s", at - first_edge - pclk_period,
                       taken ? "pass ran" : "START lost"));
      end
      note($sformatf("passes run %0d, STARTs lost %0d", taken_count, lost_count));
      run_pass(next);
    endtask

    // Key beats outside a pass

    task test_keys();
      ks_config_t moderate = config_of(512, 1, 15, 4, 2);
      ks_config_t quick = config_of(1024, 1, 3, 2, 1);
      int keys_before;

      // Offer a whole key stream with no pass started
      note("a whole key stream offered with no pass started");
      prepare_pass(MISSION);
      foreach (pass_keys[b]) begin
        key_item_t item = pass_keys[b];
        item.in_pass = 0;
        item.pass_end = 0;
        key_queue.push_back(item);
      end
      keys_before = int'(key_taken);
      while (key_queue.size() > 0 || key_valid)
        core_cycles(64);
      core_cycles(4);
      check(key_taken - keys_before == pass_keys.size(), "key beats missing");
      note($sformatf("%0d key beats discarded", key_taken - keys_before));

      // Offer accumulators before START and extra key beats right after the pass
      note("accumulator packets offered 200 cycles before START, 64 key beats right after the pass's own");
      prepare_pass(moderate);
      launch_pass(0, 200);
      queue_extra_keys(64);
      finish_pass();
      run_pass(quick);

      // Reset the core at key beat 10000
      prepare_pass(MISSION);
      launch_pass();
      while (pass_keys_taken < 10000)
        core_cycles(1);
      core_reset_now("reset at key beat 10000");
      core_cycles(200);
      flush_streams();
      run_pass(moderate);
    endtask

    // Register and stream errors

    task check_illegal_start(input logic [31:0] poly, input logic [31:0] out_dim, input logic [31:0] decomp);
      bit accepted;
      logic [31:0] status;

      apb_write(POLY_ADDR, poly);
      apb_write(OUT_DIM_ADDR, out_dim);
      apb_write(DECOMP_ADDR, decomp);
      pass_cfg = MISSION;
      write_start(accepted, status);
      if (accepted) begin
        fail($sformatf("START accepted with POLY %03h OUT_DIM %03h DECOMP %03h", poly, out_dim, decomp));
        return;
      end
      expect_register(ERROR_ADDR, 32'h1, "illegal configuration");
      expect_status(32'h0000_0020, "illegal configuration");
      apb_write(ERROR_ADDR, 32'h1);
      expect_register(ERROR_ADDR, 32'h0, "CONFIG cleared");
    endtask

    task test_errors();
      realtime at;
      logic [31:0] data;
      logic [11:0] unmapped[$] = '{12'h01c, 12'h020, 12'h040, 12'h100, 12'h400, 12'h800, 12'hffc};
      ks_config_t quick = config_of(512, 1, 15, 4, 1);
      bit accepted;
      logic [31:0] status;

      // Check field widths, strobes and aliases
      note("register fields, strobes and aliases");
      apb_write(POLY_ADDR, 32'hffff_ffff);
      apb_write(OUT_DIM_ADDR, 32'hffff_ffff);
      apb_write(DECOMP_ADDR, 32'hffff_ffff);
      expect_register(POLY_ADDR, 32'h0000_0301, "all ones");
      expect_register(OUT_DIM_ADDR, 32'h0000_03ff, "all ones");
      expect_register(DECOMP_ADDR, 32'h0000_0f07, "all ones");
      apb_write(POLY_ADDR, 32'h0, 0, 4'b0010);
      expect_register(POLY_ADDR, 32'h0000_0001, "byte 1 written");
      apb_write(POLY_ADDR, 32'h0000_0201, 0, 4'b1101);
      expect_register(POLY_ADDR, 32'h0000_0001, "byte 1 kept");
      apb_write(OUT_DIM_ADDR, 32'h0, 0, 4'b0001);
      expect_register(OUT_DIM_ADDR, 32'h0000_0300, "byte 0 written");
      apb_write(DECOMP_ADDR, 32'h0, 0, 4'b0010);
      expect_register(DECOMP_ADDR, 32'h0000_0007, "byte 1 written");
      apb_write(OUT_DIM_ADDR + 12'h2, 32'h0000_0123);
      expect_register(OUT_DIM_ADDR + 12'h3, 32'h0000_0123, "address bits 1:0 ignored");
      expect_register(CTRL_ADDR + 12'h1, 32'h0, "CTRL read");
      expect_register(INFO_ADDR + 12'h2, 32'(slots), "INFO read");
      expect_register(ERROR_ADDR, 32'h0, "no flags yet");
      write_config(MISSION);

      // Access unmapped offsets
      note("unmapped offsets");
      foreach (unmapped[a]) begin
        apb_read(unmapped[a], data, 1);
        check(data == 32'h0, $sformatf("unmapped read of %03h returned %08h", unmapped[a], data));
        expect_register(ERROR_ADDR, 32'h4, "unmapped read");
        apb_write(ERROR_ADDR, 32'h4);
        apb_write(unmapped[a], 32'hffff_ffff, 1);
        expect_register(ERROR_ADDR, 32'h4, "unmapped write");
        apb_write(ERROR_ADDR, 32'h4);
      end
      expect_register(POLY_ADDR, POLY_RESET, "after unmapped writes");
      expect_register(OUT_DIM_ADDR, OUT_DIM_RESET, "after unmapped writes");
      expect_register(DECOMP_ADDR, DECOMP_RESET, "after unmapped writes");
      expect_status(32'h0, "after unmapped accesses");

      // Write the read-only registers
      note("writes to STATUS and INFO");
      apb_write(STATUS_ADDR, 32'hffff_ffff, 1);
      apb_write(INFO_ADDR, 32'hffff_ffff, 1);
      expect_register(INFO_ADDR, 32'(slots), "INFO after a write");
      expect_register(ERROR_ADDR, 32'h0, "writes to read-only registers");
      expect_status(32'h0, "after writes to STATUS");

      // Write START without the strobe of byte 0
      note("START written without apb_pstrb[0]");
      apb_write(CTRL_ADDR, 32'h1, 0, 4'b1110);
      pclk_cycles(20);
      expect_status(32'h0, "START without its strobe");

      // Write ERROR without the strobe of byte 0
      apb_read(12'h020, data, 1);
      apb_write(ERROR_ADDR, 32'h4, 0, 4'b1110);
      expect_register(ERROR_ADDR, 32'h4, "ERROR write without its strobe");
      apb_write(ERROR_ADDR, 32'h4, 0, 4'b0001);
      expect_register(ERROR_ADDR, 32'h0, "ERROR write with byte 0 only");

      // Start with illegal configurations
      note("illegal configurations at START");
      acc_queue.push_back('{data: 128'h1, last: 1'b0});
      check_illegal_start(32'h000, 32'h0ff, 32'h204);
      check_illegal_start(32'h300, 32'h0ff, 32'h204);
      check_illegal_start(32'h201, 32'h0ff, 32'h204);
      check_illegal_start(32'h100, 32'h000, 32'h204);
      check_illegal_start(32'h100, 32'h0ff, 32'h200);
      check_illegal_start(32'h100, 32'h0ff, 32'h205);
      check_illegal_start(32'h100, 32'h0ff, 32'h207);
      check_illegal_start(32'h100, 32'h0ff, 32'h004);
      check_illegal_start(32'h100, 32'h0ff, 32'h904);
      check_illegal_start(32'h100, 32'h0ff, 32'hf04);
      core_cycles(50);
      flush_streams();

      // Refuse START for the core reset ahead of the configuration
      note("START with an illegal configuration during a core reset");
      apb_write(POLY_ADDR, 32'h000);
      pass_cfg = MISSION;
      at = safe_time($realtime + 1.0, min_reset);
      fork
        pulse_core_reset(at, min_reset);
        begin
          wait_until(at + 20.0);
          write_start(accepted, status);
          check(!accepted, "START accepted during a core reset");
        end
      join
      wait_core_reset_end("START refused in core reset", -1);
      expect_register(ERROR_ADDR, 32'h0, "START refused in core reset with an illegal configuration");
      write_config(MISSION);

      // Clear one flag at a time
      note("write 1 to clear ERROR");
      check_illegal_start(32'h000, 32'h0ff, 32'h204);
      apb_write(POLY_ADDR, 32'h000);
      pass_cfg = MISSION;
      write_start(accepted, status);
      check(!accepted, "START accepted with k = 0");
      apb_read(12'h01c, data, 1);
      write_config(MISSION);
      expect_register(ERROR_ADDR, 32'h5, "CONFIG and ADDRESS set");
      apb_write(ERROR_ADDR, 32'h0);
      expect_register(ERROR_ADDR, 32'h5, "write of 0 to ERROR");
      apb_write(ERROR_ADDR, 32'h4);
      expect_register(ERROR_ADDR, 32'h1, "ADDRESS cleared alone");
      expect_status(32'h0000_0020, "CONFIG still set");
      apb_write(ERROR_ADDR, 32'hffff_fffe);
      expect_register(ERROR_ADDR, 32'h1, "other bits written");
      apb_write(ERROR_ADDR, 32'h1);
      expect_register(ERROR_ADDR, 32'h0, "CONFIG cleared");

      // Write registers while a pass runs
      note("configuration writes and START while a pass runs");
      prepare_pass(quick);
      launch_pass();
      apb_write(POLY_ADDR, 32'h001, 1);
      apb_write(OUT_DIM_ADDR, 32'h001, 1);
      apb_write(DECOMP_ADDR, 32'h101, 1);
      expect_register(POLY_ADDR, poly_value(quick), "write while busy");
      expect_register(OUT_DIM_ADDR, 32'(quick.out_dim), "write while busy");
      expect_register(DECOMP_ADDR, decomp_value(quick), "write while busy");
      expect_register(ERROR_ADDR, 32'h2, "BUSY_WRITE");
      apb_write(ERROR_ADDR, 32'h2);
      expect_register(ERROR_ADDR, 32'h0, "BUSY_WRITE cleared");
      apb_write(CTRL_ADDR, 32'h1, 1);
      expect_register(ERROR_ADDR, 32'h2, "START while busy");
      apb_write(ERROR_ADDR, 32'h2);
      apb_write(CTRL_ADDR, 32'h0);
      expect_register(ERROR_ADDR, 32'h0, "write of 0 to START");
      finish_pass();

      // Send wrong TLAST on both streams
      note("TLAST wrong on both streams");
      prepare_pass(quick);
      pass_acc[packet_beats(quick) + 10].last = 1'b1;
      pass_acc[3 * packet_beats(quick) - 1].last = 1'b0;
      pass_keys[100].last = 1'b1;
      pass_keys[key_beats(quick) - 1].last = 1'b0;
      launch_pass();
      finish_pass(1);
      expect_register(ERROR_ADDR, 32'h18, "ACC_LAST and KEY_LAST");
      expect_status(32'h0000_0022, "after TLAST errors");
      apb_write(ERROR_ADDR, 32'h18);
      expect_register(ERROR_ADDR, 32'h18, "ACC_LAST and KEY_LAST ignore writes");
      core_reset_now("TLAST flags and core reset", 1);
      expect_register(ERROR_ADDR, 32'h0, "TLAST flags after a core reset");

      // Set the flags again and clear them with the next START
      prepare_pass(quick);
      pass_acc[5].last = 1'b1;
      pass_keys[key_beats(quick) - 1].last = 1'b0;
      launch_pass();
      finish_pass(1);
      expect_register(ERROR_ADDR, 32'h18, "ACC_LAST and KEY_LAST again");
      prepare_pass(quick);
      launch_pass();
      pclk_cycles(4);
      expect_register(ERROR_ADDR, 32'h0, "flags cleared when the core takes START");
      finish_pass();
      expect_register(ERROR_ADDR, 32'h0, "clean pass");
    endtask

    virtual task run_test(string name);
      case (name)
        "workload": test_workload();
        "idle": test_idle();
        "idle_started": test_idle_started();
        "corners": test_corners();
        "stalls": test_stalls();
        "core_reset": test_core_reset();
        "both_resets": test_both_resets();
        "start_sweep": test_start_sweep();
        "apb_reset": test_apb_reset();
        "keys": test_keys();
        "errors": test_errors();
        default: fail($sformatf("no run named %s", name));
      endcase
    endtask

  endclass

endpackage
