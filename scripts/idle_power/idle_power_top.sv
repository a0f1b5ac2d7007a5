// Idle power wrapper

`timescale 1ns/1ps

module idle_power_top;

  yumberry_ks_tb tb ();

  string test_name = "workload";
  string vcd_file = "activity.vcd";
  real window_ns = 3000.0;
  real settle_ns = 500.0;
  int key_beats = 500;
  int key_seen = 0;
  realtime window_start;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("window_ns=%f", window_ns));
    void'($value$plusargs("settle_ns=%f", settle_ns));
    void'($value$plusargs("key_beats=%d", key_beats));

    // Wait for the state to measure
    if (test_name == "workload") begin
      while (key_seen < key_beats) begin
        @(posedge tb.ports.core_clk);
        if (tb.ports.s_key_tvalid && tb.ports.s_key_tready)
          key_seen++;
      end
      $display("power: %0d key beats taken at %0.1f ns", key_seen, $realtime);
    end else begin
      do
        @(posedge tb.ports.core_clk);
      while (tb.bench == null || !tb.bench.idle_watch);
      $display("power: idle window opened at %0.1f ns", $realtime);
    end
    #(settle_ns);

    // Record the window
    window_start = $realtime;
    $display("power: recording %0.1f ns from %0.1f ns into %s", window_ns, window_start, vcd_file);
    $dumpfile(vcd_file);
    $dumpvars(0, tb.dut);
    #(window_ns);
    $dumpflush;
    if (tb.bench.failures != 0)
      $display("power: the bench failed during the run: %s", tb.bench.first_failure);
    else if (test_name != "workload" && !tb.bench.idle_watch)
      $display("power: the idle window closed before the recording ended");
    else
      $display("POWER WINDOW %0.1f %0.1f", window_start, $realtime);
    $finish;
  end

endmodule
