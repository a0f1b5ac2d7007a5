// Yumberry-KS testbench

module yumberry_ks_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ks_tests_pkg::*;

  ks_ports ports ();

  yumberry_ks dut (
    .core_clk(ports.core_clk),
    .core_rst_n(ports.core_rst_n),
    .pclk(ports.pclk),
    .presetn(ports.presetn),
    .s_acc_tvalid(ports.s_acc_tvalid),
    .s_acc_tready(ports.s_acc_tready),
    .s_acc_tdata(ports.s_acc_tdata),
    .s_acc_tlast(ports.s_acc_tlast),
    .s_key_tvalid(ports.s_key_tvalid),
    .s_key_tready(ports.s_key_tready),
    .s_key_tdata(ports.s_key_tdata),
    .s_key_tlast(ports.s_key_tlast),
    .m_lwe_tvalid(ports.m_lwe_tvalid),
    .m_lwe_tready(ports.m_lwe_tready),
    .m_lwe_tdata(ports.m_lwe_tdata),
    .m_lwe_tid(ports.m_lwe_tid),
    .m_lwe_tuser(ports.m_lwe_tuser),
    .m_lwe_tlast(ports.m_lwe_tlast),
    .apb_psel(ports.apb_psel),
    .apb_penable(ports.apb_penable),
    .apb_pwrite(ports.apb_pwrite),
    .apb_paddr(ports.apb_paddr),
    .apb_pwdata(ports.apb_pwdata),
    .apb_pstrb(ports.apb_pstrb),
    .apb_pprot(ports.apb_pprot),
    .apb_pready(ports.apb_pready),
    .apb_prdata(ports.apb_prdata),
    .apb_pslverr(ports.apb_pslverr),
    .scan_en(ports.scan_en),
    .scan_in(ports.scan_in),
    .scan_out(ports.scan_out)
  );

  ks_tests bench;

  // Drive every input from the bench, since Verilator does not wake logic on writes through a virtual interface
  task automatic copy_inputs();
    forever begin
      @(bench.inputs_changed);
      ports.core_rst_n = bench.drive.core_rst_n;
      ports.presetn = bench.drive.presetn;
      ports.s_acc_tvalid = bench.drive.s_acc_tvalid;
      ports.s_acc_tdata = bench.drive.s_acc_tdata;
      ports.s_acc_tlast = bench.drive.s_acc_tlast;
      ports.s_key_tvalid = bench.drive.s_key_tvalid;
      ports.s_key_tdata = bench.drive.s_key_tdata;
      ports.s_key_tlast = bench.drive.s_key_tlast;
      ports.m_lwe_tready = bench.drive.m_lwe_tready;
      ports.apb_psel = bench.drive.apb_psel;
      ports.apb_penable = bench.drive.apb_penable;
      ports.apb_pwrite = bench.drive.apb_pwrite;
      ports.apb_paddr = bench.drive.apb_paddr;
      ports.apb_pwdata = bench.drive.apb_pwdata;
      ports.apb_pstrb = bench.drive.apb_pstrb;
      ports.apb_pprot = bench.drive.apb_pprot;
    end
  endtask

  task automatic drive_core_clock();
    forever begin
      #(bench.core_low);
      ports.core_clk = 1'b1;
      #(bench.core_period - bench.core_low);
      ports.core_clk = 1'b0;
    end
  endtask

  task automatic drive_apb_clock();
    #(bench.pclk_phase);
    forever begin
      ports.pclk = 1'b1;
      #(bench.pclk_period / 2.0);
      ports.pclk = 1'b0;
      #(bench.pclk_period / 2.0);
    end
  endtask

  initial begin
    bench = new(ports);
    bench.read_settings();
    fork
      copy_inputs();
      drive_core_clock();
      drive_apb_clock();
    join_none
    bench.run();
  end

endmodule
