// Scan shift through every chain

`timescale 1ns/1ps

module tb_scan_shift;

  localparam int CHAINS = 32;
  localparam real SCAN_PERIOD = 10.0;
  localparam real RESET_LENGTH = 40.0;

  `include "tb_ports.svh"
  `include "tb_periods.svh"

  int lengths [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int segment;
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int unknowns [CHAINS];

  // Run the PLL clocks, which the OCCs must keep off the chains
  initial begin
    read_periods();
    forever begin
      #((agent_period_ps / 2) * 1ps) agent_clk = 1'b1;
      #((agent_period_ps - agent_period_ps / 2) * 1ps) agent_clk = 1'b0;
    end
  end
  initial begin
    read_periods();
    forever begin
      #((link_period_ps / 2) * 1ps) link_clk = 1'b1;
      #((link_period_ps - link_period_ps / 2) * 1ps) link_clk = 1'b0;
    end
  end

  // Read the chain table: chain, length, scan_out inverted
  task automatic read_table();
    string path;
    int file;
    int chain;
    int length;
    int flag;
    int count;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=TABLE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      count = $fscanf(file, "%d %d %d\n", chain, length, flag);
      if (count != 3 || chain != i || length < 1) begin
        $fatal(1, "%s: unparsed row for chain %0d", path, i);
      end
      lengths[i] = length;
      inverted[i] = flag[0];
      longest = (length > longest) ? length : longest;
    end
    $fclose(file);
  endtask

  // Pattern of one chain: alternating, then a walking one, then a walking
  // zero. Each chain's phase and position differ, so that crossed chains fail.
  function automatic bit pattern(int chain, int shift);
    if (shift < segment) begin
      return bit'((shift + chain) % 2);
    end else if (shift < 2 * segment) begin
      return shift == segment + chain;
    end else if (shift < 3 * segment) begin
      return shift != 2 * segment + chain;
    end
    return 1'b0;
  endfunction

  initial begin
    int shifts;
    int failed;
    logic expected;

    read_table();
    read_periods();
    segment = longest + CHAINS;
    shifts = 3 * segment + longest;
    $display("scan shift: %0d chains, longest %0d flops, %0d shifts, agent_clk %0.3f ns, link_clk %0.3f ns",
             CHAINS, longest, shifts, agent_period_ps / 1000.0, link_period_ps / 1000.0);

    $timeformat(-9, 3, " ns", 12);

    // Enter test mode under reset, then release the resets
    test_mode = 1'b1;
    #(RESET_LENGTH);
    agent_rst_n = 1'b1;
    link_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #50;
    scan_en = 1'b1;
    #20;

    // Shift: scan_in changes with scan_clk low, scan_out is taken after each fall
    for (int shift = 0; shift < shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, shift);
      end
      #(SCAN_PERIOD / 4);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift < lengths[chain] - 1) begin
          continue;
        end
        expected = pattern(chain, shift - lengths[chain] + 1) ^ inverted[chain];
        checked[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknowns[chain]++;
        end
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = shift;
          end
          mismatches[chain]++;
        end
      end
      if (shift % 500 == 499) begin
        $display("scan shift: %0d of %0d shifts done", shift + 1, shifts);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %2d: %4d flops, scan_out %s, %4d bits checked, all match",
                 chain, lengths[chain], inverted[chain] ? "inverted" : "true", checked[chain]);
      end else begin
        failed++;
        $display("chain %2d: %4d flops, scan_out %s, %4d bits checked, %0d differ (%0d unknown), first after shift %0d",
                 chain, lengths[chain], inverted[chain] ? "inverted" : "true", checked[chain],
                 mismatches[chain], unknowns[chain], first_mismatch[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
