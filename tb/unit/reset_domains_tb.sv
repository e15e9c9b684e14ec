// Unit bench of the crossings between sfd_top's reset domains, each reset asserted alone between clock edges

`timescale 1ns / 1ps

module reset_domains_tb;

  localparam int MULTIPLIERS = 2;
  localparam int STEPS = 128;
  localparam int ANTENNAS = 8;
  localparam int SHORTEST_DWELL = 192;
  localparam int LONG_DWELL = 200;
  localparam int BLANK = 40;
  localparam logic [19:0] ALL_MACROS = 20'hF_FFFF;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0011;
  localparam logic [13:0] REFERENCE = 14'sd3000;
  localparam realtime TCK_HALF = 50.2ns;

  // Minimum reset lengths, axil_rst_n as 8 axil_clk cycles of clk
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXIL_RESET_CYCLES = 16;
  localparam int TAP_RESET_CYCLES = 4;

  // Every reset falls this long after a clk rising edge, well clear of the falling edge at 4.17 ns
  localparam realtime ASSERT_OFFSET = 3.1ns;

  localparam longint WATCHDOG_CYCLES = 300000;

  // Registers
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] NCO_FREQ_ADDR = 12'h020;
  localparam logic [11:0] SYNTH_START_ADDR = 12'h024;
  localparam logic [11:0] SYNTH_STEP_ADDR = 12'h028;
  localparam logic [11:0] DWELL_ADDR = 12'h040;
  localparam logic [11:0] WINDOW_ADDR = 12'h200;
  localparam int OKAY = 0;
  localparam int DROPPED = 4;

  // Resets
  localparam int CORE = 0;
  localparam int AXIL = 1;
  localparam int TAP = 2;
  localparam int RESETS = 3;

  // Monitored crossings, one table row each
  typedef enum int {
    RUN,
    NCO_FREQ,
    SYNTH_START,
    SYNTH_STEP,
    DWELL_LENGTH,
    DWELL_BLANK,
    WINDOW_VALUE,
    REF_ZERO_CLEAR,
    READ_STEP,
    SETTING_GATES,
    DWELL_GATES,
    WINDOW_GATES,
    WINDOW_CLAIM,
    WINDOW_INDEX,
    SWEEP_ACTIVE,
    PROFILE_ACTIVE,
    REF_ZERO,
    SWEEP_COUNT,
    PROFILE_COUNT,
    SWAP_WAIT,
    BUTTERFLY_LATENCY,
    REQUEST_MASK,
    ROWS
  } row_t;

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
  logic         tms;
  logic         tdi;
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
    .m_axis_tready  (1'b1),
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
    .tms            (tms),
    .tdi            (tdi),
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

  tap_driver #(.TCK_HALF(TCK_HALF)) u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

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

  // Last sampling edges. Registers change in the time step of their clock edge, after these
  // blocks have run, so a change in any other time step came from an asynchronous clear.
  realtime clk_edge = 0.0;
  realtime tck_edge = 0.0;

  always @(posedge clk) begin
    clk_edge = $realtime;
  end

  always @(posedge tck) begin
    tck_edge = $realtime;
  end

  // Bench state
  int     errors = 0;
  longint cycle = 0;
  logic   armed = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 60) begin
      $display("ERROR at cycle %0d: %s", cycle, text);
    end
  endfunction

  // Crossing table
  string row_name [ROWS] = '{
    "u_regs.run",
    "u_regs.nco_freq",
    "u_regs.synth_start",
    "u_regs.synth_step",
    "u_regs.dwell_length",
    "u_regs.dwell_blank",
    "u_regs.window_value",
    "u_regs.ref_zero_clear",
    "u_regs.read_address[6:0]",
    "u_regs.g_setting gate enables",
    "u_regs.g_dwell gate enables",
    "u_regs.g_window gate enables",
    "u_fetch.window_claim",
    "u_fetch.window_index",
    "sweep_active",
    "profile_active",
    "ref_zero",
    "sweep_count",
    "profile_count",
    "swap_wait",
    "butterfly_latency",
    "u_mbist_ctl.request_mask"
  };

  int row_reset [ROWS] = '{
    AXIL, AXIL, AXIL, AXIL, AXIL, AXIL, AXIL, AXIL, AXIL, AXIL, AXIL, AXIL,
    CORE, CORE, CORE, CORE, CORE, CORE, CORE, CORE, CORE,
    TAP
  };

  int row_members [ROWS] = '{
    1, 1, 1, 1, 1, 1, 1, 1, 1, 12, 24, 256,
    1, 1, 1, 1, 1, 1, 1, 1, 1,
    1
  };

  string reset_name [RESETS] = '{"rst_n", "axil_rst_n", "trst_n"};

  int           changes [ROWS];
  int           cleared [ROWS];
  int           violations [ROWS];
  logic [255:0] member_cleared [ROWS];
  int           resets_applied [RESETS];
  logic [19:0]  mask_at_tap_reset = '0;

  initial begin
    for (int row = 0; row < ROWS; row++) begin
      changes[row] = 0;
      cleared[row] = 0;
      violations[row] = 0;
      member_cleared[row] = '0;
    end
    for (int reset = 0; reset < RESETS; reset++) begin
      resets_applied[reset] = 0;
    end
  end

  function automatic string member_name(input int row, input int member);
    case (row)
      SETTING_GATES: return $sformatf("u_regs.g_setting[%0d].g_byte[%0d].u_gate.enable", member / 4, member % 4);
      DWELL_GATES: begin
        if (member < ANTENNAS) begin
          return $sformatf("u_regs.g_dwell[%0d].u_length_gate.enable", member);
        end
        return $sformatf("u_regs.g_dwell[%0d].g_blank_byte[%0d].u_gate.enable", (member - ANTENNAS) / 2,
                         (member - ANTENNAS) % 2);
      end
      WINDOW_GATES: return $sformatf("u_regs.g_window[%0d].g_byte[%0d].u_gate.enable", member / 2, member % 2);
      default: return row_name[row];
    endcase
  endfunction

  function automatic logic reset_asserted(input int reset);
    case (reset)
      CORE: return !rst_n;
      AXIL: return !axil_rst_n;
      default: return !trst_n;
    endcase
  endfunction

  function automatic string clock_name(input int row);
    return (row == REQUEST_MASK) ? "tck" : "clk";
  endfunction

  function automatic void note_change(input int row, input int member);
    realtime edge_time;
    if (!armed) begin
      return;
    end
    edge_time = (row == REQUEST_MASK) ? tck_edge : clk_edge;
    changes[row]++;
    if (reset_asserted(row_reset[row])) begin
      cleared[row]++;
      member_cleared[row][member] = 1'b1;
    end
    if ($realtime != edge_time) begin
      violations[row]++;
      if (violations[row] <= 4) begin
        $display("ERROR: %s changed at %0.3f ns, last %s rising edge at %0.3f ns", member_name(row, member),
                 $realtime, clock_name(row), edge_time);
      end else if (violations[row] == 5) begin
        $display("ERROR: further changes of %s between %s edges are counted, not printed", row_name[row],
                 clock_name(row));
      end
    end
  endfunction

  // Register file into clk logic (seq, nco, fetch, norm_coef), sampled on clk
  always @(dut.u_regs.run) note_change(RUN, 0);
  always @(dut.u_regs.nco_freq) note_change(NCO_FREQ, 0);
  always @(dut.u_regs.synth_start) note_change(SYNTH_START, 0);
  always @(dut.u_regs.synth_step) note_change(SYNTH_STEP, 0);
  always @(dut.u_regs.dwell_length) note_change(DWELL_LENGTH, 0);
  always @(dut.u_regs.dwell_blank) note_change(DWELL_BLANK, 0);
  always @(dut.u_regs.window_value) note_change(WINDOW_VALUE, 0);
  always @(dut.u_regs.ref_zero_clear) note_change(REF_ZERO_CLEAR, 0);

  // The read address, cleared by axil_rst_n, is loaded into the window port's table_index on
  // clk, a register that no reset clears. Only bits 6 to 0 go there.
  logic [6:0] read_step;

  assign read_step = dut.u_regs.read_address[6:0];

  always @(read_step) note_change(READ_STEP, 0);

  // Clock gate enables of the register file, latched while clk is low
  for (genvar word = 0; word < 3; word++) begin : g_setting_watch
    for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_byte_watch
      always @(dut.u_regs.g_setting[word].g_byte[byte_index].u_gate.enable) begin
        note_change(SETTING_GATES, 4 * word + byte_index);
      end
    end
  end

  for (genvar antenna = 0; antenna < ANTENNAS; antenna++) begin : g_dwell_watch
    always @(dut.u_regs.g_dwell[antenna].u_length_gate.enable) begin
      note_change(DWELL_GATES, antenna);
    end
    for (genvar byte_index = 0; byte_index < 2; byte_index++) begin : g_blank_watch
      always @(dut.u_regs.g_dwell[antenna].g_blank_byte[byte_index].u_gate.enable) begin
        note_change(DWELL_GATES, ANTENNAS + 2 * antenna + byte_index);
      end
    end
  end

  for (genvar step = 0; step < STEPS; step++) begin : g_window_watch
    for (genvar byte_index = 0; byte_index < 2; byte_index++) begin : g_byte_watch
      always @(dut.u_regs.g_window[step].g_byte[byte_index].u_gate.enable) begin
        note_change(WINDOW_GATES, 2 * step + byte_index);
      end
    end
  end

  // Core into the register file: the window port's table_index and table_turn, and
  // s_axil_rdata. axil_clk edges are clk edges.
  always @(dut.u_fetch.window_claim) note_change(WINDOW_CLAIM, 0);
  always @(dut.u_fetch.window_index) note_change(WINDOW_INDEX, 0);
  always @(dut.sweep_active) note_change(SWEEP_ACTIVE, 0);
  always @(dut.profile_active) note_change(PROFILE_ACTIVE, 0);
  always @(dut.ref_zero) note_change(REF_ZERO, 0);
  always @(dut.sweep_count) note_change(SWEEP_COUNT, 0);
  always @(dut.profile_count) note_change(PROFILE_COUNT, 0);
  always @(dut.swap_wait) note_change(SWAP_WAIT, 0);
  always @(dut.butterfly_latency) note_change(BUTTERFLY_LATENCY, 0);

  // BIST launch mask, a tck register that engine_start loads on clk when the synchronized
  // request rises, so it may change only on its own tck edges
  always @(dut.u_mbist_ctl.request_mask) note_change(REQUEST_MASK, 0);

  // Not monitored: every signal that enters an sfd_sync pair (the reset synchronizers, the BIST
  // request and acknowledge, and the done and fail bits), since the pair resolves it. test_mode
  // is a static mode bit, set through the TAP before scan and never changed in functional use.
  // table_index and table_turn have no reset, so they change on clk edges alone.

  // Names are padded here, since Verilator 5.046 left-justified the numbers of a $display that had a %-Ns field
  function automatic string pad(input string text, input int width);
    string padded;
    padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  task automatic finish_bench();
    int total;
    int missing;
    int first_missing;
    int row_violations [RESETS];

    // Crossing table
    $display("");
    $display("%s %s %s %9s %9s %11s", pad("crossing", 34), pad("domain", 11), pad("clock", 5), "changes",
             "in reset", "violations");
    for (int row = 0; row < ROWS; row++) begin
      $display("%s %s %s %9d %9d %11d", pad(row_name[row], 34), pad(reset_name[row_reset[row]], 11),
               pad(clock_name(row), 5), changes[row], cleared[row], violations[row]);
    end
    $display("");

    for (int reset = 0; reset < RESETS; reset++) begin
      row_violations[reset] = 0;
    end
    for (int row = 0; row < ROWS; row++) begin
      row_violations[row_reset[row]] += violations[row];
    end
    for (int reset = 0; reset < RESETS; reset++) begin
      $display("%s: applied %0d times, %0d changes between sampling edges in its domain's crossings",
               reset_name[reset], resets_applied[reset], row_violations[reset]);
      if (resets_applied[reset] == 0) begin
        fail($sformatf("%s was never applied", reset_name[reset]));
      end
    end

    // Every crossing must have been cleared from a value other than its reset value. The
    // butterfly latency is a constant of the build, so it never changes. trst_n clears the
    // launch request but need not clear request_mask, so there the test needs a mask held
    // when trst_n fell.
    if (mask_at_tap_reset == '0) begin
      fail("u_mbist_ctl.request_mask held no mask when trst_n fell, so the test was vacuous there");
    end
    for (int row = 0; row < ROWS; row++) begin
      if (row == BUTTERFLY_LATENCY || row == REQUEST_MASK) begin
        continue;
      end
      missing = 0;
      first_missing = -1;
      for (int member = 0; member < row_members[row]; member++) begin
        if (!member_cleared[row][member]) begin
          missing++;
          first_missing = (first_missing < 0) ? member : first_missing;
        end
      end
      if (missing != 0) begin
        fail($sformatf("%s: %0d of %0d never changed while %s was asserted (first %s), so the test was vacuous there",
                       row_name[row], missing, row_members[row], reset_name[row_reset[row]],
                       member_name(row, first_missing)));
      end
    end

    total = errors + u_axil.errors + u_tap.errors;
    for (int reset = 0; reset < RESETS; reset++) begin
      total += row_violations[reset];
    end
    $display("%0d errors", total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: the run took over %0d cycles", WATCHDOG_CYCLES));
      finish_bench();
    end
  end

  // Samples: a constant reference and a different constant on each receive channel
  initial begin
    fe_ref_data = REFERENCE;
    for (int c = 0; c < 8; c++) begin
      fe_rx_data[14*c +: 14] = 14'(200 * c - 700);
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

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Every setting and table entry away from its reset value, then CTRL.run
  task automatic configure();
    reg_write(NCO_FREQ_ADDR, 32'h0123_4567);
    reg_write(SYNTH_START_ADDR, 32'h2000_0000);
    reg_write(SYNTH_STEP_ADDR, 32'h0010_0000);
    for (int a = 0; a < ANTENNAS; a++) begin
      reg_write(DWELL_ADDR + 12'(4 * a), 32'(BLANK << 16 | ((a == ANTENNAS - 1) ? LONG_DWELL : SHORTEST_DWELL)));
    end
    for (int s = 0; s < STEPS; s++) begin
      reg_write(WINDOW_ADDR + 12'(4 * s), 32'h7F00 | 32'(s + 1));
    end
    reg_write(CTRL_ADDR, 32'h1);
  endtask

  // Assertion time: a clk rising edge plus the offset, and for trst_n also 1 ns clear of both tck edges
  function automatic logic near_tck_edge();
    realtime phase;
    phase = $realtime - tck_edge;
    return phase < 1ns || (phase > TCK_HALF - 1ns && phase < TCK_HALF + 1ns) || phase > 2 * TCK_HALF - 1ns;
  endfunction

  task automatic between_edges(input logic avoid_tck);
    @(posedge clk);
    #ASSERT_OFFSET;
    while (avoid_tck && near_tck_edge()) begin
      @(posedge clk);
      #ASSERT_OFFSET;
    end
  endtask

  function automatic void note_assertion(input int reset);
    resets_applied[reset]++;
    $display("%s asserted at %0.3f ns: last clk edge %0.3f ns, last tck edge %0.3f ns", reset_name[reset],
             $realtime, clk_edge, tck_edge);
  endfunction

  task automatic tap_reset();
    between_edges(1'b1);
    u_tap.abort = 1'b1;
    mask_at_tap_reset = dut.u_mbist_ctl.request_mask;
    trst_n = 1'b0;
    note_assertion(TAP);
    repeat (TAP_RESET_CYCLES + 1) @(posedge tck);
    #10ns;
    trst_n = 1'b1;
    u_tap.abort = 1'b0;
  endtask

  // The reset falls inside the one-cycle ref_zero_clear pulse of a STATUS write, whose response
  // the reset then drops, and after a read that leaves a non-zero step in read_address
  task automatic axil_reset();
    logic [31:0] value;
    int resp;
    reg_read(SYNTH_STEP_ADDR, value);
    fork
      begin
        u_axil.write(STATUS_ADDR, 32'h100, 4'b0010, resp);
        if (resp != DROPPED) begin
          fail($sformatf("STATUS write across axil_rst_n answered %0d, expected to be dropped", resp));
        end
      end
    join_none
    @(posedge dut.u_regs.ref_zero_clear);
    #ASSERT_OFFSET;
    u_axil.abort();
    axil_rst_n = 1'b0;
    note_assertion(AXIL);
    repeat (AXIL_RESET_CYCLES) @(posedge clk);
    #ASSERT_OFFSET;
    axil_rst_n = 1'b1;
    while (axil_settle != 0) @(posedge clk);
  endtask

  task automatic core_reset();
    between_edges(1'b0);
    rst_n = 1'b0;
    note_assertion(CORE);
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #ASSERT_OFFSET;
    rst_n = 1'b1;
  endtask

  initial begin
    logic [3:0] captured;
    logic [63:0] out;

    // Power on
    repeat (60) @(posedge clk);
    #1ns;
    armed = 1'b1;
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    trst_n = 1'b1;
    wait_cycles(8);

    // BIST of every macro from the TAP, which leaves its mask in request_mask
    u_tap.idle(5);
    u_tap.shift_ir(IR_MBIST_CTRL, captured);
    u_tap.shift_dr(20, {44'd0, ALL_MACROS}, out);
    while (dut.bist_status[19:0] != ALL_MACROS) @(posedge tck);
    $display("BIST of all macros done at cycle %0d, fail bits %05x, request_mask %05x", cycle, dut.bist_status[39:20],
             dut.u_mbist_ctl.request_mask);

    // Settings and tables, and the first sweep
    configure();
    while (!dut.sweep_active) @(negedge clk);
    wait_cycles(2000);

    // trst_n alone, with the BIST mask held
    tap_reset();
    wait_cycles(500);

    // axil_rst_n alone in the first sweep, then the settings again for the second
    axil_reset();
    configure();

    // Second sweep, behind a counted swap wait, with the first sweep's bank draining
    while (!(dut.sweep_count != 0 && dut.sweep_active)) @(negedge clk);
    $display("second sweep at cycle %0d: SWEEP_COUNT %0d, SWAP_WAIT %0d", cycle, dut.sweep_count, dut.swap_wait);

    // A zero reference sets STATUS.ref_zero
    fe_ref_data = '0;
    while (!dut.ref_zero) @(negedge clk);
    fe_ref_data = REFERENCE;

    // rst_n alone in the middle of a pair's window claim, after the first profile
    while (!(dut.profile_count != 0 && dut.u_fetch.window_claim && dut.u_fetch.window_index >= 7'd16
             && dut.u_fetch.window_index <= 7'd96)) begin
      @(negedge clk);
    end
    $display("core reset at cycle %0d: PROFILE_CNT %0d, window_index %0d", cycle, dut.profile_count,
             dut.u_fetch.window_index);
    core_reset();
    wait_cycles(200);
    finish_bench();
  end

endmodule
