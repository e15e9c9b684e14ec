// Unit bench of fetch with modelled partition drain ports, window table and FFT load port

`timescale 1ns / 1ps

module fetch_tb;

  localparam int DRAIN_LATENCY = 5;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         bank = 1'b0;
  logic         drained;
  logic         busy;
  logic [3:0]   drain_req;
  logic [10:0]  drain_addr;
  logic [3:0]   drain_rvalid = '0;
  logic [255:0] drain_rdata = '0;
  logic         window_claim;
  logic [6:0]   window_index;
  logic [15:0]  window_value;
  logic         load_ready = 1'b1;
  logic         load_valid;
  logic [6:0]   load_step;
  logic [23:0]  load_i;
  logic [23:0]  load_q;
  logic [5:0]   load_pair;

  always #4.1665 clk = !clk;

  fetch u_fetch (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .bank(bank),
    .drained(drained),
    .busy(busy),
    .drain_req(drain_req),
    .drain_addr(drain_addr),
    .drain_rvalid(drain_rvalid),
    .drain_rdata(drain_rdata),
    .window_claim(window_claim),
    .window_index(window_index),
    .window_value(window_value),
    .load_ready(load_ready),
    .load_valid(load_valid),
    .load_step(load_step),
    .load_i(load_i),
    .load_q(load_q),
    .load_pair(load_pair)
  );

  logic [15:0] window [0:127];
  logic [15:0] window_used [0:127];
  int          errors = 0;
  longint      cycle = 0;

  // regs' read port: the index of a claimed cycle addresses the table in the next one, and in
  // any other cycle the port belongs to the AXI4-Lite side, modelled by a random index
  logic [6:0] port_index = '0;

  always @(posedge clk) begin
    port_index <= window_claim ? window_index : 7'($urandom);
  end

  assign window_value = window[port_index];

  // Stored value of partition n, bank, address and 16-bit field f
  function automatic logic [15:0] stored(int n, int bank_number, int address, int field);
    int v;
    v = (n * 7919 + bank_number * 104729 + address * 613 + field * 3083) & 16'hFFFF;
    if (address[6:0] == 7'd5) begin
      v = 16'h8000;
    end
    if (address[6:0] == 7'd6) begin
      v = 16'h7FFF;
    end
    return 16'(v);
  endfunction

  function automatic logic [23:0] windowed(logic [15:0] v, logic [15:0] w);
    longint product;
    product = longint'($signed(v)) * longint'({1'b0, w});
    return 24'((product + 128) >>> 8);
  endfunction

  task automatic fail(string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Partition drain ports: fixed latency, every request answered
  logic [3:0]  request_pipe [1:DRAIN_LATENCY];
  logic [10:0] address_pipe [1:DRAIN_LATENCY];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    request_pipe[1] <= drain_req;
    address_pipe[1] <= drain_addr;
    for (int i = 2; i <= DRAIN_LATENCY; i++) begin
      request_pipe[i] <= request_pipe[i - 1];
      address_pipe[i] <= address_pipe[i - 1];
    end
    drain_rvalid <= request_pipe[DRAIN_LATENCY];
    for (int n = 0; n < 4; n++) begin
      for (int f = 0; f < 4; f++) begin
        drain_rdata[64 * n + 16 * f +: 16] <= request_pipe[DRAIN_LATENCY][n] ? stored(n, int'(address_pipe[DRAIN_LATENCY][10]), int'(address_pipe[DRAIN_LATENCY][9:0]), f) : 16'hDEAD;
      end
    end
  end

  // Request rules and the window actually read for each step
  int expected_pair = 0;
  int issued = 0;
  int loaded = 0;
  int pairs_done = 0;
  bit drained_seen = 0;
  bit profile_running = 0;
  int compute_left = 0;
  int last_request_cycle;
  int last_load_cycle;

  always @(negedge clk) begin
    if (rst_n) begin
      if (drain_req != 0) begin
        if (drained_seen) begin
          fail("request after drained");
        end
        if (drain_req != 4'(1 << (expected_pair % 8 / 2))) begin
          fail($sformatf("drain_req %b for pair %0d", drain_req, expected_pair));
        end
        if (drain_addr != {bank, 7'(issued), 3'(expected_pair / 8)}) begin
          fail($sformatf("drain_addr %h for pair %0d step %0d", drain_addr, expected_pair, issued));
        end
        issued++;
        last_request_cycle = int'(cycle);
      end
      if (drained) begin
        if (drained_seen || pairs_done != 64 || cycle != last_load_cycle + 1) begin
          fail("drained pulse");
        end
        drained_seen = 1;
      end

      // FFT load port model
      if (load_valid) begin
        logic [15:0] v_i;
        logic [15:0] v_q;
        int step;
        int n;
        int field;
        if (!profile_running) begin
          if (!load_ready) begin
            fail("load while the FFT is busy");
          end
          profile_running = 1;
        end
        if (load_pair != 6'(expected_pair)) begin
          fail($sformatf("load_pair %0d, expected %0d", load_pair, expected_pair));
        end
        step = int'(load_step);
        if (step != loaded) begin
          fail($sformatf("load_step %0d, expected %0d", step, loaded));
        end
        n = expected_pair % 8 / 2;
        field = (expected_pair % 2) * 2;
        v_i = stored(n, int'(bank), step * 8 + expected_pair / 8, field);
        v_q = stored(n, int'(bank), step * 8 + expected_pair / 8, field + 1);
        if (load_i != windowed(v_i, window_used[step]) || load_q != windowed(v_q, window_used[step])) begin
          fail($sformatf("pair %0d step %0d: %h %h, expected %h %h", expected_pair, step, load_i, load_q, windowed(v_i, window_used[step]), windowed(v_q, window_used[step])));
        end
        loaded++;
        last_load_cycle = int'(cycle);
        if (loaded == 128) begin
          compute_left = 150 + (expected_pair * 37) % 200;
          loaded = 0;
          issued = 0;
          pairs_done++;
          expected_pair++;
        end
      end
      if (profile_running && loaded == 0 && compute_left > 0) begin
        compute_left--;
        if (compute_left == 0) begin
          profile_running = 0;
        end
      end
      if (drain_req != 0 && issued == 1 && profile_running) begin
        fail("reads of a pair while the FFT is busy");
      end
    end
  end

  // The FFT's ready falls with the first sample and rises once the profile has left
  always @(posedge clk) begin
    load_ready <= !(profile_running || (load_valid && load_ready));
  end

  // The window entry read for a step is the one present when its word returns
  int returned_count = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      returned_count = 0;
    end else if (|drain_rvalid) begin
      window_used[returned_count % 128] = window[returned_count % 128];
      returned_count++;
    end
  end

  longint drain_deadline;

  // The next start comes two cycles after drained, as early as seq can give it
  task automatic drain_bank(bit bank_number);
    drain_deadline = cycle + 64 * 700;
    bank = bank_number;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    drained_seen = 0;
    expected_pair = 0;
    pairs_done = 0;
    while (!drained_seen) begin
      @(negedge clk);
      if (cycle > drain_deadline) begin
        fail("no drained pulse");
        break;
      end
    end
    if (busy || pairs_done != 64) begin
      fail("busy after the last pair");
    end
    @(negedge clk);
  endtask

  initial begin
    for (int s = 0; s < 128; s++) begin
      window[s] = 16'((s * 40503) & 16'hFFFF);
    end
    window[5] = 16'hFFFF;
    window[6] = 16'hFFFF;
    window[7] = 16'h0000;
    window[8] = 16'h8000;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    @(negedge clk);
    drain_bank(1'b0);

    // A window write during a drain is used from the next read of that step
    fork
      drain_bank(1'b1);
      begin
        repeat (3000) @(negedge clk);
        #2;
        window[20] = 16'h1234;
        window[100] = 16'hFEDC;
      end
    join

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
