// Idle power recording top

`timescale 1ps/1ps
`include "ports.vh"

module idle_power_top;

  yumberry_ks_tb tb ();

  // Ports of the dut, as the bench drives and sees them
  wire         core_clk = tb.ports.core_clk;
  wire         core_rst_n = tb.ports.core_rst_n;
  wire         pclk = tb.ports.pclk;
  wire         presetn = tb.ports.presetn;
  wire         s_acc_tvalid = tb.ports.s_acc_tvalid;
  wire         s_acc_tready = tb.ports.s_acc_tready;
  wire [127:0] s_acc_tdata = tb.ports.s_acc_tdata;
  wire         s_acc_tlast = tb.ports.s_acc_tlast;
  wire         s_key_tvalid = tb.ports.s_key_tvalid;
  wire         s_key_tready = tb.ports.s_key_tready;
  wire [255:0] s_key_tdata = tb.ports.s_key_tdata;
  wire         s_key_tlast = tb.ports.s_key_tlast;
  wire         m_lwe_tvalid = tb.ports.m_lwe_tvalid;
  wire         m_lwe_tready = tb.ports.m_lwe_tready;
  wire [255:0] m_lwe_tdata = tb.ports.m_lwe_tdata;
  wire [2:0]   m_lwe_tid = tb.ports.m_lwe_tid;
  wire [6:0]   m_lwe_tuser = tb.ports.m_lwe_tuser;
  wire         m_lwe_tlast = tb.ports.m_lwe_tlast;
  wire         apb_psel = tb.ports.apb_psel;
  wire         apb_penable = tb.ports.apb_penable;
  wire         apb_pwrite = tb.ports.apb_pwrite;
  wire [11:0]  apb_paddr = tb.ports.apb_paddr;
  wire [31:0]  apb_pwdata = tb.ports.apb_pwdata;
  wire [3:0]   apb_pstrb = tb.ports.apb_pstrb;
  wire [2:0]   apb_pprot = tb.ports.apb_pprot;
  wire         apb_pready = tb.ports.apb_pready;
  wire [31:0]  apb_prdata = tb.ports.apb_prdata;
  wire         apb_pslverr = tb.ports.apb_pslverr;
  wire         scan_en = tb.ports.scan_en;
  wire [7:0]   scan_in = tb.ports.scan_in;
  wire [7:0]   scan_out = tb.ports.scan_out;

  wire [`KS_INPUT_BITS-1:0] inputs = `KS_INPUTS;
  wire [`KS_OUTPUT_BITS-1:0] outputs = `KS_OUTPUTS;

  string test_name = "workload";
  string input_file = "inputs.txt";
  string output_file = "outputs.txt";
  int window_ns = 3000;
  int settle_ns = 500;
  int key_beats = 500;
  int key_seen = 0;
  int input_record;
  int output_record;
  bit recording = 0;
  longint window_start;

  // Record every change of the ports
  always @(inputs)
    if (recording)
      $fwrite(input_record, "i %0d %h\n", $time, inputs);

  always @(outputs)
    if (recording)
      $fwrite(output_record, "o %0d %h\n", $time, outputs);

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("inputs=%s", input_file));
    void'($value$plusargs("outputs=%s", output_file));
    void'($value$plusargs("window_ns=%d", window_ns));
    void'($value$plusargs("settle_ns=%d", settle_ns));
    void'($value$plusargs("key_beats=%d", key_beats));
    input_record = $fopen(input_file, "w");
    output_record = $fopen(output_file, "w");
    if (input_record == 0 || output_record == 0) begin
      $display("power: cannot write %s or %s", input_file, output_file);
      $finish;
    end
    $fwrite(input_record, "i 0 %h\n", inputs);
    $fwrite(output_record, "o 0 %h\n", outputs);
    recording = 1;

    // Wait for the state to measure
    if (test_name == "workload") begin
      while (key_seen < key_beats) begin
        @(posedge core_clk);
        if (s_key_tvalid && s_key_tready)
          key_seen++;
      end
      $display("power: %0d key beats taken at %0d ps", key_seen, $time);
    end else begin
      do
        @(posedge core_clk);
      while (tb.bench == null || !tb.bench.idle_watch);
      $display("power: idle window of the bench opened at %0d ps", $time);
    end
    #(longint'(settle_ns) * 1000);

    // Mark the window
    window_start = $time;
    $display("power: window of %0d ns from %0d ps", window_ns, window_start);
    #(longint'(window_ns) * 1000);
    recording = 0;
    $fclose(input_record);
    $fclose(output_record);
    if (tb.bench.failures != 0)
      $display("power: the bench failed during the run: %s", tb.bench.first_failure);
    else if (test_name != "workload" && !tb.bench.idle_watch)
      $display("power: the idle window of the bench closed before the window ended");
    else
      $display("POWER WINDOW %0d %0d", window_start, $time);
    $finish;
  end

endmodule
