// Unit bench of clk_rst: axil_clk phase and gating, reset assertion, release and scan bypass

`timescale 1ns / 1ps

module clk_rst_tb;

  localparam int CORE = 0;
  localparam int AXIL = 1;
  localparam int TAP = 2;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic axil_clk_en = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic test_mode = 1'b0;
  logic axil_clk;
  logic core_rst_n;
  logic core_port_rst_n;
  logic axil_sync_rst_n;
  logic axil_port_rst_n;
  logic tap_rst_n;

  int errors = 0;
  logic random_enable = 1'b0;
  logic enable_previous = 1'b0;

  clk_rst dut (
    .clk(clk),
    .axil_clk_en(axil_clk_en),
    .rst_n(rst_n),
    .axil_rst_n(axil_rst_n),
    .tck(tck),
    .trst_n(trst_n),
    .test_mode(test_mode),
    .axil_clk(axil_clk),
    .core_rst_n(core_rst_n),
    .core_port_rst_n(core_port_rst_n),
    .axil_sync_rst_n(axil_sync_rst_n),
    .axil_port_rst_n(axil_port_rst_n),
    .tap_rst_n(tap_rst_n)
  );

  // Clocks, each stamping its rising edges
  realtime clk_edge = -1.0;
  realtime axil_edge = -1.0;
  realtime tck_edge = -1.0;

  always #4.1665 begin
    if (!clk) begin
      clk_edge = $realtime;
    end
    clk = !clk;
  end

  always #50 begin
    if (!tck) begin
      tck_edge = $realtime;
    end
    tck = !tck;
  end

  always @(posedge axil_clk) begin
    axil_edge = $realtime;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("%t check failed: %s", $time, message);
    end
  endtask

  // The SoC's enable register: every second cycle, or random
  always @(posedge clk) begin
    axil_clk_en <= random_enable ? 1'($urandom_range(1)) : !axil_clk_en;
    enable_previous <= axil_clk_en;
  end

  // axil_clk follows clk in a cycle after the enable was high, or in scan, and is low otherwise
  always @(posedge clk) begin
    #1;
    check(axil_clk == (enable_previous || test_mode), "axil_clk high phase");
  end

  always @(negedge clk) begin
    #1;
    check(axil_clk == 1'b0, "axil_clk low phase");
  end

  // Port and test_mode changes, stamped before they are made
  realtime rst_change = -1.0;
  realtime axil_rst_change = -1.0;
  realtime trst_change = -1.0;
  realtime test_mode_change = -1.0;

  task automatic set_port(input int which, input logic value);
    if (which == CORE) begin
      rst_change = $realtime;
      rst_n = value;
    end else if (which == AXIL) begin
      axil_rst_change = $realtime;
      axil_rst_n = value;
    end else begin
      trst_change = $realtime;
      trst_n = value;
    end
  endtask

  task automatic set_test_mode(input logic value);
    test_mode_change = $realtime;
    test_mode = value;
  endtask

  // Output timing. A synchronized reset changes only on a rising edge of its own clock, and a
  // port reset and tap_rst_n also fall with their port. In scan every output changes only with
  // its port and to the port's value. A test_mode change moves no reset whose port is high.
  function automatic bit allowed(input realtime own_edge, input realtime port_change, input logic value,
                                 input logic port, input bit falls_with_port);
    if ($realtime == 0.0 || ($realtime == test_mode_change && !port)) begin
      return 1'b1;
    end
    if (test_mode) begin
      return $realtime == port_change && value == port;
    end
    if ($realtime == own_edge) begin
      return 1'b1;
    end
    if ($realtime == port_change) begin
      return !value && falls_with_port;
    end
    return 1'b0;
  endfunction

  function automatic string timing_fault(input string name, input logic value, input string function_rule);
    if ($realtime == test_mode_change) begin
      return $sformatf("%s changed to %b with test_mode while its port is high", name, value);
    end
    if (test_mode) begin
      return $sformatf("%s changed to %b in scan off its port's change or away from its port", name, value);
    end
    return $sformatf("%s changed to %b %s", name, value, function_rule);
  endfunction

  always @(core_rst_n) begin
    check(allowed(clk_edge, rst_change, core_rst_n, rst_n, 1'b0), timing_fault("core_rst_n", core_rst_n, "between clk edges"));
  end

  always @(core_port_rst_n) begin
    check(allowed(clk_edge, rst_change, core_port_rst_n, rst_n, 1'b1),
          timing_fault("core_port_rst_n", core_port_rst_n, "off a clk edge and off its port"));
  end

  always @(axil_sync_rst_n) begin
    check(allowed(axil_edge, axil_rst_change, axil_sync_rst_n, axil_rst_n, 1'b0),
          timing_fault("axil_sync_rst_n", axil_sync_rst_n, "between axil_clk edges"));
  end

  always @(axil_port_rst_n) begin
    check(allowed(axil_edge, axil_rst_change, axil_port_rst_n, axil_rst_n, 1'b1),
          timing_fault("axil_port_rst_n", axil_port_rst_n, "off an axil_clk edge and off its port"));
  end

  always @(tap_rst_n) begin
    check(allowed(tck_edge, trst_change, tap_rst_n, trst_n, 1'b1), timing_fault("tap_rst_n", tap_rst_n, "off a tck edge and off its port"));
  end

  // Per-domain access
  function automatic string domain_name(input int which);
    return (which == CORE) ? "core" : (which == AXIL) ? "AXI4-Lite" : "TAP";
  endfunction

  function automatic logic synced(input int which);
    return (which == CORE) ? core_rst_n : (which == AXIL) ? axil_sync_rst_n : tap_rst_n;
  endfunction

  function automatic logic port_reset(input int which);
    return (which == CORE) ? core_port_rst_n : (which == AXIL) ? axil_port_rst_n : tap_rst_n;
  endfunction

  task automatic clock_edge(input int which);
    if (which == CORE) begin
      @(posedge clk);
    end else if (which == AXIL) begin
      @(posedge axil_clk);
    end else begin
      @(posedge tck);
    end
  endtask

  function automatic logic [4:0] outputs();
    return {core_rst_n, core_port_rst_n, axil_sync_rst_n, axil_port_rst_n, tap_rst_n};
  endfunction

  function automatic logic [4:0] ports();
    return {rst_n, rst_n, axil_rst_n, axil_rst_n, trst_n};
  endfunction

  // Scan bypass sampled after every clk and tck edge. A sample that meets a port or test_mode
  // change in the same time step is skipped, since the outputs may not have settled yet.
  task automatic check_bypass();
    #0.1;
    if (test_mode && $realtime != test_mode_change && $realtime != rst_change && $realtime != axil_rst_change
        && $realtime != trst_change) begin
      check(outputs() == ports(), $sformatf("scan: outputs %b against ports %b", outputs(), ports()));
    end
  endtask

  always @(posedge clk) begin
    check_bypass();
  end

  always @(posedge tck) begin
    check_bypass();
  end

  // After a port change, the synchronized reset takes the port's value on exactly the second
  // rising edge of its clock. The port reset falls at once and rises on that same edge, and
  // tap_rst_n does the same as a port reset. With bypass set, both follow the port at once.
  task automatic follow(input int which, input logic value);
    string action;
    logic expected;
    action = value ? "release" : "assertion";
    #0.1;
    if (test_mode) begin
      check(synced(which) == value && port_reset(which) == value,
            $sformatf("%s %s bypassed at once: synchronized reset %b, port reset %b", domain_name(which), action,
                      synced(which), port_reset(which)));
    end else begin
      check(synced(which) == ((which != TAP) && !value),
            $sformatf("%s synchronized reset %b at the port's %s", domain_name(which), synced(which), action));
      check(port_reset(which) == 1'b0, $sformatf("%s port reset %b at the port's %s", domain_name(which), port_reset(which), action));
    end
    for (int edge_index = 1; edge_index <= 3; edge_index++) begin
      clock_edge(which);
      #0.1;
      if (test_mode) begin
        expected = value;
      end else begin
        expected = (edge_index >= 2) ? value : !value;
      end
      if (which == TAP && !value) begin
        expected = 1'b0;
      end
      check(synced(which) == expected,
            $sformatf("%s %s: synchronized reset %b after edge %0d", domain_name(which), action, synced(which), edge_index));
      check(port_reset(which) == (value ? expected : 1'b0),
            $sformatf("%s %s: port reset %b after edge %0d", domain_name(which), action, port_reset(which), edge_index));
    end
  endtask

  // One reset alone, its port falling and rising at the given offsets after an edge of clk
  // (or tck), held for the given number of its own edges. The other resets stay released.
  task automatic reset_alone(input int which, input int late_cycles, input realtime fall_offset,
                             input realtime rise_offset, input int hold_edges);
    logic [4:0] others;
    others = (which == CORE) ? 5'b00111 : (which == AXIL) ? 5'b11001 : 5'b11110;
    clock_edge(which);
    repeat (late_cycles) @(posedge clk);
    #(fall_offset);
    set_port(which, 1'b0);
    follow(which, 1'b0);
    repeat (hold_edges) clock_edge(which);
    check((outputs() & others) == others, $sformatf("%s reset alone leaves the others released", domain_name(which)));
    repeat (late_cycles) @(posedge clk);
    #(rise_offset);
    set_port(which, 1'b1);
    follow(which, 1'b1);
    check(outputs() == '1, $sformatf("%s reset alone: every reset released", domain_name(which)));
  endtask

  // All three ports at once, each domain followed on its own clock
  task automatic reset_together(input realtime fall_offset, input realtime rise_offset);
    @(posedge clk);
    #(fall_offset);
    for (int which = 0; which < 3; which++) begin
      set_port(which, 1'b0);
    end
    fork
      follow(CORE, 1'b0);
      follow(AXIL, 1'b0);
      follow(TAP, 1'b0);
    join
    repeat (3) @(posedge tck);
    @(posedge clk);
    #(rise_offset);
    for (int which = 0; which < 3; which++) begin
      set_port(which, 1'b1);
    end
    fork
      follow(CORE, 1'b1);
      follow(AXIL, 1'b1);
      follow(TAP, 1'b1);
    join
  endtask

  realtime offsets[] = '{0.3, 1.7, 4.0, 4.3, 6.2, 7.9};

  initial begin
    repeat (3) @(posedge tck);
    #1;
    check(outputs() == '0, "resets asserted");
    for (int which = 0; which < 3; which++) begin
      set_port(which, 1'b1);
    end
    #500;
    check(outputs() == '1, "resets released");

    // Each reset alone and all together, at offsets across the clk cycle, with the enable in
    // every second cycle and then random
    for (int pass = 0; pass < 2; pass++) begin
      random_enable = (pass == 1);
      foreach (offsets[index]) begin
        for (int which = 0; which < 3; which++) begin
          reset_alone(which, index % 2, offsets[index], offsets[(index + 3) % offsets.size()], 3 + index);
        end
        reset_together(offsets[index], offsets[(index + 2) % offsets.size()]);
      end
    end

    // Scan: every output follows its port at once in both directions, and a test_mode change
    // leaves released resets high
    repeat (50) @(posedge clk);
    #2;
    set_test_mode(1'b1);
    #0.1;
    check(outputs() == '1, "released resets over test_mode rising");
    repeat (50) @(posedge clk);
    foreach (offsets[index]) begin
      for (int which = 0; which < 3; which++) begin
        reset_alone(which, index % 2, offsets[index], offsets[(index + 1) % offsets.size()], 4);
      end
    end
    reset_together(1.2, 5.5);
    repeat (4) @(posedge tck);
    #2;
    set_test_mode(1'b0);
    #0.1;
    check(outputs() == '1, "released resets over a test_mode change");

    // A port held low in scan: every output follows its port, and test_mode falling keeps
    // the reset asserted
    set_test_mode(1'b1);
    for (int which = 0; which < 3; which++) begin
      set_port(which, 1'b0);
    end
    repeat (4) @(posedge tck);
    check(outputs() == '0, "resets held low in scan");
    #1;
    for (int which = 0; which < 3; which++) begin
      set_port(which, 1'b1);
    end
    #0.1;
    check(outputs() == '1, "bypassed resets released at once");
    #1;
    for (int which = 0; which < 3; which++) begin
      set_port(which, 1'b0);
    end
    #0.1;
    check(outputs() == '0, "bypassed resets asserted at once after a short release");
    #1;
    set_test_mode(1'b0);
    #0.1;
    check(outputs() == '0, "resets held over test_mode falling");
    for (int which = 0; which < 3; which++) begin
      set_port(which, 1'b1);
    end
    fork
      follow(CORE, 1'b1);
      follow(AXIL, 1'b1);
      follow(TAP, 1'b1);
    join
    repeat (50) @(posedge clk);

    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
