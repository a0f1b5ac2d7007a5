// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  // Clocks at the specification's periods, with the bench's APB phase
  localparam real CORE_PERIOD = 0.943;
  localparam real CORE_LOW = 0.472;
  localparam real PCLK_PERIOD = 5.0;
  localparam real PCLK_PHASE = 1.37;

  logic         core_clk = 1'b0;
  logic         pclk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         s_acc_tvalid = 1'b0;
  logic         s_acc_tready;
  logic [127:0] s_acc_tdata = '0;
  logic         s_acc_tlast = 1'b0;
  logic         s_key_tvalid = 1'b0;
  logic         s_key_tready;
  logic [255:0] s_key_tdata = '0;
  logic         s_key_tlast = 1'b0;
  logic         m_lwe_tvalid;
  logic         m_lwe_tready = 1'b0;
  logic [255:0] m_lwe_tdata;
  logic [2:0]   m_lwe_tid;
  logic [6:0]   m_lwe_tuser;
  logic         m_lwe_tlast;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic         apb_pready;
  logic [31:0]  apb_prdata;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  yumberry_ks dut (.*);

  // Run settings, with the resets held for the minimum of 8 cycles of the slower clock
  real reset_start_ns = 10.0;
  real reset_ns = 8.0 * PCLK_PERIOD;
  real watch_ns = 2000.0;
  bit scan_out_free = 0;
  bit watching = 0;
  int failures = 0;
  int core_samples = 0;
  int apb_samples = 0;

  initial begin
    forever begin
      #(CORE_LOW);
      core_clk = 1'b1;
      #(CORE_PERIOD - CORE_LOW);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // Report a control output that is not 0 or 1
  task automatic check_known(input string name, input logic [7:0] value, input string clock);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20)
        $display("four_state: %s is %b at %0.3f ns (%s)", name, value, $realtime, clock);
    end
  endtask

  // Sample the core outputs in every core cycle and the APB outputs in every pclk cycle
  always @(negedge core_clk)
    if (watching) begin
      core_samples++;
      check_known("s_acc_tready", 8'(s_acc_tready), "core_clk");
      check_known("s_key_tready", 8'(s_key_tready), "core_clk");
      check_known("m_lwe_tvalid", 8'(m_lwe_tvalid), "core_clk");
      check_known("m_lwe_tlast", 8'(m_lwe_tlast), "core_clk");
      if (!scan_out_free)
        check_known("scan_out", scan_out, "core_clk");
    end

  always @(negedge pclk)
    if (watching) begin
      apb_samples++;
      check_known("apb_pready", 8'(apb_pready), "pclk");
      check_known("apb_pslverr", 8'(apb_pslverr), "pclk");
    end

  // Read one register in the two-cycle APB protocol
  task automatic apb_read(input logic [11:0] address);
    @(posedge pclk);
    #0.5;
    apb_psel = 1'b1;
    apb_paddr = address;
    @(posedge pclk);
    #0.5;
    apb_penable = 1'b1;
    @(posedge pclk);
    #0.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("reset_start_ns=%f", reset_start_ns));
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("watch_ns=%f", watch_ns));
    scan_out_free = $test$plusargs("scan_out_free");
    if (scan_out_free)
      $display("four_state: scan_out left out, since it shows the last register of each chain");

    // Assert both resets from an all-X start
    #(reset_start_ns);
    core_rst_n = 1'b0;
    presetn = 1'b0;
    $display("four_state: both resets asserted at %0.3f ns for %0.3f ns", $realtime, reset_ns);
    #(reset_ns);
    core_rst_n = 1'b1;
    presetn = 1'b1;
    $display("four_state: resets released at %0.3f ns, watching the control outputs for %0.0f ns", $realtime,
             watch_ns);

    // Watch the quiet unit, with two register reads on the way
    watching = 1;
    #(watch_ns / 4.0);
    apb_read(12'h004);
    $display("four_state: read STATUS (%h) at %0.3f ns", apb_prdata, $realtime);
    apb_read(12'h018);
    $display("four_state: read INFO (%h) at %0.3f ns", apb_prdata, $realtime);
    #(watch_ns / 2.0);
    $display("four_state: %0d core cycles and %0d pclk cycles checked", core_samples, apb_samples);
    #(watch_ns / 4.0);
    watching = 0;

    $display("four_state: %0d core cycles and %0d pclk cycles checked, %0d unknown values", core_samples,
             apb_samples, failures);
    $display("FOUR STATE %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
