// Unit bench of sfd_top with two FFT multipliers: shortest dwells, long bank swap waits

`timescale 1ns / 1ps

module sfd_top_m2_tb;

  localparam int MULTIPLIERS = 2;
  localparam int BUTTERFLY_LATENCY = 7;
  localparam int STEPS = 128;
  localparam int ANTENNAS = 8;
  localparam int PAIRS = 64;
  localparam int BINS = 512;
  localparam int SHORTEST_DWELL = 192;
  localparam int LONG_DWELL = 2 * SHORTEST_DWELL;
  localparam int BLANK = 32;

  // Swap wait of the first sweep, which has nothing to drain: the last dwell's normalization and write
  localparam int FIRST_SWAP_WAIT = 117;

  // Cycles per profile of the FFT schedule at two multipliers, and what fetch may add before each load
  localparam int PROFILE_SCHEDULE = 4018;
  localparam int FETCH_ALLOWANCE = 32;
  localparam int LOAD_CYCLES = 128;
  localparam int SWEEP_CYCLES = STEPS * ANTENNAS * SHORTEST_DWELL;

  // Registers
  localparam logic [11:0] CONFIG_ADDR = 12'h000;
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] SWEEP_COUNT_ADDR = 12'h00C;
  localparam logic [11:0] PROFILE_CNT_ADDR = 12'h010;
  localparam logic [11:0] SWAP_WAIT_ADDR = 12'h014;
  localparam logic [11:0] NCO_FREQ_ADDR = 12'h020;
  localparam logic [11:0] DWELL_ADDR = 12'h040;
  localparam int OKAY = 0;

  // Clocks and ports
  logic         clk = 1'b0;
  logic         tck = 1'b0;
  logic         axil_clk_en = 1'b0;
  logic         rst_n = 1'b0;
  logic         axil_rst_n = 1'b0;
  logic         trst_n = 1'b0;
  logic [111:0] fe_rx_data = '0;
  logic [13:0]  fe_ref_data = '0;
  logic [31:0]  fe_synth_word;
  logic         fe_synth_load;
  logic [2:0]   fe_tx_sel;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         m_axis_tlast;
  logic [5:0]   m_axis_tuser;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         tdo;
  logic [19:0]  scan_out;

  sfd_top #(
    .IFFT_MULTIPLIERS(MULTIPLIERS)
  ) dut (
    .clk            (clk),
    .axil_clk_en    (axil_clk_en),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .fe_rx_data     (fe_rx_data),
    .fe_ref_data    (fe_ref_data),
    .fe_synth_word  (fe_synth_word),
    .fe_synth_load  (fe_synth_load),
    .fe_tx_sel      (fe_tx_sel),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .tck            (tck),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // Register file in reset as the master sees it, two axil_clk edges of synchronizer included
  int   axil_settle = 2;
  logic axil_slave_in_reset;

  assign axil_slave_in_reset = !axil_rst_n || axil_settle != 0;

  axil_master u_axil (
    .clk            (clk),
    .clk_en         (axil_clk_en),
    .slave_in_reset (axil_slave_in_reset),
    .awaddr         (s_axil_awaddr),
    .awvalid        (s_axil_awvalid),
    .awready        (s_axil_awready),
    .wdata          (s_axil_wdata),
    .wstrb          (s_axil_wstrb),
    .wvalid         (s_axil_wvalid),
    .wready         (s_axil_wready),
    .bresp          (s_axil_bresp),
    .bvalid         (s_axil_bvalid),
    .bready         (s_axil_bready),
    .araddr         (s_axil_araddr),
    .arvalid        (s_axil_arvalid),
    .arready        (s_axil_arready),
    .rdata          (s_axil_rdata),
    .rresp          (s_axil_rresp),
    .rvalid         (s_axil_rvalid),
    .rready         (s_axil_rready)
  );

  always @(posedge u_axil.aclk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      axil_settle <= 2;
    end else if (axil_settle != 0) begin
      axil_settle <= axil_settle - 1;
    end
  end

  // Clocks, with axil_clk_en from a clk register as in the SoC
  initial begin
    forever begin
      #4.1665ns;
      clk = ~clk;
    end
  end

  initial begin
    #13.7ns;
    forever begin
      #50.2ns;
      tck = ~tck;
    end
  end

  always @(posedge clk) begin
    axil_clk_en <= ~axil_clk_en;
  end

  // Bench state
  int          sweeps = 3;
  int          errors = 0;
  longint      cycle = 0;
  longint      watchdog_cycles = 0;
  logic        armed = 1'b0;

  int          dwell_length = SHORTEST_DWELL;
  logic        sweep_open = 1'b0;
  int          step = 0;
  int          antenna = 0;
  longint      dwell_start_cycle = 0;
  logic [2:0]  previous_tx_sel = '0;
  int          sweeps_started = 0;
  longint      sweep_start_cycle [$];
  longint      last_dwell_end = 0;
  longint      gaps [$];
  longint      gap_total = 0;

  int          beat = 0;
  int          profile_pair = 0;
  int          profiles_completed = 0;
  longint      tlast_cycle [$];
  longint      last_beat_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at cycle %0d: %s", cycle, text);
    end
  endfunction

  task automatic finish_bench();
    int total;
    total = errors + u_axil.errors;
    $display("%0d sweeps started, %0d profiles, %0d errors", sweeps_started, profiles_completed, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
    end
    $finish;
  endtask

  // Front end: every dwell lasts dwell_length cycles, antennas walk 0 to 7, and the wait
  // between sweeps is the cycles from the end of the last dwell to the next sweep's start edge
  always @(negedge clk) begin
    logic detect;
    logic last;

    if (watchdog_cycles != 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d sweeps started and %0d profiles after %0d cycles", sweeps_started,
                     profiles_completed, cycle));
      finish_bench();
    end

    if (armed) begin
      detect = fe_synth_load || fe_tx_sel != previous_tx_sel;
      last = step == STEPS - 1 && antenna == ANTENNAS - 1;
      if (sweep_open && detect && cycle - dwell_start_cycle != dwell_length) begin
        fail($sformatf("dwell of step %0d antenna %0d lasted %0d cycles", step, antenna, cycle - dwell_start_cycle));
      end
      if (sweep_open && last && cycle - dwell_start_cycle == dwell_length) begin
        sweep_open = 1'b0;
        last_dwell_end = cycle;
      end else if (sweep_open && !last && cycle - dwell_start_cycle > dwell_length) begin
        fail($sformatf("no dwell followed step %0d antenna %0d", step, antenna));
        sweep_open = 1'b0;
      end

      if (detect) begin
        if (fe_synth_load) begin
          if (fe_tx_sel != 3'd0) begin
            fail($sformatf("fe_synth_load with fe_tx_sel %0d", fe_tx_sel));
          end
          if (sweep_open && antenna != ANTENNAS - 1) begin
            fail($sformatf("new step after antenna %0d of step %0d", antenna, step));
          end
          if (sweep_open) begin
            step++;
          end else begin
            if (sweeps_started > 0) begin
              gaps.push_back(cycle - last_dwell_end);
              gap_total += cycle - last_dwell_end;
            end
            sweeps_started++;
            sweep_start_cycle.push_back(cycle);
            sweep_open = 1'b1;
            step = 0;
          end
        end else if (!sweep_open) begin
          fail($sformatf("fe_tx_sel changed to %0d with no sweep running", fe_tx_sel));
        end else if (32'(fe_tx_sel) != 32'(antenna + 1)) begin
          fail($sformatf("fe_tx_sel went from %0d to %0d", antenna, fe_tx_sel));
        end
        antenna = int'(fe_tx_sel);
        dwell_start_cycle = cycle;
      end
      previous_tx_sel = fe_tx_sel;
    end
  end

  // Samples: a constant reference and a different constant on each receive channel
  initial begin
    fe_ref_data = 14'sd3000;
    for (int c = 0; c < 8; c++) begin
      fe_rx_data[14*c +: 14] = 14'(200 * c - 700);
    end
  end

  // Stream: a beat seen here with tready high is taken at the next rising edge
  always @(negedge clk) begin
    if (armed && m_axis_tvalid && m_axis_tready) begin
      if (beat == 0) begin
        profile_pair = int'(m_axis_tuser);
        if (profile_pair != profiles_completed % PAIRS) begin
          fail($sformatf("profile of pair %0d, expected pair %0d", profile_pair, profiles_completed % PAIRS));
        end
      end else if (int'(m_axis_tuser) != profile_pair) begin
        fail($sformatf("m_axis_tuser changed from %0d to %0d at bin %0d", profile_pair, m_axis_tuser, beat));
      end
      if (m_axis_tlast != (beat == BINS - 1)) begin
        fail($sformatf("m_axis_tlast %b at bin %0d of pair %0d", m_axis_tlast, beat, profile_pair));
      end
      last_beat_cycle = cycle;
      beat++;
      if (beat == BINS) begin
        beat = 0;
        profiles_completed++;
        tlast_cycle.push_back(cycle);
      end
    end
  end

  // Register access

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    int resp;
    u_axil.write(addr, data, 4'hF, resp);
    if (resp != OKAY) begin
      fail($sformatf("write of %03x answered %0d", addr, resp));
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int resp;
    u_axil.read(addr, data, resp);
    if (resp != OKAY) begin
      fail($sformatf("read of %03x answered %0d", addr, resp));
    end
  endtask

  task automatic reg_expect(input string name, input logic [11:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s is %08x, expected %08x in bits %08x", name, data, expected, mask));
    end
  endtask

  // STATUS in a sweep: running, ref_zero clear, no reserved bit set
  task automatic check_status();
    reg_expect("STATUS", STATUS_ADDR, 32'h1, 32'hFFFF_FFFD);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Waits for a sweep start at the ports, then reads SWAP_WAIT inside that sweep
  task automatic check_swap_wait(input int sweep);
    logic [31:0] value;
    while (sweeps_started < sweep) @(negedge clk);
    wait_cycles(1000);
    reg_read(SWAP_WAIT_ADDR, value);
    if (sweep > 1) begin
      $display("sweep %0d started at cycle %0d after a wait of %0d cycles; SWAP_WAIT %0d", sweep,
               sweep_start_cycle[sweep - 1], gaps[sweep - 2], value);
    end
    if (longint'(value) != gap_total) begin
      fail($sformatf("SWAP_WAIT %0d at sweep %0d, the ports show %0d cycles between sweeps", value, sweep,
                     gap_total));
    end
    check_status();
  endtask

  // Steady profile period from the tlast beats, with tready high throughout
  task automatic check_profile_rate(output longint period);
    longint interval;
    longint shortest;
    longint longest;
    int count;
    shortest = 0;
    longest = 0;
    count = tlast_cycle.size() - 1;
    for (int p = 1; p <= count; p++) begin
      interval = tlast_cycle[p] - tlast_cycle[p - 1];
      shortest = (p == 1 || interval < shortest) ? interval : shortest;
      longest = (interval > longest) ? interval : longest;
    end
    period = longest;
    $display("cycles per profile: %0d to %0d over %0d profiles", shortest, longest, count);
    if (shortest < PROFILE_SCHEDULE || longest > PROFILE_SCHEDULE + FETCH_ALLOWANCE) begin
      fail($sformatf("cycles per profile %0d to %0d, expected %0d plus at most %0d of fetch", shortest, longest,
                     PROFILE_SCHEDULE, FETCH_ALLOWANCE));
    end
  endtask

  // The banks swap once fetch has sent the drain bank's last value. The first drain starts
  // with the FFT idle, so its last load ends 63 profiles and one load after the swap that
  // started it. Later drains start behind a busy FFT, and a sweep and its wait then last
  // 64 profiles.
  task automatic check_swap_waits(input longint period);
    longint earliest;
    longint latest;
    if (gaps[0] != FIRST_SWAP_WAIT) begin
      fail($sformatf("first swap waited %0d cycles, expected %0d with nothing to drain", gaps[0], FIRST_SWAP_WAIT));
    end
    earliest = 63 * period + LOAD_CYCLES - SWEEP_CYCLES;
    latest = earliest + FETCH_ALLOWANCE;
    if (gaps[1] < earliest || gaps[1] > latest) begin
      fail($sformatf("second swap waited %0d cycles, expected %0d to %0d", gaps[1], earliest, latest));
    end
    for (int i = 2; i < gaps.size(); i++) begin
      if (SWEEP_CYCLES + gaps[i] != PAIRS * period) begin
        fail($sformatf("swap %0d waited %0d cycles, expected %0d for 64 profiles of %0d cycles", i + 1, gaps[i],
                       PAIRS * period - SWEEP_CYCLES, period));
      end
    end
  endtask

  // The last sweep outlasts the drain behind it, so fetch and the FFT are idle at the end of
  // that drain's last profile. Bins 510 and 511 are held there in the output register and the
  // skid register, which alone must keep STATUS.profile_active high.
  task automatic check_held_profile_end();
    int last_profile;
    int waited;
    last_profile = sweeps * PAIRS - 1;

    // Stop the stream once bin 509 is taken
    while (!(profiles_completed == last_profile && beat == BINS - 2)) @(posedge clk);
    #1ns;
    m_axis_tready = 1'b0;

    // Bin 511 leaves the FFT's output buffer
    waited = 0;
    while ((dut.u_fetch.busy || dut.u_ifft.busy) && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    #1ns;
    if (dut.u_fetch.busy || dut.u_ifft.busy || !m_axis_tvalid) begin
      fail($sformatf("last beats of pair %0d held: fetch busy %b, FFT busy %b, m_axis_tvalid %b", profile_pair,
                     dut.u_fetch.busy, dut.u_ifft.busy, m_axis_tvalid));
    end

    // Profile still in progress
    $display("bins 510 and 511 of pair %0d held from cycle %0d, fetch and the FFT idle", profile_pair, cycle);
    reg_expect("STATUS with the last two beats held", STATUS_ADDR, 32'h3, '1);
    if (dut.u_fetch.busy || dut.u_ifft.busy || !m_axis_tvalid || beat != BINS - 2) begin
      fail($sformatf("hold ended during the STATUS read: fetch busy %b, FFT busy %b, m_axis_tvalid %b, bin %0d",
                     dut.u_fetch.busy, dut.u_ifft.busy, m_axis_tvalid, beat));
    end

    // Release, then read once the last beat has left
    @(posedge clk);
    #1ns;
    m_axis_tready = 1'b1;
    waited = 0;
    while (profiles_completed == last_profile && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    #1ns;
    if (profiles_completed != last_profile + 1 || m_axis_tvalid) begin
      fail($sformatf("after the release %0d profiles, m_axis_tvalid %b", profiles_completed, m_axis_tvalid));
    end
    reg_expect("STATUS after the last beat", STATUS_ADDR, 32'h1, '1);
  endtask

  initial begin
    logic [31:0] value;
    longint period;

    // Sweeps run in full; the bench also waits for the start of the next one and its swap wait
    void'($value$plusargs("sweeps=%d", sweeps));
    if (sweeps < 2) begin
      fail("at least two sweeps are needed for a swap wait with a drain behind it");
      finish_bench();
    end
    // A sweep and its swap wait take under 270,000 cycles
    watchdog_cycles = longint'(sweeps + 1) * 270000;

    // Power on
    repeat (60) @(posedge clk);
    #1ns;
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    trst_n = 1'b1;
    armed = 1'b1;
    wait_cycles(8);

    // Configuration and the shortest dwell on every antenna
    reg_read(CONFIG_ADDR, value);
    $display("CONFIG %08x: IFFT_MULTIPLIERS %0d, butterfly latency %0d", value, value[3:0], value[15:8]);
    if (value !== 32'(BUTTERFLY_LATENCY << 8 | MULTIPLIERS)) begin
      fail($sformatf("CONFIG is %08x, expected %08x", value, 32'(BUTTERFLY_LATENCY << 8 | MULTIPLIERS)));
    end
    for (int a = 0; a < ANTENNAS; a++) begin
      reg_write(DWELL_ADDR + 12'(4 * a), 32'(BLANK << 16 | SHORTEST_DWELL));
    end
    for (int a = 0; a < ANTENNAS; a++) begin
      reg_expect($sformatf("DWELL[%0d]", a), DWELL_ADDR + 12'(4 * a), 32'(BLANK << 16 | SHORTEST_DWELL), '1);
    end
    reg_expect("NCO_FREQ", NCO_FREQ_ADDR, 32'd0, '1);
    reg_expect("SWAP_WAIT", SWAP_WAIT_ADDR, 32'd0, '1);
    reg_expect("STATUS", STATUS_ADDR, 32'd0, '1);
    reg_write(CTRL_ADDR, 32'h1);

    // Sweeps, one swap wait read in each after the first
    for (int sweep = 1; sweep <= sweeps; sweep++) begin
      check_swap_wait(sweep);
    end

    // Last sweep at the long dwell, written between sweeps
    while (sweep_open) @(negedge clk);
    dwell_length = LONG_DWELL;
    for (int a = 0; a < ANTENNAS; a++) begin
      reg_write(DWELL_ADDR + 12'(4 * a), 32'(BLANK << 16 | LONG_DWELL));
    end
    if (sweeps_started != sweeps) begin
      fail("the last sweep started before its dwell table was written");
    end
    check_swap_wait(sweeps + 1);

    // Counters, read well away from a sweep end and a profile end
    while (!(profiles_completed >= (sweeps - 1) * PAIRS && beat == 0 && cycle > last_beat_cycle + 100)) begin
      @(negedge clk);
    end
    reg_expect("PROFILE_CNT", PROFILE_CNT_ADDR, 32'(profiles_completed), '1);
    reg_expect("SWEEP_COUNT", SWEEP_COUNT_ADDR, 32'(sweeps_started - 1), '1);
    check_status();
    check_profile_rate(period);
    check_swap_waits(period);
    check_held_profile_end();
    finish_bench();
  end

endmodule
