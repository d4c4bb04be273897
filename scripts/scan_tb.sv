`timescale 1ns/1ps

module pda_scan_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 256;
  localparam real PERIOD = 40.0;

  logic clk = 0;
  logic pclk = 0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // shift mode, with both resets held inactive
  pda dut (
    .clk(clk),
    .rst_n(1'b1),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(1'b0),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b0),
    .pclk(pclk),
    .presetn(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length[CHAINS];
  bit inverted[CHAINS];
  bit pattern[CHAINS][$];
  logic seen[CHAINS][$];
  int cycles = 0;
  int failures = 0;

  initial begin

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), inverted[chain])) begin
        $display("SCAN CHECK FAILED: no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] + EXTRA > cycles)
        cycles = length[chain] + EXTRA;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < cycles; cycle++)
        pattern[chain].push_back($urandom_range(1));

    // both clocks run together at the shift period; data changes and is sampled half a period
    // before each rising edge
    #(PERIOD / 2.0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 2.0);
      clk = 1;
      pclk = 1;
      #(PERIOD / 2.0);
      clk = 0;
      pclk = 0;
    end

    // the bit driven before edge k is due at scan_out before edge k + length
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int wrong = 0;
      automatic int unknown = 0;
      automatic int found = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if ($isunknown(seen[chain][cycle]))
          unknown++;
        else if (seen[chain][cycle] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain]))
          wrong++;
      end
      if (wrong == 0 && unknown == 0) begin
        $display("chain %0d: %0d bits out after %0d shifts, as traced", chain, cycles - length[chain], length[chain]);
        continue;
      end
      failures++;
      for (int delay = 1; delay < cycles - EXTRA / 2 && found < 0; delay++) begin
        automatic bit same = 1;
        for (int cycle = delay; cycle < cycles && same; cycle++)
          same = seen[chain][cycle] === (pattern[chain][cycle - delay] ^ inverted[chain]);
        if (same)
          found = delay;
      end
      if (found >= 0)
        $display("chain %0d: the pattern comes out after %0d shifts, not after its %0d flops", chain, found, length[chain]);
      else
        $display("chain %0d: %0d bits wrong and %0d unknown after %0d shifts, and no other delay fits", chain, wrong,
                 unknown, length[chain]);
    end
    if (failures == 0)
      $display("SCAN CHECK PASSED: %0d chains, %0d shifts", CHAINS, cycles);
    else
      $display("SCAN CHECK FAILED: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
