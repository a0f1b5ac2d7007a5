// Port lists of the recorded runs

// Inputs and outputs of yumberry_ks, as one vector each
`define KS_INPUTS {core_clk, core_rst_n, pclk, presetn, \
  s_acc_tvalid, s_acc_tdata, s_acc_tlast, s_key_tvalid, s_key_tdata, s_key_tlast, m_lwe_tready, \
  apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_pstrb, apb_pprot, scan_en, scan_in}
`define KS_INPUT_BITS 456
`define KS_OUTPUTS {s_acc_tready, s_key_tready, m_lwe_tvalid, m_lwe_tdata, m_lwe_tid, m_lwe_tuser, m_lwe_tlast, \
  apb_pready, apb_prdata, apb_pslverr, scan_out}
`define KS_OUTPUT_BITS 312
