// Scan shift of a level's netlist: random bits in at every chain, the same bits out a chain length later
`timescale 1ns/10ps

module scan_shift_tb;

  // One chain a scan_in bit of the netlist
  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CLOCKS = 2;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Shift mode at 25 MHz on both clocks, apb_clk a quarter period behind
  always #20 clk = ~clk;
  initial begin
    #10;
    forever #20 apb_clk = ~apb_clk;
  end

`ifdef SCAN_LEVEL_SWITCH
  tsn_switch dut (
    .clk(clk), .rst_n(1'b1), .apb_clk(apb_clk), .apb_rst_n(1'b1),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .pcs0_rxd('0), .pcs0_rxc('0), .pcs1_rxd('0), .pcs1_rxc('0),
    .pcs2_rxd('0), .pcs2_rxc('0), .pcs3_rxd('0), .pcs3_rxc('0),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr('0), .apb_pwdata('0)
  );
`else
  tsn_port dut (
    .clk(clk), .rst_n(1'b1), .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .pcs_rxd('0), .pcs_rxc('0), .xbi_qgrant(1'b0), .xbo_data('0), .xbo_ctrl('0),
    .sid_rsp_valid(1'b0), .sid_rsp_action('0), .sid_rsp_dest('0), .sid_rsp_stream('0),
    .sid_rsp_hit(1'b0), .sid_rsp_metered(1'b0), .sid_rsp_max_sdu('0),
    .ptp_time('0), .ptp_cycles('0),
    .cfg_req(1'b0), .cfg_write(1'b0), .cfg_addr('0), .cfg_wdata('0)
  );
`endif

  // Chains from the tracer: index, length, inversion and clock (0 clk, 1 apb_clk)
  int length [CHAINS];
  bit inverted [CHAINS];
  int clock_of [CHAINS];
  bit listed [CHAINS];
  bit pattern [CHAINS][$];
  int shifts [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_bad [CHAINS];
  int extra;
  bit running = 1'b0;

  initial begin
    string path;
    int file, index, chain_length, chain_inverted, chain_clock;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    if (!$value$plusargs("extra=%d", extra)) extra = 16;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    while ($fscanf(file, "%d %d %d %d", index, chain_length, chain_inverted, chain_clock) == 4) begin
      if (index < 0 || index >= CHAINS || chain_length < 1 || chain_clock >= CLOCKS)
        $fatal(1, "bad chain line: %0d %0d %0d %0d", index, chain_length, chain_inverted, chain_clock);
      length[index] = chain_length;
      inverted[index] = chain_inverted[0];
      clock_of[index] = chain_clock;
      listed[index] = 1'b1;
      first_bad[index] = -1;
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++)
      if (!listed[chain]) $fatal(1, "chain %0d is not listed in %s", chain, path);
    running = 1'b1;
  end

  // Between edges: check the bit that left the chain, then present the next one
  function automatic void step(int clock);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int shifted;
      bit next;
      if (clock_of[chain] != clock || shifts[chain] > length[chain] + extra) continue;
      shifted = shifts[chain] - length[chain];
      if (shifted >= 0) begin
        logic seen;
        seen = scan_out[chain];
        compared[chain]++;
        if ($isunknown(seen)) unknown[chain]++;
        if ($isunknown(seen) || seen !== (pattern[chain][shifted] ^ inverted[chain])) begin
          mismatches[chain]++;
          if (first_bad[chain] < 0) first_bad[chain] = shifted;
        end
      end
      next = $urandom_range(1);
      pattern[chain].push_back(next);
      scan_in[chain] = next;
      shifts[chain]++;
    end
  endfunction

  always @(negedge clk) if (running) step(0);
  always @(negedge apb_clk) if (running) step(1);

  initial begin
    int longest;
    int failed;
    wait (running);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) longest = length[chain] > longest ? length[chain] : longest;
    repeat (longest + extra + 3) @(posedge clk);
    repeat (2) @(posedge apb_clk);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      pass = mismatches[chain] == 0 && compared[chain] == extra + 1;
      failed += !pass;
      $display("SCAN chain %0d length %0d compared %0d mismatches %0d unknown %0d first_bad %0d %s",
               chain, length[chain], compared[chain], mismatches[chain], unknown[chain], first_bad[chain],
               pass ? "pass" : "FAIL");
    end
    if (failed) $error("SCAN %0d of %0d chains failed", failed, CHAINS);
    else $display("SCAN all %0d chains passed", CHAINS);
    $finish;
  end

endmodule
