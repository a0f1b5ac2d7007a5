// Idle power replay of a recorded run

`timescale 1ps/1ps
`include "ports.vh"

module idle_power_replay;

  reg         core_clk;
  reg         core_rst_n;
  reg         pclk;
  reg         presetn;
  reg         s_acc_tvalid;
  wire        s_acc_tready;
  reg [127:0] s_acc_tdata;
  reg         s_acc_tlast;
  reg         s_key_tvalid;
  wire        s_key_tready;
  reg [255:0] s_key_tdata;
  reg         s_key_tlast;
  wire        m_lwe_tvalid;
  reg         m_lwe_tready;
  wire [255:0] m_lwe_tdata;
  wire [2:0]  m_lwe_tid;
  wire [6:0]  m_lwe_tuser;
  wire        m_lwe_tlast;
  reg         apb_psel;
  reg         apb_penable;
  reg         apb_pwrite;
  reg [11:0]  apb_paddr;
  reg [31:0]  apb_pwdata;
  reg [3:0]   apb_pstrb;
  reg [2:0]   apb_pprot;
  wire        apb_pready;
  wire [31:0] apb_prdata;
  wire        apb_pslverr;
  reg         scan_en;
  reg [7:0]   scan_in;
  wire [7:0]  scan_out;

  yumberry_ks dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_acc_tvalid(s_acc_tvalid),
    .s_acc_tready(s_acc_tready),
    .s_acc_tdata(s_acc_tdata),
    .s_acc_tlast(s_acc_tlast),
    .s_key_tvalid(s_key_tvalid),
    .s_key_tready(s_key_tready),
    .s_key_tdata(s_key_tdata),
    .s_key_tlast(s_key_tlast),
    .m_lwe_tvalid(m_lwe_tvalid),
    .m_lwe_tready(m_lwe_tready),
    .m_lwe_tdata(m_lwe_tdata),
    .m_lwe_tid(m_lwe_tid),
    .m_lwe_tuser(m_lwe_tuser),
    .m_lwe_tlast(m_lwe_tlast),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  wire [`KS_OUTPUT_BITS-1:0] outputs = `KS_OUTPUTS;

  reg [`KS_INPUT_BITS-1:0] value;
  reg [8*1024-1:0] stimulus_file;
  reg [8*1024-1:0] output_file;
  reg [8*1024-1:0] vcd_file;
  reg [63:0] stamp;
  reg [63:0] window_start;
  reg [63:0] window_end;
  integer stimulus;
  integer log;
  integer count;
  integer changes;

  // Log every output change for comparison with the recording
  always @(outputs)
    if (log != 0)
      $fwrite(log, "o %0d %h\n", $time, outputs);

  // Apply the recorded inputs at their times
  initial begin
    log = 0;
    changes = 0;
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("outputs=%s", output_file) ||
        !$value$plusargs("window_start=%d", window_start) || !$value$plusargs("window_end=%d", window_end)) begin
      $display("replay: missing stimulus, outputs or window on the command line");
      $finish;
    end
    stimulus = $fopen(stimulus_file, "r");
    log = $fopen(output_file, "w");
    if (stimulus == 0 || log == 0) begin
      $display("replay: cannot open %0s or %0s", stimulus_file, output_file);
      $finish;
    end
    count = 2;
    while (count == 2) begin
      count = $fscanf(stimulus, "i %d %h\n", stamp, value);
      if (count == 2) begin
        if (stamp > $time)
          #(stamp - $time);
        `KS_INPUTS = value;
        changes = changes + 1;
      end
    end
    $display("replay: %0d input changes applied, last at %0d ps", changes, $time);
  end

  // Record the window
  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file))
      vcd_file = "activity.vcd";
    #1;
    #(window_start - 1);
    $display("replay: recording activity from %0d ps", $time);
    $dumpfile(vcd_file);
    $dumpvars(0, dut);
    #(window_end - window_start);
    $dumpflush;
    $fclose(log);
    log = 0;
    $display("replay: window ends at %0d ps", $time);
    $finish;
  end

endmodule
