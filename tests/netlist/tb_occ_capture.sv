// OCC load, capture and unload

`timescale 1ns/1ps

module tb_occ_capture;

  localparam real SCAN_PERIOD = 10.0;
  localparam real RESET_LENGTH = 40.0;

  // Watched clocks: the two OCC outputs and the register-port switch,
  // then one leaf flop's clock pin in each of their trees
  localparam int WATCHED = 6;
  localparam string NAMES [WATCHED] = '{"OCC A output", "OCC B output", "cfg switch output",
                                        "agent leaf", "link leaf", "cfg leaf"};
  localparam int MAX_WINDOWS = 64;

  `include "tb_ports.svh"
  `include "tb_periods.svh"

  // Each capture moves the scan_en fall by this step against the PLL
  // clocks, an eighth of the agent period and a sixth of the link period
  // (in whole ps)
  longint fall_step_ps;

  wire [2:0] occ_out;
  wire [2:0] leaf_clk;
  wire [WATCHED-1:0] watched;

  `include "occ_probes.svh"

  assign watched = {leaf_clk, occ_out};

  // Windows: 0 is functional mode with its reset, 1 the second reset in
  // functional mode, 2 test mode under that reset, then shift and capture
  // alternate, starting and ending with a shift, and the last is the quiet
  // time after the unload. Window 1 takes the pulse that may be in flight
  // when test_mode rises, so its count is not checked.
  localparam int FUNCTIONAL = 0;
  localparam int RESET = 1;
  localparam int ENTRY = 2;
  localparam int LOAD = 3;
  int window = FUNCTIONAL;
  int pin_window = FUNCTIONAL;
  bit capturing = 1'b0;
  int source_rises [3];
  int shifts;
  int captures;
  realtime reset_start;
  realtime scan_en_fall [MAX_WINDOWS];
  realtime rise_time [WATCHED];
  realtime capture_rises [WATCHED][MAX_WINDOWS][$];
  int pulses [WATCHED][MAX_WINDOWS];
  int runts [WATCHED];
  int wide [WATCHED];
  int unknowns [WATCHED];
  int errors;
  real tolerance = 0.001;
  real tolerance_share = 0.0;
  bit timed;
  real narrowest [WATCHED];
  real widest [WATCHED];

  // Unload comparison: one run records scan_out before every unload shift
  // with scan_in held, and a second run toggles scan_in in each capture
  // window and must unload the same
  int record_file;
  int reference_file;
  bit toggling;
  int unload_samples;
  int unload_mismatches;
  int unload_unknown_bits;
  int scan_in_words;
  logic [31:0] ports_high = '0;
  logic [31:0] ports_low = '0;

  // Run the PLL clocks and cfg_clk throughout. They start 5 ns after the
  // resets, so that the logic settles from its unknown start first and a
  // timed run reports no timing checks of that settling.
  localparam real CLOCK_START = 5.0;
  initial begin
    read_periods();
    #(CLOCK_START);
    forever begin
      #((agent_period_ps / 2) * 1ps) agent_clk = 1'b1;
      #((agent_period_ps - agent_period_ps / 2) * 1ps) agent_clk = 1'b0;
    end
  end
  initial begin
    read_periods();
    #(CLOCK_START);
    forever begin
      #((link_period_ps / 2) * 1ps) link_clk = 1'b1;
      #((link_period_ps - link_period_ps / 2) * 1ps) link_clk = 1'b0;
    end
  end
  initial begin
    #(CLOCK_START);
    forever #(SCAN_PERIOD / 2) cfg_clk = !cfg_clk;
  end

  // Count pulses at the watched pins 1 ns behind the window changes, which
  // covers the insertion delay of a timed run
  always @(window) begin
    pin_window <= #1 window;
  end

  // Count the source clocks' rising edges in functional mode
  always @(posedge agent_clk) if (pin_window == FUNCTIONAL) source_rises[0]++;
  always @(posedge link_clk) if (pin_window == FUNCTIONAL) source_rises[1]++;
  always @(posedge cfg_clk) if (pin_window == FUNCTIONAL) source_rises[2]++;

  // Return the high time of the clock that a watched net should pass now:
  // the PLL clocks and cfg_clk in functional mode, the PLL clocks at the
  // OCCs in capture, and scan_clk otherwise
  function automatic real expected_high(int index);
    if ((capturing || pin_window <= ENTRY) && index % 3 == 0) begin
      return high_ns(agent_period_ps);
    end else if ((capturing || pin_window <= ENTRY) && index % 3 == 1) begin
      return high_ns(link_period_ps);
    end
    return SCAN_PERIOD / 2;
  endfunction

  // Place the rise of test_mode on a falling edge of both PLL clocks, which
  // come together every three agent periods, half a period from their
  // rising edges. Take the first such edge from from_ps on that is also at
  // least half a link period from every rising edge of cfg_clk.
  function automatic longint test_mode_rise_ps(longint from_ps);
    longint start_ps;
    longint pattern_ps;
    longint rise_ps;
    longint cfg_phase_ps;
    start_ps = longint'(CLOCK_START * 1000.0);
    pattern_ps = 3 * agent_period_ps;
    rise_ps = start_ps + (from_ps - start_ps + pattern_ps - 1) / pattern_ps * pattern_ps;
    forever begin
      cfg_phase_ps = (rise_ps - start_ps) % 10000;
      if (cfg_phase_ps >= 5000 + link_period_ps / 2 || cfg_phase_ps <= 5000 - link_period_ps / 2) begin
        return rise_ps;
      end
      rise_ps += pattern_ps;
    end
  endfunction

  // Return how far a pulse may differ from its source's high time: the
  // tolerance, or the share of the high time where that is larger
  function automatic real allowance(real high);
    return (high * tolerance_share > tolerance) ? high * tolerance_share : tolerance;
  endfunction

  // Measure every pulse on every watched net, and print the first five
  // faults of each
  for (genvar index = 0; index < WATCHED; index++) begin : g_watch
    always @(watched[index]) begin
      if ($isunknown(watched[index])) begin
        if ($realtime > CLOCK_START + 2.0) begin
          unknowns[index]++;
          if (unknowns[index] <= 5) $display("%t %s unknown", $realtime, NAMES[index]);
        end
      end else if (watched[index]) begin
        rise_time[index] = $realtime;
        pulses[index][pin_window]++;
        if (capturing) begin
          capture_rises[index][pin_window].push_back($realtime);
        end
      end else if (rise_time[index] >= 0.0) begin
        real width;
        real high;
        width = $realtime - rise_time[index];
        high = expected_high(index);
        if (width - high < narrowest[index]) narrowest[index] = width - high;
        if (width - high > widest[index]) widest[index] = width - high;
        if (width < high - allowance(high)) begin
          runts[index]++;
          if (runts[index] + wide[index] <= 5) $display("%t %s runt pulse of %0.3f ns in window %0d, source high time %0.3f ns",
                   $realtime, NAMES[index], width, pin_window, high);
        end else if (width > high + allowance(high)) begin
          wide[index]++;
          if (runts[index] + wide[index] <= 5) $display("%t %s pulse of %0.3f ns in window %0d, source high time %0.3f ns",
                   $realtime, NAMES[index], width, pin_window, high);
        end
      end
    end
  end

  // Record scan_out before an unload shift, or compare it with the
  // record of the run with scan_in held
  task automatic check_unload(int shift);
    logic [31:0] expected;
    int capture;
    capture = (window - LOAD) / 2 - 1;
    unload_samples++;
    unload_unknown_bits += $countbits(scan_out, 1'bx, 1'bz);
    if (record_file != 0) $fdisplay(record_file, "%b", scan_out);
    if (reference_file != 0) begin
      if ($fscanf(reference_file, "%b\n", expected) != 1) begin
        unload_mismatches++;
        if (unload_mismatches <= 5) $display("ERROR unload of capture %0d, shift %0d: no sample left in the held run's record",
                                             capture, shift);
      end else if (scan_out !== expected) begin
        string chains;
        chains = "";
        for (int chain = 0; chain < 32; chain++) begin
          if (scan_out[chain] !== expected[chain]) chains = {chains, $sformatf(" %0d", chain)};
        end
        unload_mismatches++;
        if (unload_mismatches <= 5) $display("ERROR unload of capture %0d, shift %0d: scan_out %b, held run %b, chains%s differ",
                                             capture, shift, scan_out, expected, chains);
      end
    end
  endtask

  // Give scan_clk pulses with scan_in held at zero, and check scan_out
  // before each pulse of an unload
  task automatic scan_pulses(int count, bit unload = 1'b0);
    for (int i = 0; i < count; i++) begin
      #(SCAN_PERIOD / 4);
      if (unload) check_unload(i);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 4);
    end
  endtask

  task automatic expect_count(int index, int window_index, int expected, string what);
    if (pulses[index][window_index] != expected) begin
      errors++;
      $display("ERROR %s: %0d pulses in %s, expected %0d",
               NAMES[index], pulses[index][window_index], what, expected);
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    for (int index = 0; index < WATCHED; index++) begin
      rise_time[index] = -1.0;
      narrowest[index] = 1.0e9;
      widest[index] = -1.0e9;
    end
    timed = $test$plusargs("timed");
    if ($value$plusargs("tolerance_ps=%f", tolerance)) begin
      tolerance = tolerance / 1000.0;
    end
    if ($value$plusargs("tolerance_percent=%f", tolerance_share)) begin
      tolerance_share = tolerance_share / 100.0;
    end
    if (!$value$plusargs("shifts=%d", shifts) || !$value$plusargs("captures=%d", captures)) begin
      $fatal(1, "no +shifts=N or +captures=N given");
    end
    if (captures < 1 || 2 * captures + LOAD + 2 > MAX_WINDOWS) begin
      $fatal(1, "+captures=%0d out of range", captures);
    end
    read_periods();
    if (3 * agent_period_ps != 4 * link_period_ps) begin
      $fatal(1, "agent_clk %0d ps and link_clk %0d ps are not 4:3, which the capture steps and the rise of test_mode need",
             agent_period_ps, link_period_ps);
    end
    fall_step_ps = agent_period_ps / 8;
    $display("occ capture: %0d captures, %0d shifts each between, agent_clk %0.3f ns, link_clk %0.3f ns",
             captures, shifts, agent_period_ps / 1000.0, link_period_ps / 1000.0);

    // Open the unload record and the held run's record to compare with
    begin
      string path;
      if ($value$plusargs("unload_record=%s", path)) begin
        record_file = $fopen(path, "w");
        if (record_file == 0) $fatal(1, "cannot write %s", path);
        $display("occ capture: unload recorded in %s", path);
      end
      if ($value$plusargs("unload_reference=%s", path)) begin
        reference_file = $fopen(path, "r");
        if (reference_file == 0) $fatal(1, "cannot read %s", path);
        toggling = 1'b1;
        $display("occ capture: scan_in toggled in capture, unload compared with %s", path);
      end
    end

    // Functional mode from an unknown state: the OCCs and the switch pass
    // their clocks during and after reset
    #(RESET_LENGTH);
    agent_rst_n = 1'b1;
    link_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #100;

    // Enter test mode under reset, with every clock running. test_mode
    // rises half a period from every rising edge of agent_clk and link_clk
    // and at least half a link period from those of cfg_clk. At an edge it
    // could clip that pulse, which the domains in reset would not mind, but
    // this run would count it as a runt.
    window = RESET;
    reset_start = $realtime;
    agent_rst_n = 1'b0;
    link_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #((test_mode_rise_ps(longint'(reset_start * 1000.0) + 5000) - longint'($realtime * 1000.0)) * 1ps);
    window = ENTRY;
    test_mode = 1'b1;
    #(reset_start + RESET_LENGTH - $realtime);
    agent_rst_n = 1'b1;
    link_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #50;

    // Load
    scan_en = 1'b1;
    #20;
    window = LOAD;
    $display("occ capture: load from %t", $realtime);
    scan_pulses(shifts);

    for (int capture = 0; capture < captures; capture++) begin
      // Stop scan_clk and drop scan_en. The OCCs give their pulses, then
      // the register-port domain takes one scan_clk pulse.
      #(20 + capture * fall_step_ps / 1000.0);
      window++;
      capturing = 1'b1;
      scan_en = 1'b0;
      scan_en_fall[window] = $realtime;
      $display("occ capture: capture %0d, scan_en falls at %t", capture, $realtime);
      // Toggle every scan_in port meanwhile in a toggled run, with a new
      // random word each half scan period. scan_en low deselects every
      // scan input, which is why capture takes no hold check from scan_in.
      fork
        begin
          #40;
          scan_pulses(1);
          #30;
        end
        if (toggling) begin
          repeat (16) begin
            scan_in = $urandom;
            ports_high |= scan_in;
            ports_low |= ~scan_in;
            scan_in_words++;
            #(SCAN_PERIOD / 2);
          end
        end
      join
      scan_in = '0;

      // Unload while the next pattern loads
      scan_en = 1'b1;
      #20;
      capturing = 1'b0;
      window++;
      scan_pulses(shifts, 1'b1);
    end
    #20;
    window++;
    #100;

    // Functional pulses, then shift counts
    for (int index = 0; index < WATCHED; index++) begin
      int shift_pulses;
      int capture_pulses;
      shift_pulses = 0;
      capture_pulses = 0;
      for (int count_window = LOAD; count_window < window; count_window++) begin
        if ((count_window - LOAD) % 2 == 0) shift_pulses += pulses[index][count_window];
        else capture_pulses += pulses[index][count_window];
      end
      $display("%-18s widths from %0.1f to %0.1f ps about the source high time, tolerance %0.1f ps or %0.1f%%",
               NAMES[index], narrowest[index] * 1000.0, widest[index] * 1000.0, tolerance * 1000.0,
               tolerance_share * 100.0);
      $display("%-18s pulses: functional %0d of %0d, entry %0d, shift %0d of %0d applied, capture %0d in %0d captures, after %0d; runts %0d, wide %0d, unknown %0d",
               NAMES[index], pulses[index][FUNCTIONAL], source_rises[index % 3], pulses[index][ENTRY],
               shift_pulses, shifts * (captures + 1), capture_pulses, captures,
               pulses[index][window], runts[index], wide[index], unknowns[index]);
      // A timed run delays the pins, so the pulse in flight at the end of
      // the functional window may fall on either side of it
      if (index < 3 && !(timed && pulses[index][FUNCTIONAL] - source_rises[index] inside {-1, 1})) begin
        expect_count(index, FUNCTIONAL, source_rises[index], "functional mode");
      end
      expect_count(index, ENTRY, 0, "the entry into test mode");
      expect_count(index, window, 0, "the quiet time after the unload");
      for (int shift_window = LOAD; shift_window < window; shift_window += 2) begin
        expect_count(index, shift_window, shifts, $sformatf("shift window %0d", shift_window));
      end
      errors += runts[index] + wide[index] + unknowns[index];
    end
    for (int capture_window = LOAD + 1; capture_window < window; capture_window += 2) begin
      for (int index = 0; index < 2; index++) begin
        real period;
        period = (index == 0 ? agent_period_ps : link_period_ps) / 1000.0;
        expect_count(index, capture_window, 2, $sformatf("capture window %0d", capture_window));
        if (capture_rises[index][capture_window].size() == 2) begin
          real interval;
          real delay;
          interval = capture_rises[index][capture_window][1] - capture_rises[index][capture_window][0];
          delay = capture_rises[index][capture_window][0] - scan_en_fall[capture_window];
          $display("%s capture %0d: first pulse %0.3f ns after the scan_en fall, pulses %0.3f ns apart (period %0.3f ns)",
                   NAMES[index], (capture_window - LOAD - 1) / 2, delay, interval, period);
          if (interval < period - tolerance || interval > period + tolerance) begin
            errors++;
            $display("ERROR %s: capture pulses %0.3f ns apart, not one period", NAMES[index], interval);
          end
          if (delay < 10.0) begin
            errors++;
            $display("ERROR %s: capture %0.3f ns after the scan_en fall, under 10 ns", NAMES[index], delay);
          end
        end
      end
      expect_count(2, capture_window, 1, $sformatf("capture window %0d", capture_window));

      // A leaf behind a functional clock gate may take fewer capture pulses
      for (int index = 3; index < WATCHED; index++) begin
        if (pulses[index][capture_window] > pulses[index - 3][capture_window]) begin
          errors++;
          $display("ERROR %s: more pulses than its root in capture window %0d", NAMES[index], capture_window);
        end
      end
    end

    // Unload against the held run
    if (record_file != 0) begin
      $fclose(record_file);
      $display("unload: %0d samples of scan_out recorded, %0d bits unknown", unload_samples, unload_unknown_bits);
    end
    if (toggling) begin
      logic [31:0] extra;
      $display("unload: %0d samples of scan_out compared with the held run, %0d differ, %0d bits unknown; %0d scan_in words in capture",
               unload_samples, unload_mismatches, unload_unknown_bits, scan_in_words);
      if ($fscanf(reference_file, "%b\n", extra) == 1) begin
        errors++;
        $display("ERROR held run's record has more than %0d samples", unload_samples);
      end
      $fclose(reference_file);
      if ((ports_high & ports_low) !== '1) begin
        errors++;
        $display("ERROR scan_in ports %b never toggled", ~(ports_high & ports_low));
      end
      errors += unload_mismatches;
    end

    if (errors == 0) begin
      $display("OCC CAPTURE PASS: %0d captures", captures);
    end else begin
      $error("OCC CAPTURE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
