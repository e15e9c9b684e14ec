// Unit testbench of the channel partition at its ports

`timescale 1ns / 1ps

module sfd_chan_tb;

  localparam realtime PERIOD = 8.333ns;
  localparam int DRAIN_LATENCY = 5;

  // Partition memory timing. norm_valid comes NORM_EARLIEST to f - NORM_MARGIN cycles after
  // its dwell_end, f the next dwell's length, and pulses at least NORM_SPACING apart. Counted
  // from norm_valid, the normalization starts in the next cycle, reads the dumps up to cycle
  // LAST_READ, and its word reaches the macro at edge MACRO_LATENCY.
  localparam int NORM_EARLIEST = 5;
  localparam int NORM_MARGIN = 69;
  localparam int NORM_SPACING = 74;
  localparam int LAST_READ = 73;
  localparam int MACRO_LATENCY = 77;
  localparam int LAST_DONE_LATENCY = MACRO_LATENCY;
  localparam int TOP_NORM_DELAY = 35;
  localparam int LAST_WORD_LATENCY = 112;

  // The SRAM wrapper applies a request to the macro two edges after it takes it
  localparam int WRITE_LATENCY = MACRO_LATENCY - 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic [13:0] adc_rx0_data = '0;
  logic [13:0] adc_rx1_data = '0;
  logic [15:0] lo_i = '0;
  logic [15:0] lo_q = '0;
  logic        dwell_acc_en = 1'b0;
  logic        dwell_start = 1'b0;
  logic        dwell_end = 1'b0;
  logic [10:0] dwell_addr = '0;
  logic        dwell_last = 1'b0;
  logic        dwell_last_done;
  logic        norm_valid = 1'b0;
  logic [17:0] norm_coef_i = '0;
  logic [17:0] norm_coef_q = '0;
  logic [5:0]  norm_exp = '0;
  logic        drain_req = 1'b0;
  logic [10:0] drain_addr = '0;
  logic        drain_rvalid;
  logic [63:0] drain_rdata;
  logic [3:0]  bist_start = '0;
  logic [3:0]  bist_done;
  logic [3:0]  bist_fail;

  int errors = 0;
  int now = 0;
  int reads_checked = 0;
  int words_written = 0;
  int macro_writes_checked = 0;
  int dump_cycles_checked = 0;

  always #(PERIOD / 2) clk = ~clk;

  sfd_chan dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .adc_rx0_data(adc_rx0_data),
    .adc_rx1_data(adc_rx1_data),
    .lo_i(lo_i),
    .lo_q(lo_q),
    .dwell_acc_en(dwell_acc_en),
    .dwell_start(dwell_start),
    .dwell_end(dwell_end),
    .dwell_addr(dwell_addr),
    .dwell_last(dwell_last),
    .dwell_last_done(dwell_last_done),
    .norm_valid(norm_valid),
    .norm_coef_i(norm_coef_i),
    .norm_coef_q(norm_coef_q),
    .norm_exp(norm_exp),
    .drain_req(drain_req),
    .drain_addr(drain_addr),
    .drain_rvalid(drain_rvalid),
    .drain_rdata(drain_rdata),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR cycle %0d: %s", now, message);
      errors++;
    end
  endtask

  // Number formulas

  function automatic logic signed [39:0] round_6(input logic signed [13:0] x, input logic signed [15:0] lo);
    logic signed [39:0] product;
    product = 40'(x) * 40'(lo);
    return (product + 40'sd32) >>> 6;
  endfunction

  function automatic logic [15:0] round_saturate(input logic signed [127:0] x, input int n);
    logic signed [127:0] rounded;
    rounded = (x + (128'sd1 <<< (n - 1))) >>> n;
    if (rounded > 128'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -128'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  function automatic logic [31:0] normalize(input logic signed [39:0] si, input logic signed [39:0] sq,
                                            input logic signed [17:0] ci, input logic signed [17:0] cq,
                                            input int e);
    logic signed [127:0] yi;
    logic signed [127:0] yq;
    yi = 128'(si) * 128'(ci) - 128'(sq) * 128'(cq);
    yq = 128'(si) * 128'(cq) + 128'(sq) * 128'(ci);
    return {round_saturate(yq, 18 + e), round_saturate(yi, 18 + e)};
  endfunction

  function automatic int bit_length(input logic [39:0] value);
    for (int i = 39; i >= 0; i--) begin
      if (value[i]) begin
        return i + 1;
      end
    end
    return 0;
  endfunction

  // C = conj(R) / abs(R)^2 as the specification's Numbers section gives it
  task automatic coefficient(input logic signed [39:0] ri, input logic signed [39:0] rq,
                             output logic signed [17:0] ci, output logic signed [17:0] cq, output int e);
    logic signed [63:0] rni;
    logic signed [63:0] rnq;
    logic signed [127:0] d;
    logic [39:0] magnitude;
    magnitude = (ri < 0 ? -ri : ri) > (rq < 0 ? -rq : rq) ? (ri < 0 ? -ri : ri) : (rq < 0 ? -rq : rq);
    if (magnitude == 0) begin
      ci = 0;
      cq = 0;
      e = 0;
      return;
    end
    e = bit_length(magnitude) - 17;
    rni = (e >= 0) ? 64'(ri) >>> e : 64'(ri) <<< -e;
    rnq = (e >= 0) ? 64'(rq) >>> e : 64'(rq) <<< -e;
    d = 128'(rni) * 128'(rni) + 128'(rnq) * 128'(rnq);
    ci = (rni > 0) ? 18'(((128'(rni)) <<< 32) / d) : (rni < 0) ? -18'(((128'(-rni)) <<< 32) / d) : '0;
    cq = (rnq > 0) ? -18'(((128'(rnq)) <<< 32) / d) : (rnq < 0) ? 18'(((128'(-rnq)) <<< 32) / d) : '0;
  endtask

  // Bank contents as the bench expects them
  logic [63:0] memory [2048];
  logic        known [2048];

  // Reads in flight at the drain port
  int          read_due [$];
  logic [63:0] read_expected [$];
  logic        read_known [$];

  // Dwells waiting for their coefficient, and the last-word pulse
  int          norm_due [$];
  logic [10:0] norm_addr [$];
  logic        norm_last [$];
  logic [159:0] norm_sums [$];
  int          last_done_due [$];
  int          last_done_seen = 0;

  // Normalizations in progress, with the sums that the dumps must hold up to the last read
  int           window_first [$];
  int           window_last [$];
  logic [159:0] window_sums [$];

  // Words due at the macros, by the edge that takes them
  int          macro_due [$];
  logic [10:0] macro_addr [$];
  logic [63:0] macro_word [$];
  int          last_write_edge = 0;

  // Set from a BIST launch until the next reset or the test's end, since BIST drops writes
  logic        writes_dropped = 1'b0;

  // Coefficient timing that the sweeps reached
  int latest_at_shortest = 0;
  int latest_at_longer = 0;
  int earliest_pulses = 0;
  int shortest_spacings = 0;
  int previous_pulse = -1000;
  int low_exponents = 0;

  // The normalizer reads the lanes' dump registers directly, so they must hold the dwell's
  // sums from the start of its normalization to the last read
  task automatic check_dumps();
    logic [159:0] dumps;
    while (window_last.size() > 0 && window_last[0] < now) begin
      void'(window_first.pop_front());
      void'(window_last.pop_front());
      void'(window_sums.pop_front());
    end
    if (window_first.size() > 0 && window_first[0] <= now) begin
      dumps = {dut.u_normalizer.dump1_q, dut.u_normalizer.dump1_i, dut.u_normalizer.dump0_q,
               dut.u_normalizer.dump0_i};
      if (dumps !== window_sums[0]) begin
        $display("ERROR cycle %0d: dump changed during a normalization, %h, expected %h", now, dumps,
                 window_sums[0]);
        errors++;
      end
      dump_cycles_checked++;
    end
  endtask

  // Functional writes at the macro pins, seen in the cycle before the edge that takes them
  logic [3:0]  macro_enable;
  logic [3:0]  macro_write;
  logic [3:0]  macro_bist;
  logic [8:0]  macro_row [4];
  logic [63:0] macro_data [4];

  assign macro_enable = {dut.u_sram3.u_macro.A_MEN, dut.u_sram2.u_macro.A_MEN, dut.u_sram1.u_macro.A_MEN,
                         dut.u_sram0.u_macro.A_MEN};
  assign macro_write = {dut.u_sram3.u_macro.A_WEN, dut.u_sram2.u_macro.A_WEN, dut.u_sram1.u_macro.A_WEN,
                        dut.u_sram0.u_macro.A_WEN};
  assign macro_bist = {dut.u_sram3.u_macro.A_BIST_EN, dut.u_sram2.u_macro.A_BIST_EN,
                       dut.u_sram1.u_macro.A_BIST_EN, dut.u_sram0.u_macro.A_BIST_EN};
  assign macro_row[0] = dut.u_sram0.u_macro.A_ADDR;
  assign macro_row[1] = dut.u_sram1.u_macro.A_ADDR;
  assign macro_row[2] = dut.u_sram2.u_macro.A_ADDR;
  assign macro_row[3] = dut.u_sram3.u_macro.A_ADDR;
  assign macro_data[0] = dut.u_sram0.u_macro.A_DIN;
  assign macro_data[1] = dut.u_sram1.u_macro.A_DIN;
  assign macro_data[2] = dut.u_sram2.u_macro.A_DIN;
  assign macro_data[3] = dut.u_sram3.u_macro.A_DIN;

  task automatic check_macros();
    logic due;
    due = (macro_due.size() > 0 && macro_due[0] == now + 1);
    for (int j = 0; j < 4; j++) begin
      if (macro_enable[j] === 1'b1 && macro_write[j] === 1'b1 && macro_bist[j] === 1'b0) begin
        if (due && j == int'(macro_addr[0][10:9]) && macro_row[j] == macro_addr[0][8:0]) begin
          if (macro_data[j] !== macro_word[0]) begin
            $display("ERROR edge %0d: SRAM %0d row %h takes %h, expected %h", now + 1, j, macro_row[j],
                     macro_data[j], macro_word[0]);
            errors++;
          end
          macro_writes_checked++;
          last_write_edge = now + 1;
          due = 1'b0;
          void'(macro_due.pop_front());
          void'(macro_addr.pop_front());
          void'(macro_word.pop_front());
        end else begin
          $display("ERROR edge %0d: SRAM %0d row %h takes %h unexpectedly", now + 1, j, macro_row[j], macro_data[j]);
          errors++;
        end
      end
    end
    if (due) begin
      if (!writes_dropped) begin
        $display("ERROR edge %0d: word %h for address %h not written", now + 1, macro_word[0], macro_addr[0]);
        errors++;
      end
      void'(macro_due.pop_front());
      void'(macro_addr.pop_front());
      void'(macro_word.pop_front());
    end
  endtask

  always @(negedge clk) begin
    check_dumps();
    check_macros();
  end

  task automatic check_outputs();
    check(scan_out == 4'b0000, "scan_out not low");
    if (read_due.size() > 0 && read_due[0] == now) begin
      check(drain_rvalid === 1'b1, "drain_rvalid missing");
      if (read_known[0]) begin
        if (drain_rdata !== read_expected[0]) begin
          $display("ERROR cycle %0d: drain_rdata %h, expected %h", now, drain_rdata, read_expected[0]);
          errors++;
        end
        reads_checked++;
      end
      void'(read_due.pop_front());
      void'(read_expected.pop_front());
      void'(read_known.pop_front());
    end else begin
      check(drain_rvalid === 1'b0, "unexpected drain_rvalid");
    end
    if (last_done_due.size() > 0 && last_done_due[0] == now) begin
      check(dwell_last_done === 1'b1, "dwell_last_done missing");
      last_done_seen++;
      void'(last_done_due.pop_front());
    end else begin
      check(dwell_last_done === 1'b0, "unexpected dwell_last_done");
    end
  endtask

  task automatic step();
    @(posedge clk);
    #1;
    now++;
    check_outputs();
  endtask

  // Drain traffic of one cycle: a read of the given bank with the given probability
  int drain_percent = 0;
  logic drain_bank = 1'b1;

  task automatic drive_drain();
    drain_req = ($urandom_range(0, 99) < drain_percent);
    drain_addr = {drain_bank, 10'($urandom)};
    if (drain_req) begin
      read_due.push_back(now + DRAIN_LATENCY);
      read_expected.push_back(memory[drain_addr]);
      read_known.push_back(known[drain_addr]);
    end
  endtask

  task automatic read_back(input logic [10:0] address);
    drain_req = 1'b1;
    drain_addr = address;
    read_due.push_back(now + DRAIN_LATENCY);
    read_expected.push_back(memory[address]);
    read_known.push_back(known[address]);
    step();
    drain_req = 1'b0;
  endtask

  // Coefficient of a waiting dwell, applied to the bench memory when its write is due
  logic [10:0] write_addr_due [$];
  logic [63:0] write_word_due [$];
  int          write_cycle_due [$];

  task automatic drive_norm();
    logic signed [17:0] ci;
    logic signed [17:0] cq;
    int e;
    logic [31:0] channel0;
    logic [31:0] channel1;
    logic signed [39:0] sum0_i;
    logic signed [39:0] sum0_q;
    logic signed [39:0] sum1_i;
    logic signed [39:0] sum1_q;
    norm_valid = 1'b0;
    norm_coef_i = 18'($urandom);
    norm_coef_q = 18'($urandom);
    norm_exp = 6'($urandom);
    if (norm_due.size() > 0 && norm_due[0] == now) begin
      {sum1_q, sum1_i, sum0_q, sum0_i} = norm_sums[0];
      if ($urandom_range(0, 1)) begin
        coefficient(sum0_i, sum0_q, ci, cq, e);
      end else begin
        coefficient((sum1_i >>> $urandom_range(0, 4)) + 40'($signed(14'($urandom))),
                    sum1_q >>> $urandom_range(0, 4), ci, cq, e);
      end
      channel0 = normalize(sum0_i, sum0_q, ci, cq, e);
      channel1 = normalize(sum1_i, sum1_q, ci, cq, e);
      norm_valid = 1'b1;
      norm_coef_i = ci;
      norm_coef_q = cq;
      norm_exp = 6'(e);
      if (e < -6) begin
        low_exponents++;
      end
      write_addr_due.push_back(norm_addr[0]);
      write_word_due.push_back({channel1, channel0});
      write_cycle_due.push_back(now + WRITE_LATENCY);
      macro_due.push_back(now + MACRO_LATENCY);
      macro_addr.push_back(norm_addr[0]);
      macro_word.push_back({channel1, channel0});
      window_first.push_back(now + 1);
      window_last.push_back(now + LAST_READ);
      window_sums.push_back(norm_sums[0]);
      if (now - previous_pulse == NORM_SPACING) begin
        shortest_spacings++;
      end
      previous_pulse = now;
      if (norm_last[0]) begin
        last_done_due.push_back(now + LAST_DONE_LATENCY);
      end
      void'(norm_due.pop_front());
      void'(norm_addr.pop_front());
      void'(norm_last.pop_front());
      void'(norm_sums.pop_front());
    end
  endtask

  // The bench memory takes a word in the cycle its write request reaches the SRAM wrapper
  task automatic update_memory();
    while (write_cycle_due.size() > 0 && write_cycle_due[0] <= now) begin
      memory[write_addr_due[0]] = write_word_due[0];
      known[write_addr_due[0]] = 1'b1;
      words_written++;
      void'(write_addr_due.pop_front());
      void'(write_word_due.pop_front());
      void'(write_cycle_due.pop_front());
    end
  endtask

  task automatic cycle();
    drive_norm();
    update_memory();
    drive_drain();
    step();
  endtask

  // One dwell at the ports, with its coefficient scheduled within the allowed window
  int dwell_end_cycle;

  task automatic dwell(input int length, input int blank, input logic [10:0] address, input logic last,
                       input int norm_delay, input int kind);
    logic signed [39:0] sums [4];
    for (int i = 0; i < 4; i++) begin
      sums[i] = '0;
    end
    for (int k = 0; k < length; k++) begin
      case (kind)
        1: begin
          adc_rx0_data = -14'sd8192;
          adc_rx1_data = 14'sd8191;
          lo_i = -16'sd32768;
          lo_q = 16'sd32767;
        end
        2: begin
          adc_rx0_data = 14'($signed(6'($urandom)));
          adc_rx1_data = 14'($signed(6'($urandom)));
          lo_i = 16'($signed(9'($urandom)));
          lo_q = 16'($signed(9'($urandom)));
        end
        default: begin
          adc_rx0_data = 14'($urandom);
          adc_rx1_data = 14'($urandom);
          lo_i = 16'($urandom);
          lo_q = 16'($urandom);
        end
      endcase
      dwell_acc_en = (k >= blank);
      dwell_start = (k == 0);
      dwell_end = (k == length - 1);
      dwell_addr = (k == length - 1) ? address : 11'($urandom);
      dwell_last = (k == length - 1) ? last : 1'($urandom);
      if (k >= blank) begin
        sums[0] += round_6(adc_rx0_data, lo_i);
        sums[1] += round_6(adc_rx0_data, lo_q);
        sums[2] += round_6(adc_rx1_data, lo_i);
        sums[3] += round_6(adc_rx1_data, lo_q);
      end
      if (k == length - 1) begin
        dwell_end_cycle = now;
        norm_due.push_back(now + norm_delay);
        norm_addr.push_back(address);
        norm_last.push_back(last);
        norm_sums.push_back({sums[3], sums[2], sums[1], sums[0]});
      end
      cycle();
    end
    dwell_acc_en = 1'b0;
    dwell_start = 1'b0;
    dwell_end = 1'b0;
  endtask

  // A sweep of distinct addresses in one bank. Every fourth coefficient comes at the latest
  // cycle, the next one at the earliest that the spacing allows, and the others anywhere between.
  task automatic sweep(input logic bank, input int dwells, input int kind);
    logic [10:0] addresses [$];
    int lengths [$];
    int previous_norm;
    for (int i = 0; i < dwells; i++) begin
      logic [10:0] address;
      do begin
        address = {bank, 10'($urandom)};
      end while (address inside {addresses});
      addresses.push_back(address);
      lengths.push_back((i % 5 == 0) ? 192 : $urandom_range(192, 300));
    end
    previous_norm = now - NORM_SPACING;
    for (int i = 0; i < dwells; i++) begin
      int following;
      int earliest;
      int delay;
      int blank;
      following = (i + 1 < dwells) ? lengths[i + 1] : 192;
      earliest = previous_norm + NORM_SPACING - (now + lengths[i] - 1);
      earliest = (earliest > NORM_EARLIEST) ? earliest : NORM_EARLIEST;
      case (i % 4)
        0: delay = following - NORM_MARGIN;
        1: delay = earliest;
        default: delay = $urandom_range(earliest, following - NORM_MARGIN);
      endcase
      if (delay == following - NORM_MARGIN && i + 1 < dwells) begin
        if (following == 192) begin
          latest_at_shortest++;
        end else begin
          latest_at_longer++;
        end
      end
      if (delay == NORM_EARLIEST) begin
        earliest_pulses++;
      end
      previous_norm = now + lengths[i] - 1 + delay;
      blank = (kind == 2) ? lengths[i] - $urandom_range(1, 4) : $urandom_range(0, lengths[i] / 2);
      dwell(lengths[i], blank, addresses[i], i == dwells - 1, delay, kind);
    end
    repeat (200 + MACRO_LATENCY) cycle();
  endtask

  task automatic read_bank(input logic bank);
    for (int a = 0; a < 1024; a++) begin
      if (known[{bank, 10'(a)}]) begin
        read_back({bank, 10'(a)});
      end
    end
    repeat (DRAIN_LATENCY + 1) step();
  endtask

  // Core reset of the minimum length, with every expectation in flight dropped
  task automatic core_reset();
    rst_n = 1'b0;
    drain_req = 1'b0;
    norm_valid = 1'b0;
    dwell_acc_en = 1'b0;
    dwell_start = 1'b0;
    dwell_end = 1'b0;
    read_due.delete();
    read_expected.delete();
    read_known.delete();
    norm_due.delete();
    norm_addr.delete();
    norm_last.delete();
    norm_sums.delete();
    write_addr_due.delete();
    write_word_due.delete();
    write_cycle_due.delete();
    last_done_due.delete();
    window_first.delete();
    window_last.delete();
    window_sums.delete();
    macro_due.delete();
    macro_addr.delete();
    macro_word.delete();
    writes_dropped = 1'b0;
    for (int a = 0; a < 2048; a++) begin
      known[a] = 1'b0;
    end
    repeat (8) step();
    check(!drain_rvalid && !dwell_last_done && bist_done == 4'b0000, "outputs not cleared by reset");
    check({dut.u_sram3.u_macro.A_BIST_EN, dut.u_sram2.u_macro.A_BIST_EN, dut.u_sram1.u_macro.A_BIST_EN,
           dut.u_sram0.u_macro.A_BIST_EN} == 4'b0000, "A_BIST_EN not cleared by reset");
    rst_n = 1'b1;

    // Input registers are out of reset two cycles after the synchronizer releases
    repeat (3) step();
  endtask

  // Reset cycles counted from norm_valid: the start, the first read, early and middle reads,
  // the last read, the cycle after it, the word, the macro's input registers holding the write,
  // and the first cycle after the write
  int reset_offsets [9] = '{1, 2, 3, 37, LAST_READ, LAST_READ + 1, WRITE_LATENCY, MACRO_LATENCY - 1,
                            MACRO_LATENCY};

  // The sweep's last word with the top's coefficient delay
  task automatic last_word_at_top_delay();
    int last_end;
    dwell(192, 0, 11'h3c7, 1'b1, TOP_NORM_DELAY, 0);
    last_end = dwell_end_cycle;
    repeat (TOP_NORM_DELAY + LAST_DONE_LATENCY) cycle();
    check(last_write_edge == last_end + LAST_WORD_LATENCY, "last word of the sweep not in its SRAM on time");
    read_back(11'h3c7);
    repeat (DRAIN_LATENCY + 1) step();
  endtask

  // Core reset in each phase of a normalization. Nothing of that dwell is written after the
  // reset, and the dwell that follows the reset is normalized as usual.
  task automatic resets_during_normalization();
    int expected_pulses;
    expected_pulses = last_done_seen;
    foreach (reset_offsets[r]) begin
      dwell(192, 0, 11'(r), 1'b1, NORM_EARLIEST, 0);
      repeat (NORM_EARLIEST - 1 + reset_offsets[r]) cycle();
      core_reset();
      repeat (MACRO_LATENCY + 10) cycle();
      dwell(192, $urandom_range(0, 96), 11'(r + 64), 1'b1, $urandom_range(NORM_EARLIEST, 192 - NORM_MARGIN), 0);
      repeat (192 + LAST_DONE_LATENCY) cycle();
      read_back(11'(r + 64));
      repeat (DRAIN_LATENCY + 1) step();
      expected_pulses += (reset_offsets[r] >= LAST_DONE_LATENCY) ? 2 : 1;
    end
    check(last_done_seen == expected_pulses, "dwell_last_done count after the resets");
  endtask

  // Reset in the middle of a sweep, of drain traffic and of BIST on all four SRAMs
  task automatic reset_during_sweep();
    for (int a = 0; a < 2048; a++) begin
      known[a] = 1'b0;
    end
    drain_bank = 1'b0;
    fork
      begin
        drain_percent = 50;
        sweep(1'b1, 6, 0);
      end
      begin
        repeat (300) @(posedge clk);
        #2;
        bist_start = 4'b1111;
        writes_dropped = 1'b1;
        @(posedge clk);
        #2;
        bist_start = 4'b0000;
        repeat (400) @(posedge clk);
        #2;
        rst_n = 1'b0;
      end
    join_any
    disable fork;
    core_reset();
  endtask

  initial begin
    int cycles;

    for (int a = 0; a < 2048; a++) begin
      known[a] = 1'b0;
      memory[a] = '0;
    end

    repeat (8) step();
    rst_n = 1'b1;
    repeat (4) step();

    // Sweep into bank 0 with reads of the unknown bank 1 alongside
    drain_bank = 1'b1;
    drain_percent = 30;
    sweep(1'b0, 40, 0);
    check(last_done_seen == 1, "dwell_last_done not seen once");
    drain_percent = 0;
    read_bank(1'b0);

    // Sweep into bank 1 while bank 0 drains in every cycle
    drain_bank = 1'b0;
    drain_percent = 100;
    sweep(1'b1, 40, 0);
    drain_percent = 0;
    read_bank(1'b1);
    check(last_done_seen == 2, "dwell_last_done not seen twice");

    // Full-scale samples at the shortest dwell
    sweep(1'b0, 8, 1);
    read_bank(1'b0);

    // A read that meets a write on one SRAM: the write wins and the read still returns
    drain_percent = 0;
    dwell(192, 0, 11'h155, 1'b0, 20, 0);
    repeat (18 + WRITE_LATENCY) cycle();
    drive_norm();
    update_memory();
    drain_req = 1'b1;
    drain_addr = 11'h1aa;
    read_due.push_back(now + DRAIN_LATENCY);
    read_expected.push_back('0);
    read_known.push_back(1'b0);
    check(write_cycle_due.size() == 1 && write_cycle_due[0] == now + 1, "collision case mistimed");
    step();
    drain_req = 1'b0;
    repeat (20) cycle();
    read_back(11'h155);
    repeat (DRAIN_LATENCY + 1) step();

    // BIST of all four SRAMs at once in the middle of drain traffic
    drain_bank = 1'b1;
    drain_percent = 50;
    for (int a = 0; a < 2048; a++) begin
      known[a] = 1'b0;
    end
    bist_start = 4'b1111;
    cycle();
    bist_start = 4'b0000;
    cycles = 0;
    while (bist_done != 4'b1111 && cycles < 6000) begin
      cycle();
      cycles++;
    end
    $display("BIST of four SRAMs: %0d cycles", cycles);
    check(bist_done == 4'b1111 && bist_fail == 4'b0000, "BIST failed or did not finish");
    drain_percent = 0;
    repeat (20) cycle();
    check(bist_done == 4'b1111, "bist_done not held");
    for (int a = 0; a < 2048; a++) begin
      memory[a] = '0;
      known[a] = 1'b1;
    end
    for (int a = 0; a < 2048; a += 7) begin
      read_back(11'(a));
    end
    repeat (DRAIN_LATENCY + 1) step();

    // BIST of the SRAM that takes the sweep's last word, launched during the last dwell. The
    // write is dropped, dwell_last_done still comes on time, and the row reads as BIST left it.
    fork
      dwell(192, 0, 11'h2a5, 1'b1, 40, 0);
      begin
        repeat (60) @(posedge clk);
        #2;
        bist_start = 4'b0010;
        writes_dropped = 1'b1;
        @(posedge clk);
        #2;
        bist_start = 4'b0000;
      end
    join
    repeat (40 + LAST_DONE_LATENCY) cycle();
    writes_dropped = 1'b0;
    check(last_done_seen == 4, "dwell_last_done missing under BIST");
    cycles = 0;
    while (!bist_done[1] && cycles < 6000) begin
      cycle();
      cycles++;
    end
    check(bist_done == 4'b1111 && bist_fail == 4'b0000, "BIST of SRAM 1 failed or did not finish");
    for (int a = 512; a < 1024; a++) begin
      memory[a] = '0;
      known[a] = 1'b1;
    end
    read_back(11'h2a5);
    for (int a = 512; a < 1024; a += 5) begin
      read_back(11'(a));
    end
    repeat (DRAIN_LATENCY + 1) step();

    last_word_at_top_delay();
    check(last_done_seen == 5, "dwell_last_done missing for the top's delay");
    resets_during_normalization();

    reset_during_sweep();
    drain_percent = 0;
    sweep(1'b0, 10, 0);
    read_bank(1'b0);

    // Small sums at the low end of the exponent range, where the result keeps low product bits
    sweep(1'b1, 16, 2);
    read_bank(1'b1);

    $display("%0d words written, %0d macro writes and %0d reads checked, dumps checked in %0d cycles",
             words_written, macro_writes_checked, reads_checked, dump_cycles_checked);
    $display("norm_valid at the latest cycle %0d times before a shortest dwell and %0d before a longer one,",
             latest_at_shortest, latest_at_longer);
    $display("at the earliest %0d times, at the least spacing %0d times; %0d exponents below -6", earliest_pulses,
             shortest_spacings, low_exponents);
    if (errors == 0 && reads_checked > 500 && macro_writes_checked > 100 && latest_at_shortest > 0
        && latest_at_longer > 0 && earliest_pulses > 0 && shortest_spacings > 0 && low_exponents > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 200000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
