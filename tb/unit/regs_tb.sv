// Unit bench of the register file behind clk_rst's axil_clk gate

`timescale 1ns / 1ps

module regs_tb;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic         clk = 1'b0;
  logic         axil_clk_en = 1'b0;
  logic         axil_rst_n = 1'b0;
  logic         axil_clk;
  logic         axil_sync_rst_n;
  logic         axil_port_rst_n;
  logic         core_rst_n;
  logic         core_port_rst_n;
  logic         tap_rst_n;

  logic [11:0]  awaddr = '0;
  logic         awvalid = 1'b0;
  logic         awready;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready = 1'b0;
  logic [11:0]  araddr = '0;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         rready = 1'b0;

  logic         run;
  logic [31:0]  nco_freq;
  logic [31:0]  synth_start;
  logic [31:0]  synth_step;
  logic [127:0] dwell_length;
  logic [127:0] dwell_blank;
  logic         window_claim = 1'b0;
  logic [6:0]   window_index = '0;
  logic [15:0]  window_value;
  logic         sweep_active = 1'b0;
  logic         profile_active = 1'b0;
  logic         ref_zero = 1'b0;
  logic [31:0]  sweep_count = 32'h1234_5678;
  logic [31:0]  profile_count = 32'h9ABC_DEF0;
  logic [31:0]  swap_wait = 32'hFFFF_FFFF;
  logic         ref_zero_clear;

  int errors = 0;
  int clear_cycles = 0;
  logic [31:0] model_value [1024];
  logic        model_mapped [1024];

  clk_rst u_clk_rst (
    .clk(clk),
    .axil_clk_en(axil_clk_en),
    .rst_n(1'b1),
    .axil_rst_n(axil_rst_n),
    .tck(1'b0),
    .trst_n(1'b1),
    .test_mode(1'b0),
    .axil_clk(axil_clk),
    .core_rst_n(core_rst_n),
    .core_port_rst_n(core_port_rst_n),
    .axil_sync_rst_n(axil_sync_rst_n),
    .axil_port_rst_n(axil_port_rst_n),
    .tap_rst_n(tap_rst_n)
  );

  regs #(.IFFT_MULTIPLIERS(3)) dut (
    .clk(clk),
    .axil_clk(axil_clk),
    .rst_n(axil_sync_rst_n),
    .port_rst_n(axil_port_rst_n),
    .test_mode(1'b0),
    .s_axil_awaddr(awaddr),
    .s_axil_awvalid(awvalid),
    .s_axil_awready(awready),
    .s_axil_wdata(wdata),
    .s_axil_wstrb(wstrb),
    .s_axil_wvalid(wvalid),
    .s_axil_wready(wready),
    .s_axil_bresp(bresp),
    .s_axil_bvalid(bvalid),
    .s_axil_bready(bready),
    .s_axil_araddr(araddr),
    .s_axil_arvalid(arvalid),
    .s_axil_arready(arready),
    .s_axil_rdata(rdata),
    .s_axil_rresp(rresp),
    .s_axil_rvalid(rvalid),
    .s_axil_rready(rready),
    .butterfly_latency(8'd9),
    .run(run),
    .nco_freq(nco_freq),
    .synth_start(synth_start),
    .synth_step(synth_step),
    .dwell_length(dwell_length),
    .dwell_blank(dwell_blank),
    .window_claim(window_claim),
    .window_index(window_index),
    .window_value(window_value),
    .sweep_active(sweep_active),
    .profile_active(profile_active),
    .ref_zero(ref_zero),
    .sweep_count(sweep_count),
    .profile_count(profile_count),
    .swap_wait(swap_wait),
    .ref_zero_clear(ref_zero_clear)
  );

  // The SoC's enable register, high in every second clk cycle. clk stamps its rising edges.
  realtime clk_edge = -1.0;

  always #4.1665 begin
    if (!clk) begin
      clk_edge = $realtime;
    end
    clk = !clk;
  end

  always @(posedge clk) begin
    axil_clk_en <= !axil_clk_en;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("%t check failed: %s", $time, message);
    end
  endtask

  // axil_clk rises on the clk edge that ends a cycle with axil_clk_en high
  logic enable_previous = 1'b0;

  always @(posedge clk) begin
    enable_previous <= axil_clk_en;
    #0.5;
    if (axil_clk !== enable_previous) begin
      errors++;
      $display("%t axil_clk %b after a clk cycle with axil_clk_en %b", $time, axil_clk, enable_previous);
    end
  end

  // No handshake from the port's fall until the second axil_clk edge after its release
  logic quiet = 1'b1;
  int   release_edges = 0;

  task automatic set_axil_port(input logic value);
    if (!value) begin
      quiet = 1'b1;
      release_edges = 0;
    end
    axil_rst_n = value;
  endtask

  function automatic logic handshake_high();
    return awready || wready || arready || bvalid || rvalid;
  endfunction

  always @(posedge axil_clk) begin
    if (quiet && axil_rst_n) begin
      release_edges++;
      quiet = (release_edges < 2);
    end
  end

  always @(awready or wready or arready or bvalid or rvalid) begin
    if (quiet && handshake_high()) begin
      errors++;
      $display("%t handshake signal high in reset: AW %b W %b AR %b B %b R %b", $time, awready, wready, arready,
               bvalid, rvalid);
    end
  end

  always @(negedge axil_rst_n) begin
    #0.05;
    if (handshake_high()) begin
      errors++;
      $display("%t handshake signal still high after the port fell: AW %b W %b AR %b B %b R %b", $time, awready,
               wready, arready, bvalid, rvalid);
    end
  end

  // The core sees the settings and tables change only on clk edges
  always @(run or nco_freq or synth_start or synth_step or dwell_length or dwell_blank or window_value) begin
    if ($realtime != 0.0 && $realtime != clk_edge) begin
      errors++;
      $display("%t core-facing register changed between clk edges", $time);
    end
  end

  // Protocol: responses held until accepted, unless the port reset drops them
  logic       bvalid_waiting = 1'b0;
  logic       rvalid_waiting = 1'b0;
  logic [1:0] bresp_waiting;
  logic [33:0] read_waiting;

  always @(posedge axil_clk) begin
    if (bvalid_waiting && axil_rst_n && (!bvalid || bresp != bresp_waiting)) begin
      errors++;
      $display("%t write response dropped or changed before it was accepted", $time);
    end
    if (rvalid_waiting && axil_rst_n && (!rvalid || {rresp, rdata} != read_waiting)) begin
      errors++;
      $display("%t read response dropped or changed before it was accepted", $time);
    end
    bvalid_waiting <= bvalid && !bready;
    bresp_waiting <= bresp;
    rvalid_waiting <= rvalid && !rready;
    read_waiting <= {rresp, rdata};
    if (ref_zero_clear) begin
      clear_cycles++;
    end
  end

  // Master tasks, with a delay in cycles before each channel
  task automatic write_word(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int aw_delay, input int w_delay, input int b_delay,
                            output logic [1:0] response);
    int cycles;
    logic address_done;
    logic data_done;
    cycles = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    while (!(address_done && data_done)) begin
      awvalid = !address_done && (cycles >= aw_delay);
      wvalid = !data_done && (cycles >= w_delay);
      @(posedge axil_clk);
      address_done = address_done || (awvalid && awready);
      data_done = data_done || (wvalid && wready);
      cycles++;
      #1;
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    awaddr = 'x;
    wdata = 'x;
    wstrb = 'x;
    repeat (b_delay) @(posedge axil_clk);
    #1;
    bready = 1'b1;
    do @(posedge axil_clk); while (!bvalid);
    response = bresp;
    #1;
    bready = 1'b0;
  endtask

  task automatic read_word(input logic [11:0] address, input int r_delay, output logic [31:0] data,
                           output logic [1:0] response);
    #1;
    araddr = address;
    arvalid = 1'b1;
    do @(posedge axil_clk); while (!arready);
    #1;
    arvalid = 1'b0;
    araddr = 'x;
    repeat (r_delay) @(posedge axil_clk);
    #1;
    rready = 1'b1;
    do @(posedge axil_clk); while (!rvalid);
    data = rdata;
    response = rresp;
    #1;
    rready = 1'b0;
  endtask

  // Expected register file
  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data,
                                        input logic [3:0] strobe);
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      merge[8*byte_index+:8] = strobe[byte_index] ? data[8*byte_index+:8] : old_value[8*byte_index+:8];
    end
  endfunction

  task automatic model_reset();
    for (int word = 0; word < 1024; word++) begin
      model_value[word] = '0;
      model_mapped[word] = 1'b0;
    end
    for (int word = 0; word <= 5; word++) begin
      model_mapped[word] = 1'b1;
    end
    for (int word = 8; word <= 10; word++) begin
      model_mapped[word] = 1'b1;
    end
    for (int antenna = 0; antenna < 8; antenna++) begin
      model_mapped[16 + antenna] = 1'b1;
      model_value[16 + antenna] = {16'd32, 16'd192};
    end
    for (int step = 0; step < 128; step++) begin
      model_mapped[128 + step] = 1'b1;
      model_value[128 + step] = 32'd32768;
    end
  endtask

  function automatic logic [31:0] model_read(input int word);
    case (word)
      0: return {16'd0, 8'd9, 4'd0, 4'd3};
      2: return {23'd0, ref_zero, 6'd0, profile_active, sweep_active};
      3: return sweep_count;
      4: return profile_count;
      5: return swap_wait;
      default: return model_value[word];
    endcase
  endfunction

  task automatic model_write(input int word, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] merged;
    merged = merge(model_value[word], data, strobe);
    if (word == 1) begin
      model_value[word] = {31'd0, merged[0]};
    end else if (word >= 8 && word <= 10) begin
      model_value[word] = merged;
    end else if (word >= 16 && word < 24) begin
      model_value[word] = {merged[31:16], (merged[15:0] < 16'd192) ? 16'd192 : merged[15:0]};
    end else if (word >= 128 && word < 256) begin
      model_value[word] = {16'd0, merged[15:0]};
    end
  endtask

  task automatic check_read(input int word, input int r_delay);
    logic [31:0] data;
    logic [1:0] response;
    read_word(12'(4 * word), r_delay, data, response);
    check(data == model_read(word) && response == (model_mapped[word] ? OKAY : SLVERR),
          $sformatf("read 0x%03x gave %08x %0d, expected %08x", 4 * word, data, response, model_read(word)));
  endtask

  task automatic check_write(input int word, input logic [31:0] data, input logic [3:0] strobe,
                             input int aw_delay, input int w_delay, input int b_delay);
    logic [1:0] response;
    write_word(12'(4 * word), data, strobe, aw_delay, w_delay, b_delay, response);
    check(response == (model_mapped[word] ? OKAY : SLVERR), $sformatf("write response at 0x%03x", 4 * word));
    model_write(word, data, strobe);
  endtask

  task automatic check_outputs();
    check(run == model_value[1][0], "run output");
    check(nco_freq == model_value[8] && synth_start == model_value[9] && synth_step == model_value[10],
          "NCO and synthesizer outputs");
    for (int antenna = 0; antenna < 8; antenna++) begin
      check(dwell_length[16*antenna+:16] == model_value[16 + antenna][15:0]
            && dwell_blank[16*antenna+:16] == model_value[16 + antenna][31:16], "dwell outputs");
    end
    check_window_port();
  endtask

  // fetch's read port: the index of a claimed cycle addresses the table in the next one
  task automatic check_window_port();
    logic [6:0] previous;
    @(negedge clk);
    window_claim = 1'b1;
    for (int count = 0; count <= 128; count++) begin
      previous = window_index;
      window_index = 7'((count * 45 + 17) % 128);
      if (count > 0) begin
        check(window_value == model_value[128 + int'(previous)][15:0],
              $sformatf("window port at %0d gave %04x", previous, window_value));
      end
      @(negedge clk);
    end
    window_claim = 1'b0;
    window_index = 'x;
    @(negedge clk);
  endtask

  task automatic reset_slave(input int cycles);
    @(posedge axil_clk);
    #1;
    set_axil_port(1'b0);
    repeat (cycles) @(posedge axil_clk);
    #1;
    set_axil_port(1'b1);
    model_reset();
  endtask

  task automatic check_pending_response();
    fork
      begin
        #1;
        awaddr = 12'h020;
        awvalid = 1'b1;
        wdata = 32'h2468_ACE0;
        wstrb = 4'b1111;
        wvalid = 1'b1;
        @(posedge axil_clk);
        #1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        repeat (6) @(posedge axil_clk);
        #1;
        bready = 1'b1;
        do @(posedge axil_clk); while (!bvalid);
        #1;
        bready = 1'b0;
      end
      begin
        repeat (3) @(posedge axil_clk);
        #1;
        awaddr = 12'h028;
        awvalid = 1'b1;
        wdata = 32'h1111_2222;
        wvalid = 1'b1;
        wstrb = 4'b1111;
        araddr = 12'h028;
        arvalid = 1'b1;
        @(posedge axil_clk);
        check(!awready && !wready && arready, "AW and W wait for the pending response");
        #1;
        arvalid = 1'b0;
        rready = 1'b1;
        do @(posedge axil_clk); while (!rvalid);
        check(rdata == model_value[10], "read overtakes a write that was not accepted");
        #1;
        rready = 1'b0;
        do @(posedge axil_clk); while (!(awready && wready));
        #1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b1;
        @(posedge axil_clk);
        do @(posedge axil_clk); while (!bvalid);
        #1;
        bready = 1'b0;
      end
    join
    model_write(8, 32'h2468_ACE0, 4'b1111);
    model_write(10, 32'h1111_2222, 4'b1111);
    check_read(8, 0);
    check_read(10, 0);
  endtask

  task automatic reset_in_transfer();
    fork
      begin
        #1;
        araddr = 12'h020;
        arvalid = 1'b1;
        do @(posedge axil_clk); while (!arready);
        #1;
        arvalid = 1'b0;
      end
      begin
        #1;
        awaddr = 12'h020;
        awvalid = 1'b1;
        wdata = 32'hFFFF_FFFF;
        wstrb = 4'b1111;
        wvalid = 1'b1;
        do @(posedge axil_clk); while (!awready);
        #1;
        awvalid = 1'b0;
        wvalid = 1'b0;
      end
    join
    reset_slave(8);
    check(!bvalid && !rvalid, "responses dropped by the reset");
  endtask

  // Port reset windows. The port falls late_cycles clk cycles and offset ns after the last
  // axil_clk edge, and is held for at least the minimum length.
  task automatic port_fall(input int late_cycles, input realtime offset);
    repeat (late_cycles) @(posedge clk);
    #(offset);
    set_axil_port(1'b0);
  endtask

  task automatic port_release();
    repeat (7) @(posedge axil_clk);
    #1;
    set_axil_port(1'b1);
    model_reset();
    repeat (3) @(posedge axil_clk);
    #1;
  endtask

  function automatic logic settings_match(input int step);
    logic same;
    same = (run == model_value[1][0]) && (nco_freq == model_value[8]) && (synth_start == model_value[9])
           && (synth_step == model_value[10]) && (window_value == model_value[128 + step][15:0]);
    for (int antenna = 0; antenna < 8; antenna++) begin
      same = same && (dwell_length[16*antenna+:16] == model_value[16 + antenna][15:0])
                  && (dwell_blank[16*antenna+:16] == model_value[16 + antenna][31:16]);
    end
    return same;
  endfunction

  // Idle slave: the three ready outputs fall with the port
  task automatic reset_idle(input int late_cycles, input realtime offset);
    @(posedge axil_clk);
    #0.2;
    check(awready && wready && arready, "idle slave ready before the port falls");
    port_fall(late_cycles, offset - 0.2);
    repeat (2) @(posedge axil_clk);
    port_release();
  endtask

  // Both responses waiting: BVALID and RVALID fall with the port and do not come back
  task automatic reset_responses(input int late_cycles, input realtime offset);
    @(posedge axil_clk);
    #1;
    awaddr = 12'h020;
    awvalid = 1'b1;
    wdata = 32'h5A5A_0001;
    wstrb = 4'b1111;
    wvalid = 1'b1;
    araddr = 12'h028;
    arvalid = 1'b1;
    @(posedge axil_clk);
    check(awready && wready && arready, "write and read accepted before the port falls");
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    do @(posedge axil_clk); while (!(bvalid && rvalid));
    #0.2;
    port_fall(late_cycles, offset - 0.2);
    repeat (2) @(posedge axil_clk);
    port_release();
    check(!bvalid && !rvalid, "responses dropped by the port reset");
  endtask

  // A write whose address and data were both taken before the port fell is done on the next
  // edge, and the reset clears it with every setting and table on the second
  task automatic reset_after_write(input int late_cycles, input realtime offset);
    check_write(1, 32'h0000_0001, 4'b0001, 0, 0, 0);
    check_write(9, 32'hC0FF_EE00 + 32'(late_cycles), 4'b1111, 0, 0, 0);
    check_write(10, 32'h0000_0100, 4'b1111, 0, 0, 0);
    check_write(16 + 2, {16'd77, 16'd1000}, 4'b1111, 0, 0, 0);
    check_write(128 + 5, 32'h0000_1234, 4'b0011, 0, 0, 0);
    @(negedge clk);
    window_claim = 1'b1;
    window_index = 7'd5;
    @(posedge axil_clk);
    #1;
    awaddr = 12'h020;
    awvalid = 1'b1;
    wdata = 32'h1357_2468;
    wstrb = 4'b1111;
    wvalid = 1'b1;
    @(posedge axil_clk);
    check(awready && wready, "write accepted before the port falls");
    #0.2;
    awvalid = 1'b0;
    wvalid = 1'b0;
    port_fall(late_cycles, offset - 0.2);
    #0.1;
    check(settings_match(5), "settings held when the port falls");
    model_write(8, 32'h1357_2468, 4'b1111);
    @(posedge axil_clk);
    #0.1;
    check(settings_match(5), $sformatf("write taken before the port fell, at the first edge: NCO_FREQ %08x", nco_freq));
    model_reset();
    @(posedge axil_clk);
    #0.1;
    check(settings_match(5), $sformatf("reset values at the second edge: CTRL.run %b, NCO_FREQ %08x, SYNTH_START %08x",
                                       run, nco_freq, synth_start));
    @(negedge clk);
    window_claim = 1'b0;
    window_index = 'x;
    port_release();
    check(!bvalid, "response of the write done in the reset is dropped");
    check(settings_match(5), "reset values after the release");
  endtask

  // Address taken before the port fell and data offered after it: the write is dropped
  task automatic reset_between_channels(input int late_cycles, input realtime offset);
    check_write(9, 32'h2222_3333, 4'b1111, 0, 0, 0);
    @(posedge axil_clk);
    #1;
    awaddr = 12'h024;
    awvalid = 1'b1;
    @(posedge axil_clk);
    check(awready, "address accepted before the port falls");
    #0.2;
    awvalid = 1'b0;
    port_fall(late_cycles, offset - 0.2);
    #0.1;
    wdata = 32'h4444_5555;
    wstrb = 4'b1111;
    wvalid = 1'b1;
    repeat (2) @(posedge axil_clk);
    #0.1;
    model_reset();
    check(settings_match(0), $sformatf("reset values at the second edge: SYNTH_START %08x", synth_start));
    repeat (3) @(posedge axil_clk);
    #1;
    wvalid = 1'b0;
    port_release();
    check(!bvalid && settings_match(0), "write with its data offered after the port fell is dropped");
  endtask

  realtime fall_offsets[] = '{0.3, 2.5, 4.1, 7.9};

  int unmapped_words[] = '{6, 7, 11, 12, 15, 24, 31, 32, 127, 256, 511, 767, 1023};

  // Edges from the address handshake of a read to its RVALID
  task automatic timed_read(input int word, output logic [31:0] data, output int edges);
    #1;
    araddr = 12'(4 * word);
    arvalid = 1'b1;
    do @(posedge axil_clk); while (!arready);
    #1;
    arvalid = 1'b0;
    araddr = 'x;
    rready = 1'b1;
    edges = 0;
    do begin
      @(posedge axil_clk);
      edges++;
    end while (!rvalid);
    data = rdata;
    check(rresp == OKAY, $sformatf("read 0x%03x answered %0d", 4 * word, rresp));
    #1;
    rready = 1'b0;
  endtask

  // Window reads against fetch's claim of the read port. A read of any other word never waits,
  // a window read waits until the claim ends, and a read in a gap of the claim returns its own
  // entry, whatever index fetch presents.
  logic   claim_random = 1'b0;
  int     claim_cycles = 0;
  longint claim_released = 0;

  always @(negedge clk) begin
    if (claim_random) begin
      window_claim = ($urandom_range(3) != 0);
      window_index = 7'($urandom);
    end else if (claim_cycles > 0) begin
      claim_cycles--;
      window_claim = (claim_cycles != 0);
      window_index = 7'd9;
      if (claim_cycles == 0) begin
        claim_released = $time;
      end
    end
  end

  task automatic check_claimed_reads();
    logic [31:0] data;
    int edges;
    int step;

    // Unclaimed port: RVALID is seen at the third edge after the handshake, as for every other word
    timed_read(128 + 9, data, edges);
    check(edges == 3 && data == model_value[128 + 9], $sformatf("window read took %0d edges, gave %08x", edges, data));

    // Claimed for 150 cycles, entry 9 at the port
    claim_cycles = 150;
    repeat (3) @(posedge axil_clk);
    timed_read(16 + 3, data, edges);
    check(edges == 3 && data == model_value[16 + 3], $sformatf("dwell read during the claim took %0d edges", edges));
    timed_read(128 + 100, data, edges);
    check(claim_released != 0 && $time > claim_released && data == model_value[128 + 100],
          $sformatf("window read during the claim: %0d edges, %08x", edges, data));
    check(edges >= 60, $sformatf("window read waited only %0d edges", edges));

    // Claim in random cycles, gaps of one or more clk cycles
    claim_random = 1'b1;
    for (int count = 0; count < 300; count++) begin
      step = (count * 73 + 11) % 128;
      timed_read(128 + step, data, edges);
      check(data == model_value[128 + step], $sformatf("window %0d read in a claim gap gave %08x", step, data));
      check(edges < 100, $sformatf("window read waited %0d edges", edges));
    end
    claim_random = 1'b0;
    @(negedge clk);
    window_claim = 1'b0;
    window_index = 'x;
  endtask

  // The claim checks run in a process of their own, which keeps the main sequence small
  // enough for Verilator to compile its forks
  event claimed_reads_start;
  logic claimed_reads_done;

  initial begin
    forever begin
      @(claimed_reads_start);
      check_claimed_reads();
      claimed_reads_done = 1'b1;
    end
  end

  task automatic run_claimed_reads();
    claimed_reads_done = 1'b0;
    -> claimed_reads_start;
    wait (claimed_reads_done);
  endtask

  initial begin
    logic [31:0] data;
    int waited;

    model_reset();
    repeat (10) @(posedge axil_clk);
    #1;
    set_axil_port(1'b1);
    repeat (3) @(posedge axil_clk);

    // Reset values of every word
    for (int word = 0; word < 260; word++) begin
      check_read(word, 0);
    end
    check_read(1023, 1);
    check_outputs();

    // Byte strobes and handshake orders
    check_write(8, 32'hDEAD_BEEF, 4'b1111, 0, 0, 0);
    check_write(8, 32'h1122_3344, 4'b0101, 3, 0, 2);
    check_write(9, 32'hCAFE_F00D, 4'b1010, 0, 4, 0);
    check_write(9, 32'h5555_AAAA, 4'b0011, 1, 1, 5);
    check_write(10, 32'h0F0F_0F0F, 4'b1000, 2, 2, 0);
    check_write(10, 32'h7070_7070, 4'b0000, 0, 3, 1);
    check_write(1, 32'hFFFF_FFFF, 4'b1110, 0, 0, 0);
    check_write(1, 32'h0000_0001, 4'b0001, 0, 0, 0);
    check(run == 1'b1, "run set");
    for (int word = 8; word <= 10; word++) begin
      check_read(word, word - 8);
    end
    check_read(1, 0);

    // Dwell lengths clamped
    check_write(16, {16'd500, 16'd100}, 4'b1111, 0, 0, 0);
    check_write(17, {16'd0, 16'd191}, 4'b1111, 0, 0, 0);
    check_write(18, {16'd7, 16'd192}, 4'b1111, 0, 0, 0);
    check_write(19, {16'hFFFF, 16'hFFFF}, 4'b1111, 0, 0, 0);
    check_write(20, {16'd40, 16'h1234}, 4'b1111, 0, 0, 0);
    check_write(20, 32'h0000_0005, 4'b0001, 0, 0, 0);
    check_write(20, 32'h0000_0000, 4'b0010, 0, 0, 0);
    check_write(21, 32'h0001_0000, 4'b0100, 0, 0, 0);
    check_write(22, {16'd9, 16'd193}, 4'b1111, 1, 0, 0);
    check_write(23, 32'h00FF_0000, 4'b1100, 0, 1, 0);
    for (int word = 16; word < 24; word++) begin
      check_read(word, 0);
    end
    check(model_value[16][15:0] == 16'd192 && model_value[20][15:0] == 16'd192, "expected clamps");

    // Window table through both ports
    for (int step = 0; step < 128; step++) begin
      check_write(128 + step, 32'(step * 517 + 3) ^ 32'hABCD_0000, (step % 5 == 0) ? 4'b0001 : 4'b1111,
                  step % 3, step % 2, step % 4);
    end
    for (int step = 0; step < 128; step++) begin
      check_read(128 + step, step % 5);
    end
    check_outputs();
    run_claimed_reads();

    // Read-only words and unmapped addresses
    check_write(0, 32'hFFFF_FFFF, 4'b1111, 0, 0, 0);
    check_write(3, 32'hFFFF_FFFF, 4'b1111, 0, 0, 0);
    check_write(5, 32'h0, 4'b1111, 0, 0, 0);
    foreach (unmapped_words[index]) begin
      check_write(unmapped_words[index], 32'hFFFF_FFFF, 4'b1111, 0, 0, 0);
      check_read(unmapped_words[index], 0);
    end
    for (int word = 0; word < 260; word++) begin
      check_read(word, 0);
    end
    check_outputs();

    // Status inputs
    sweep_active = 1'b1;
    profile_active = 1'b1;
    ref_zero = 1'b1;
    sweep_count = 32'h0000_0001;
    check_read(2, 0);
    check_read(3, 0);
    sweep_active = 1'b0;
    check_read(2, 0);

    // STATUS.ref_zero clear, one axil_clk cycle for each write of bit 8 with its strobe
    clear_cycles = 0;
    check_write(2, 32'h0000_0100, 4'b0010, 0, 0, 0);
    check(clear_cycles == 1, "ref_zero_clear for one cycle");
    check_write(2, 32'h0000_0100, 4'b0001, 0, 0, 0);
    check_write(2, 32'hFFFF_FEFF, 4'b1111, 0, 0, 0);
    check(clear_cycles == 1, "no ref_zero_clear without bit 8 and its strobe");
    check_write(2, 32'h0000_0100, 4'b0010, 0, 0, 0);
    check_write(2, 32'h0000_0100, 4'b0010, 0, 0, 0);
    check(clear_cycles == 3, "ref_zero_clear for back-to-back writes");

    // Write and read accepted in one cycle: the read returns the new value
    @(posedge axil_clk);
    #1;
    awaddr = 12'h024;
    awvalid = 1'b1;
    wdata = 32'h0BAD_CAFE;
    wstrb = 4'b1111;
    wvalid = 1'b1;
    araddr = 12'h024;
    arvalid = 1'b1;
    @(posedge axil_clk);
    check(awready && wready && arready, "write and read accepted together");
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b1;
    rready = 1'b1;
    do @(posedge axil_clk); while (!rvalid);
    check(rdata == 32'h0BAD_CAFE, "read after a write accepted in the same cycle");
    #1;
    bready = 1'b0;
    rready = 1'b0;
    model_write(9, 32'h0BAD_CAFE, 4'b1111);
    repeat (2) @(posedge axil_clk);

    // Read accepted one cycle before a write to the same word returns the old value
    #1;
    araddr = 12'h024;
    arvalid = 1'b1;
    @(posedge axil_clk);
    #1;
    arvalid = 1'b0;
    awaddr = 12'h024;
    awvalid = 1'b1;
    wdata = 32'h1357_9BDF;
    wvalid = 1'b1;
    @(posedge axil_clk);
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    rready = 1'b1;
    do @(posedge axil_clk); while (!rvalid);
    check(rdata == 32'h0BAD_CAFE, "read accepted before a write");
    #1;
    bready = 1'b0;
    rready = 1'b0;
    model_write(9, 32'h1357_9BDF, 4'b1111);
    check_read(9, 0);

    // A write held behind an unaccepted response is not accepted
    check_pending_response();

    // Reset in mid-transfer drops it and restores every register
    reset_in_transfer();

    // An access in the first cycle after the reset waits two cycles for its ready
    arvalid = 1'b1;
    araddr = 12'h020;
    awvalid = 1'b1;
    awaddr = 12'h040;
    wvalid = 1'b1;
    wdata = 32'h0;
    wstrb = 4'b1111;
    waited = 0;
    @(posedge axil_clk);
    while (!arready) begin
      waited++;
      check(!awready && !wready, "write ready during reset");
      @(posedge axil_clk);
    end
    check(waited == 2 && awready && wready, $sformatf("first access waited %0d cycles", waited));
    #1;
    arvalid = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    rready = 1'b1;
    bready = 1'b1;
    do @(posedge axil_clk); while (!rvalid);
    check(rdata == 32'h0, "NCO_FREQ back to reset value");
    #1;
    rready = 1'b0;
    bready = 1'b0;
    model_write(16, 32'h0, 4'b1111);

    // Port reset at points across the axil_clk cycle, idle, with responses waiting, after a
    // write was taken and between a write's address and data
    for (int late_cycles = 0; late_cycles < 2; late_cycles++) begin
      foreach (fall_offsets[index]) begin
        reset_idle(late_cycles, fall_offsets[index]);
        reset_responses(late_cycles, fall_offsets[index]);
        reset_after_write(late_cycles, fall_offsets[index]);
        reset_between_channels(late_cycles, fall_offsets[index]);
      end
    end

    sweep_active = 1'b0;
    profile_active = 1'b0;
    ref_zero = 1'b0;
    for (int word = 0; word < 260; word++) begin
      check_read(word, 0);
    end
    check_outputs();
    run_claimed_reads();

    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
