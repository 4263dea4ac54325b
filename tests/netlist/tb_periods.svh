// Clock periods of the netlist testbenches

  // The agent and link periods in ps come from +period_ns and
  // +link_period_ns, and are those of the 1.05 GHz grade otherwise. Each
  // process that needs them at time 0 reads them, so the order in which the
  // processes start does not matter.
  longint agent_period_ps = 952;
  longint link_period_ps = 714;

  function automatic void read_periods();
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      agent_period_ps = longint'(period_ns * 1000.0);
    end
    if ($value$plusargs("link_period_ns=%f", period_ns)) begin
      link_period_ps = longint'(period_ns * 1000.0);
    end
    if (agent_period_ps < 2 || link_period_ps < 2) begin
      $fatal(1, "periods of %0d ps and %0d ps: each PLL clock needs at least 2 ps", agent_period_ps, link_period_ps);
    end
  endfunction

  // Each PLL clock is low for the first half of its period and high for the
  // second, in whole ps, so an odd period is high 1 ps longer than low
  function automatic real high_ns(longint period_ps);
    return (period_ps - period_ps / 2) / 1000.0;
  endfunction
