// Unit testbench of sfd_sram with one mbist_march engine

`timescale 1ns / 1ps

module sfd_sram_tb;

  localparam realtime PERIOD = 8.333ns;
  localparam int MARCH_OPERATIONS = 5120;
  localparam int READ_LATENCY = 3;
  localparam int SETTLE_CYCLES = 32;
  localparam int DONE_LIMIT = MARCH_OPERATIONS + 60;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        req = 1'b0;
  logic        write = 1'b0;
  logic [8:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] rdata;
  logic        bist_req;
  logic        bist_grant;
  logic        bist_access;
  logic        bist_write;
  logic [8:0]  bist_addr;
  logic [63:0] bist_wdata;
  logic        start = 1'b0;
  logic        done;
  logic        fail;
  logic [63:0] fault_mask = '0;

  int errors = 0;
  int cycle = 0;

  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  sfd_sram dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .req(req),
    .write(write),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata),
    .bist_req(bist_req),
    .bist_grant(bist_grant),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata)
  );

  // Faults are injected on the engine's copy of the read data only
  mbist_march u_engine (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .done(done),
    .fail(fail),
    .bist_req(bist_req),
    .bist_grant(bist_grant),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .rdata(rdata ^ fault_mask | {58'd0, fault_pipe[2], 5'd0})
  );

  // Reference memory and read pipeline
  logic [63:0] memory [0:511];
  logic [63:0] expected_data [0:3];
  logic        expected_valid [0:3];
  logic [63:0] last_read;
  logic        any_read = 1'b0;
  logic        owned = 1'b1;

  always @(posedge clk) begin
    if (!owned) begin
      any_read = 1'b0;
    end else if (expected_valid[3]) begin
      last_read = expected_data[3];
      any_read = 1'b1;
    end
    if (any_read && owned && rdata !== last_read) begin
      $display("ERROR cycle %0d: rdata %h, expected %h", cycle, rdata, last_read);
      errors++;
    end
  end

  // Expected March C- sequence at the engine's port, and faults seen by the engine only
  int operation = 0;
  int last_read_cycle = 0;
  logic fault_cell = 1'b0;
  logic fault_last = 1'b0;
  logic [2:0] fault_pipe = '0;
  logic        expected_write;
  logic [8:0]  expected_addr;
  logic        expected_bit;

  function automatic void march_operation(input int number, output logic is_write, output logic [8:0] address,
                                          output logic value);
    int element_index;
    int offset;
    if (number < 512) begin
      is_write = 1'b1;
      address = 9'(number);
      value = 1'b0;
    end else if (number < 4608) begin
      element_index = (number - 512) / 1024;
      offset = (number - 512) % 1024;
      is_write = 1'(offset % 2);
      address = 9'(offset / 2);
      if (element_index >= 2) begin
        address = ~address;
      end
      value = 1'(element_index % 2) ^ is_write;
    end else begin
      is_write = 1'b0;
      address = 9'(number - 4608);
      value = 1'b0;
    end
  endfunction

  // A stuck-at-1 cell in row 300, or a fault on the last read of the run
  always @(posedge clk) begin
    fault_pipe <= {fault_pipe[1:0], bist_grant && bist_access && !bist_write
                   && ((fault_cell && bist_addr == 9'd300) || (fault_last && operation == MARCH_OPERATIONS - 1))};
    if (start) begin
      operation = 0;
    end else if (bist_grant && bist_access) begin
      march_operation(operation, expected_write, expected_addr, expected_bit);
      if (operation >= MARCH_OPERATIONS || bist_write !== expected_write || bist_addr !== expected_addr
          || (bist_write && bist_wdata !== {64{expected_bit}})) begin
        $display("ERROR cycle %0d: March operation %0d is %b %0d %h", cycle, operation, bist_write, bist_addr,
                 bist_wdata);
        errors++;
      end
      if (operation == MARCH_OPERATIONS - 1) begin
        last_read_cycle = cycle;
      end
      operation++;
    end
  end

  // Rising edges of done and fail
  logic done_seen = 1'b0;
  logic fail_seen = 1'b0;
  int   done_rise_cycle = 0;
  int   fail_rise_cycle = 0;

  always @(posedge clk) begin
    if (done && !done_seen) begin
      done_rise_cycle = cycle;
    end
    if (fail && !fail_seen) begin
      fail_rise_cycle = cycle;
    end
    done_seen = done;
    fail_seen = fail;
  end

  // Datasheet rule at the macro pins: both enables low at the macro edges before, at and after
  // every A_BIST_EN change. The reset clears A_BIST_EN at the reset's second macro edge.
  logic macro_bist_enable = 1'b0;
  logic macro_enabled = 1'b0;
  logic macro_after_change = 1'b0;
  int   reset_macro_edges = 0;
  int   bist_enable_changes = 0;
  int   reset_clears = 0;

  always @(posedge dut.u_macro.A_CLK) begin
    if (!rst_n) begin
      reset_macro_edges++;
    end
    if (dut.u_macro.A_BIST_EN !== macro_bist_enable) begin
      check(!macro_enabled && !dut.u_macro.A_MEN && !dut.u_macro.A_BIST_MEN,
            "macro enable high at the edge before or at an A_BIST_EN change");
      bist_enable_changes++;
      // A hand-over cut by the reset shows its own change at the first edge
      if (!rst_n && dut.u_macro.A_BIST_EN === 1'b0) begin
        check(reset_macro_edges == 2, $sformatf("A_BIST_EN cleared at macro edge %0d of the reset", reset_macro_edges));
        reset_clears++;
      end else if (!rst_n) begin
        check(reset_macro_edges == 1, $sformatf("A_BIST_EN set at macro edge %0d of the reset", reset_macro_edges));
      end
    end else if (macro_after_change) begin
      check(!dut.u_macro.A_MEN && !dut.u_macro.A_BIST_MEN, "macro enable high at the edge after an A_BIST_EN change");
    end
    // Each access is a read or a write on the port that A_BIST_EN selects, never both
    if (dut.u_macro.A_MEN === 1'b1 && dut.u_macro.A_BIST_EN === 1'b0) begin
      check(dut.u_macro.A_REN !== dut.u_macro.A_WEN, "A_REN and A_WEN equal at a functional access");
    end
    if (dut.u_macro.A_BIST_MEN === 1'b1 && dut.u_macro.A_BIST_EN === 1'b1) begin
      check(dut.u_macro.A_BIST_REN !== dut.u_macro.A_BIST_WEN, "A_BIST_REN and A_BIST_WEN equal at a BIST access");
    end
    macro_after_change = (dut.u_macro.A_BIST_EN !== macro_bist_enable);
    macro_bist_enable = dut.u_macro.A_BIST_EN;
    macro_enabled = dut.u_macro.A_MEN || dut.u_macro.A_BIST_MEN;
  end

  always @(negedge rst_n) begin
    reset_macro_edges = 0;
  end

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // One functional request, presented for one cycle
  task automatic access(input logic is_write, input logic [8:0] address, input logic [63:0] data);
    req = 1'b1;
    write = is_write;
    addr = address;
    wdata = data;
    expected_valid[0] = !is_write;
    expected_data[0] = memory[address];
    if (is_write) begin
      memory[address] = data;
    end
    shift_expected();
    req = 1'b0;
  endtask

  task automatic idle();
    req = 1'b0;
    write = $urandom_range(0, 1);
    addr = 9'($urandom);
    wdata = {$urandom, $urandom};
    expected_valid[0] = 1'b0;
    shift_expected();
  endtask

  task automatic shift_expected();
    @(posedge clk);
    #1;
    for (int i = 3; i > 0; i--) begin
      expected_valid[i] = expected_valid[i - 1];
      expected_data[i] = expected_data[i - 1];
    end
  endtask

  task automatic random_traffic(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      case ($urandom_range(0, 3))
        0: idle();
        1: access(1'b1, 9'($urandom), {$urandom, $urandom});
        default: access(1'b0, 9'($urandom), '0);
      endcase
    end
    for (int i = 0; i < 4; i++) begin
      idle();
    end
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR cycle %0d: %s", cycle, message);
      errors++;
    end
  endtask

  // March C- run, optionally restarted, with the start cycle returned for timing checks
  task automatic launch();
    start = 1'b1;
    step();
    start = 1'b0;
  endtask

  // Done must rise SETTLE_CYCLES or more after the compare of the last read
  task automatic wait_done(input int limit, output int cycles);
    cycles = 0;
    while (!done && cycles < limit) begin
      step();
      cycles++;
    end
    check(done, "BIST did not finish");
    step();
    check(done_rise_cycle - (last_read_cycle + READ_LATENCY) >= SETTLE_CYCLES,
          $sformatf("done %0d cycles after the last compare", done_rise_cycle - (last_read_cycle + READ_LATENCY)));
  endtask

  // Reset of the given length, asserted after the given delay
  task automatic pulse_reset(input int cycles, input realtime delay);
    #(delay);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  task automatic read_all_zero();
    for (int a = 0; a < 512; a++) begin
      memory[a] = '0;
    end
    for (int a = 0; a < 512; a++) begin
      access(1'b0, 9'(a), '0);
    end
    for (int i = 0; i < 4; i++) begin
      idle();
    end
  endtask

  initial begin
    int cycles;
    int first_cycles;

    for (int i = 0; i < 4; i++) begin
      expected_valid[i] = 1'b0;
    end
    for (int a = 0; a < 512; a++) begin
      memory[a] = {$urandom, $urandom};
    end

    repeat (4) step();
    rst_n = 1'b1;
    step();

    // Fill, then random traffic
    for (int a = 0; a < 512; a++) begin
      access(1'b1, 9'(a), memory[a]);
    end
    random_traffic(3000);

    // Scan mode keeps the clock running; function is unchanged
    test_mode = 1'b1;
    random_traffic(200);
    test_mode = 1'b0;

    // BIST waits while the functional port is busy
    owned = 1'b0;
    start = 1'b1;
    access(1'b0, 9'd3, '0);
    start = 1'b0;
    for (int i = 0; i < 40; i++) begin
      access(1'($urandom), 9'($urandom), {$urandom, $urandom});
      check(!bist_grant, "grant while the functional port is busy");
    end

    // Idle cycle, then grant four cycles later
    idle();
    for (int i = 0; i < 3; i++) begin
      check(!bist_grant, "grant before the hand-over ends");
      idle();
    end
    check(bist_grant, "no grant after the hand-over");

    // Functional writes during BIST are dropped
    for (int i = 0; i < 200; i++) begin
      access(1'b1, 9'($urandom), {$urandom, $urandom});
    end
    wait_done(DONE_LIMIT, cycles);
    check(!fail, "BIST failed on a good macro");
    repeat (50) step();
    check(done && !fail, "done or fail not held");
    check(!bist_grant, "grant held after done");
    owned = 1'b1;
    read_all_zero();

    // Idle launch, full length
    launch();
    owned = 1'b0;
    wait_done(DONE_LIMIT, first_cycles);
    $display("March C- from launch to done: %0d cycles", first_cycles + 1);
    check(!fail, "BIST failed on a good macro");

    // Restart while running
    launch();
    repeat (1000) step();
    check(!done, "done during a run");
    launch();
    wait_done(DONE_LIMIT, cycles);
    check(cycles >= MARCH_OPERATIONS, "restarted run ended early");
    check(operation == MARCH_OPERATIONS, "restarted run incomplete");
    check(!fail, "BIST failed after a restart");

    // Stuck-at fault on one bit of the engine's read data
    fault_mask = 64'h0000_0000_0002_0000;
    launch();
    wait_done(DONE_LIMIT, cycles);
    check(fail, "stuck-at fault not found");
    fault_mask = '0;

    // Fault on the last read only: fail is final well before done
    fault_last = 1'b1;
    launch();
    wait_done(DONE_LIMIT, cycles);
    check(fail, "fault on the last read not found");
    check(done_rise_cycle - fail_rise_cycle >= SETTLE_CYCLES,
          $sformatf("fail rose only %0d cycles before done", done_rise_cycle - fail_rise_cycle));
    fault_last = 1'b0;

    // Stuck-at-1 cell in row 300
    fault_cell = 1'b1;
    launch();
    wait_done(DONE_LIMIT, cycles);
    check(fail, "cell fault not found");
    fault_cell = 1'b0;

    // Fail clears at the next launch, a two-cycle fault late in the run
    launch();
    step();
    check(!fail && !done, "fail or done not cleared by the launch");
    repeat (MARCH_OPERATIONS - 20) step();
    check(!fail, "fail before the fault");
    fault_mask = 64'h8000_0000_0000_0000;
    repeat (2) step();
    fault_mask = '0;
    wait_done(100, cycles);
    check(fail, "transient fault not found");

    // Reset in the middle of a BIST run, at the minimum reset length, from either clock phase
    for (int phase = 0; phase < 2; phase++) begin
      launch();
      repeat (1500) step();
      check(bist_grant && !done, "BIST not running before the reset");
      pulse_reset(8, phase == 0 ? 0.0ns : PERIOD / 2);
      step();
      check(!bist_grant && !done && !fail, "BIST not stopped by the reset");
      check(dut.u_macro.A_BIST_EN === 1'b0, "A_BIST_EN not cleared by the reset");
    end

    // Reset during the hand-over, with A_BIST_EN already set
    launch();
    while (dut.u_macro.A_BIST_EN !== 1'b1) begin
      step();
    end
    check(!bist_grant, "hand-over already ended");
    pulse_reset(8, 0.0ns);
    step();
    check(!bist_grant && dut.u_macro.A_BIST_EN === 1'b0, "hand-over not undone by the reset");

    // Reset during the hand-back, before A_BIST_EN is cleared
    launch();
    wait (bist_grant === 1'b1);
    wait (bist_grant === 1'b0);
    #1;
    check(dut.u_macro.A_BIST_EN === 1'b1, "hand-back already ended");
    pulse_reset(8, PERIOD / 2);
    step();
    check(!done && dut.u_macro.A_BIST_EN === 1'b0, "hand-back not finished by the reset");
    check(reset_clears == 4, $sformatf("%0d of 4 resets cleared A_BIST_EN", reset_clears));
    check(bist_enable_changes >= 16, $sformatf("only %0d A_BIST_EN changes seen", bist_enable_changes));

    owned = 1'b1;
    for (int a = 0; a < 512; a++) begin
      access(1'b1, 9'(a), memory[a]);
    end
    random_traffic(300);

    // Launch during reset does nothing, and a clean run after reset passes
    rst_n = 1'b0;
    step();
    check(!done && !fail && !bist_req, "engine not cleared by reset");
    rst_n = 1'b1;
    step();
    owned = 1'b1;
    random_traffic(100);
    launch();
    owned = 1'b0;
    wait_done(DONE_LIMIT, cycles);
    check(!fail, "BIST failed after reset");
    repeat (8) step();
    owned = 1'b1;
    read_all_zero();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 60000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
