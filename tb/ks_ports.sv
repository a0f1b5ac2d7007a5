// Yumberry-KS port bundle

interface ks_ports;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;

  // Accumulator in
  logic s_acc_tvalid = 1'b0;
  logic s_acc_tready;
  logic [127:0] s_acc_tdata = '0;
  logic s_acc_tlast = 1'b0;

  // Key in
  logic s_key_tvalid = 1'b0;
  logic s_key_tready;
  logic [255:0] s_key_tdata = '0;
  logic s_key_tlast = 1'b0;

  // LWE out
  logic m_lwe_tvalid;
  logic m_lwe_tready = 1'b0;
  logic [255:0] m_lwe_tdata;
  logic [2:0] m_lwe_tid;
  logic [6:0] m_lwe_tuser;
  logic m_lwe_tlast;

  // Control
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic apb_pready;
  logic [31:0] apb_prdata;
  logic apb_pslverr;

  // Scan
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

endinterface
