// Unit bench of mbist_ctl with four FFT SRAMs and models of the partitions' engines

`timescale 1ns / 1ps

module mbist_ctl_tb;

  localparam int CHANNEL_RUN_CYCLES = 300;

  logic         clk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         trst_n = 1'b0;
  logic         core_rst_n;
  logic         tap_rst_n;
  logic         axil_clk;
  logic         axil_sync_rst_n;
  logic [19:0]  launch_mask = '0;
  logic         launch = 1'b0;
  logic [39:0]  status;
  logic [15:0]  chan_bist_start;
  logic [15:0]  chan_bist_done;
  logic [15:0]  chan_bist_fail;
  logic [3:0]   bist_req;
  logic [3:0]   bist_grant;
  logic [3:0]   bist_access;
  logic [3:0]   bist_write;
  logic [35:0]  bist_addr;
  logic [255:0] bist_wdata;
  logic [255:0] sram_rdata;
  logic [255:0] macro_rdata;
  logic [255:0] fault_mask = '0;
  logic [15:0]  channel_fail_pattern = 16'h0000;

  int errors = 0;
  int starts [20];
  logic [3:0] fft_start;

  clk_rst u_clk_rst (
    .clk(clk),
    .axil_clk_en(1'b0),
    .rst_n(rst_n),
    .axil_rst_n(1'b1),
    .tck(tck),
    .trst_n(trst_n),
    .test_mode(1'b0),
    .axil_clk(axil_clk),
    .core_rst_n(core_rst_n),
    .axil_sync_rst_n(axil_sync_rst_n),
    .tap_rst_n(tap_rst_n)
  );

  mbist_ctl dut (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .tck(tck),
    .tap_rst_n(tap_rst_n),
    .launch_mask(launch_mask),
    .launch(launch),
    .status(status),
    .chan_bist_start(chan_bist_start),
    .chan_bist_done(chan_bist_done),
    .chan_bist_fail(chan_bist_fail),
    .bist_req(bist_req),
    .bist_grant(bist_grant),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .sram_rdata(sram_rdata)
  );

  // FFT SRAMs, idle on their functional ports. Faults are added to the engines' read data.
  for (genvar sram = 0; sram < 4; sram++) begin : g_sram
    sfd_sram u_sram (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_mode(1'b0),
      .req(1'b0),
      .write(1'b0),
      .addr(9'd0),
      .wdata(64'd0),
      .rdata(macro_rdata[64*sram+:64]),
      .bist_req(bist_req[sram]),
      .bist_grant(bist_grant[sram]),
      .bist_access(bist_access[sram]),
      .bist_write(bist_write[sram]),
      .bist_addr(bist_addr[9*sram+:9]),
      .bist_wdata(bist_wdata[64*sram+:64])
    );
  end

  assign sram_rdata = macro_rdata ^ fault_mask;

  // Partition engines: done a fixed time after each start, fail from a pattern
  for (genvar engine = 0; engine < 16; engine++) begin : g_channel
    int countdown;

    always @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        chan_bist_done[engine] <= 1'b0;
        chan_bist_fail[engine] <= 1'b0;
        countdown <= 0;
      end else if (chan_bist_start[engine]) begin
        chan_bist_done[engine] <= 1'b0;
        chan_bist_fail[engine] <= 1'b0;
        countdown <= CHANNEL_RUN_CYCLES + 7 * engine;
      end else if (countdown == 1) begin
        chan_bist_done[engine] <= 1'b1;
        chan_bist_fail[engine] <= channel_fail_pattern[engine];
        countdown <= 0;
      end else if (countdown > 1) begin
        countdown <= countdown - 1;
      end
    end
  end

  realtime clk_half_period = 4.1665;

  always #(clk_half_period) clk = !clk;
  always #50 tck = !tck;

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Start pulses last one cycle
  assign fft_start = {dut.g_march[3].u_march.start, dut.g_march[2].u_march.start,
                      dut.g_march[1].u_march.start, dut.g_march[0].u_march.start};

  logic [19:0] start_previous = '0;
  logic [19:0] all_starts;

  assign all_starts = {chan_bist_start, fft_start};

  always @(posedge clk) begin
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      if (all_starts[bit_index]) begin
        starts[bit_index]++;
        if (start_previous[bit_index]) begin
          errors++;
          $display("%t start pulse %0d longer than one cycle", $time, bit_index);
        end
      end
    end
    start_previous <= all_starts;
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("%t check failed: %s", $time, message);
    end
  endtask

  task automatic clear_starts();
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      starts[bit_index] = 0;
    end
  endtask

  function automatic logic [19:0] started();
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      started[bit_index] = starts[bit_index] == 1;
    end
  endfunction

  function automatic logic [19:0] started_twice();
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      started_twice[bit_index] = starts[bit_index] > 1;
    end
  endfunction

  // A launch as the TAP gives it, for one tck cycle after Update-DR
  task automatic launch_bist(input logic [19:0] mask);
    @(posedge tck);
    #2;
    launch_mask = mask;
    launch = 1'b1;
    @(posedge tck);
    #2;
    launch = 1'b0;
  endtask

  task automatic wait_status(input logic [19:0] done_expected, input int limit_us);
    int waited;
    waited = 0;
    while ((status[19:0] & done_expected) != done_expected && waited < limit_us * 10) begin
      @(posedge tck);
      waited++;
    end
    check((status[19:0] & done_expected) == done_expected, $sformatf("done %05x", status[19:0]));
  endtask

  task automatic idle_handshake();
    repeat (20) @(posedge tck);
    check(!dut.request && !dut.request_loaded && !dut.acknowledge_synced && !dut.request_seen,
          "handshake back at rest");
  endtask

  initial begin
    repeat (8) @(posedge tck);
    trst_n = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(posedge tck);
    check(status == '0, "status after reset");

    // All 20 engines at once
    clear_starts();
    channel_fail_pattern = 16'h8421;
    launch_bist(20'hFFFFF);
    wait_status(20'hFFFFF, 100);
    check(started() == 20'hFFFFF, "one start for every engine");
    check(status[39:20] == {16'h8421, 4'h0}, $sformatf("fail %05x", status[39:20]));
    idle_handshake();

    // A faulty FFT SRAM, launched alone; done of the others holds
    clear_starts();
    fault_mask[64*2+17] = 1'b1;
    launch_bist(20'h00004);
    repeat (40) @(posedge tck);
    check(status[2] == 1'b0, "done of the relaunched engine cleared");
    wait_status(20'hFFFFF, 100);
    check(started() == 20'h00004, "only engine 2 started");
    check(status[39:20] == {16'h8421, 4'h4}, $sformatf("fail with a fault %05x", status[39:20]));
    fault_mask = '0;
    idle_handshake();

    // Launches during a handshake are merged into the next one
    clear_starts();
    channel_fail_pattern = 16'h0000;
    launch_bist(20'h00010);
    launch_bist(20'h00020);
    launch_bist(20'h00040);
    wait_status(20'h00070, 10);
    check(started() == 20'h00070, $sformatf("merged launches %05x", started()));
    idle_handshake();

    // A launch in every cycle of a handshake, behind a pending one
    for (int offset = 0; offset < 14; offset++) begin
      clear_starts();
      launch_bist(20'h00010);
      launch_bist(20'h00020);
      repeat (offset) @(posedge tck);
      launch_bist(20'h00040);
      repeat (60) @(posedge tck);
      check(started() == 20'h00070, $sformatf("launch at offset %0d: %05x", offset, started()));
      idle_handshake();
    end

    // A clk slower than tck still sees every request fall
    clk_half_period = 200.0;
    clear_starts();
    launch_bist(20'h00080);
    launch_bist(20'h00200);
    repeat (200) @(posedge tck);
    check(started() == 20'h00280, $sformatf("launches with a slow clk %05x", started()));
    clk_half_period = 4.1665;
    idle_handshake();

    // A launch pending in core reset is carried out afterwards
    clear_starts();
    rst_n = 1'b0;
    repeat (3) @(posedge tck);
    check(status[19:0] == '0 && status[39:20] == '0, "status cleared by the core reset");
    launch_bist(20'h00100);
    repeat (20) @(posedge tck);
    check(started() == '0, "no start in core reset");
    rst_n = 1'b1;
    wait_status(20'h00100, 10);
    check(started() == 20'h00100, "pending launch carried out");
    idle_handshake();

    // Core reset at every point of a handshake: once or twice, then at rest
    for (int offset = 0; offset < 80; offset += 3) begin
      clear_starts();
      launch_bist(20'h01000);
      repeat (offset) @(posedge clk);
      #1;
      rst_n = 1'b0;
      repeat (8) @(posedge clk);
      #1;
      rst_n = 1'b1;
      repeat (40) @(posedge tck);
      check((started() | started_twice()) == 20'h01000,
            $sformatf("launch cut at %0d: starts %0d", offset, starts[12]));
      idle_handshake();
    end

    // TAP reset alone: engines run on and their status is read afterwards
    clear_starts();
    launch_bist(20'h0000F);
    repeat (100) @(posedge tck);
    trst_n = 1'b0;
    repeat (4) @(posedge tck);
    #3;
    trst_n = 1'b1;
    check(status == '0, "status registers reset by trst_n");
    wait_status(20'h0000F, 100);
    check(started() == 20'h0000F, "engines carried on over trst_n");
    check(status[23:20] == 4'h0, "no FFT failure");
    idle_handshake();

    // TAP reset in mid-handshake, then a new launch. The launch mask has no reset.
    clear_starts();
    launch_bist(20'h10000);
    repeat (2) @(posedge tck);
    check(dut.request_mask == 20'h10000, $sformatf("launch mask %05x before the TAP reset", dut.request_mask));
    trst_n = 1'b0;
    repeat (4) @(posedge tck);
    #3;
    trst_n = 1'b1;
    check(dut.request_mask == 20'h10000, $sformatf("launch mask %05x after the TAP reset", dut.request_mask));
    idle_handshake();
    launch_bist(20'h20000);
    wait_status(20'h20000, 10);
    check(starts[17] == 1, "launch after a trst_n in mid-handshake");
    idle_handshake();

    // TAP reset just before the clk edge that takes the mask. The launch may be dropped or carried
    // out, but never for part of its mask.
    clear_starts();
    launch_bist(20'h40300);
    do begin
      @(posedge clk);
      #0.5;
    end while (!(dut.request_synced && !dut.request_seen));
    #6;
    trst_n = 1'b0;
    @(posedge clk);
    #0.5;
    check(dut.engine_start == 20'h40300 || dut.engine_start == '0,
          $sformatf("start %05x from a launch mask cut by trst_n", dut.engine_start));
    repeat (4) @(posedge tck);
    #3;
    trst_n = 1'b1;
    check(dut.request_mask == 20'h40300, $sformatf("launch mask %05x after the TAP reset", dut.request_mask));
    repeat (200) @(posedge tck);
    check(started() == 20'h40300 || started() == '0, $sformatf("starts %05x from a launch cut by trst_n", started()));
    idle_handshake();

    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
