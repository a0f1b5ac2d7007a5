// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS = 8;
  localparam integer PERIOD = 10;
  localparam integer MAX_CYCLES = 65536;

  reg clock = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  // Expected lengths and inversions
  integer length [0:CHAINS-1];
  integer inversion [0:CHAINS-1];
  integer margin;
  integer longest;
  integer flush_cycles;
  integer total_cycles;

  // Stimulus and results
  reg [CHAINS-1:0] history [0:MAX_CYCLES-1];
  reg [CHAINS-1:0] observed [0:MAX_CYCLES-1];
  reg [31:0] lfsr [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer first_mismatch [0:CHAINS-1];
  integer measured_length [0:CHAINS-1];
  reg [CHAINS-1:0] resting;
  integer chain;
  integer cycle;
  integer source;
  integer failures;
  integer missing;
  integer value;
  string measured;
  string first;
  reg expected;

  // Shift mode with both clock ports on the tester clock
  yumberry_ks dut (
    .core_clk(clock),
    .pclk(clock),
    .core_rst_n(1'b1),
    .presetn(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_acc_tvalid(1'b0),
    .s_acc_tready(),
    .s_acc_tdata(128'd0),
    .s_acc_tlast(1'b0),
    .s_key_tvalid(1'b0),
    .s_key_tready(),
    .s_key_tdata(256'd0),
    .s_key_tlast(1'b0),
    .m_lwe_tvalid(),
    .m_lwe_tready(1'b0),
    .m_lwe_tdata(),
    .m_lwe_tid(),
    .m_lwe_tuser(),
    .m_lwe_tlast(),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_pstrb(4'd0),
    .apb_pprot(3'd0),
    .apb_pready(),
    .apb_prdata(),
    .apb_pslverr()
  );

  // Input bit of one chain for one cycle
  function stimulus;
    input integer chain;
    input integer cycle;
    begin
      if (cycle == flush_cycles)
        stimulus = 1'b1;
      else if (cycle < 2 * flush_cycles || cycle >= 3 * flush_cycles)
        stimulus = 1'b0;
      else if (cycle < 2 * flush_cycles + flush_cycles / 2)
        stimulus = cycle[0] ^ chain[0];
      else
        stimulus = lfsr[chain][0];
    end
  endfunction

  initial begin
    // Read the chain listing
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = 0;
      inversion[chain] = 0;
    end
    missing = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value))
        length[chain] = value;
      else
        missing = missing + 1;
      if ($value$plusargs($sformatf("inversion%0d=%%d", chain), value))
        inversion[chain] = value;
    end
    if (missing != 0) begin
      $display("scan: %0d chain lengths are missing from the command line", missing);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    margin = 32;
    void'($value$plusargs("margin=%d", margin));

    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] > longest)
        longest = length[chain];
      lfsr[chain] = 32'hACE1_0001 + 32'h1357_9BDF * chain;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      measured_length[chain] = -1;
    end
    flush_cycles = longest + margin;
    total_cycles = 4 * flush_cycles;
    if (total_cycles > MAX_CYCLES) begin
      $display("scan: chains of %0d registers are longer than the bench allows", longest);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    $display("scan: %0d cycles at %0d ns: flush, walking one, alternating and random bits, flush",
             total_cycles, PERIOD);

    // Shift, with the input set while the clock is low and the output read before it falls
    for (cycle = 0; cycle < total_cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = stimulus(chain, cycle);
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      end
      history[cycle] = scan_in;
      #(PERIOD / 2) clock = 1'b1;
      #(PERIOD / 2 - 1) observed[cycle] = scan_out;
      #1 clock = 1'b0;
      if (cycle % 1000 == 999)
        $display("scan: %0d of %0d cycles", cycle + 1, total_cycles);
    end

    // Compare every output bit after the first flush
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      resting[chain] = observed[flush_cycles - 1][chain];
      for (cycle = flush_cycles; cycle < total_cycles; cycle = cycle + 1) begin
        if (measured_length[chain] < 0 && observed[cycle][chain] !== resting[chain] && cycle < 2 * flush_cycles)
          measured_length[chain] = cycle - flush_cycles + 1;
        source = cycle - length[chain] + 1;
        expected = history[source][chain] ^ inversion[chain][0];
        if (observed[cycle][chain] !== expected) begin
          if (first_mismatch[chain] < 0)
            first_mismatch[chain] = cycle;
          mismatches[chain] = mismatches[chain] + 1;
        end
      end
      if (resting[chain] !== (1'b0 ^ inversion[chain][0]) || measured_length[chain] != length[chain] ||
          mismatches[chain] != 0)
        failures = failures + 1;
      if (measured_length[chain] < 0)
        measured = "no";
      else
        measured = $sformatf("%0d", measured_length[chain]);
      if (first_mismatch[chain] < 0)
        first = "";
      else
        first = $sformatf(", first at cycle %0d", first_mismatch[chain]);
      $display("scan: chain %0d, %0d registers listed, %0s measured, output after zeros %b (expected %0d), %0d of %0d bits wrong%0s",
               chain, length[chain], measured, resting[chain], inversion[chain][0], mismatches[chain],
               total_cycles - flush_cycles, first);
    end

    if (failures == 0)
      $display("scan: every chain shifts its pattern through");
    else
      $display("scan: %0d of %0d chains fail", failures, CHAINS);
    $display("SCAN SHIFT %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
