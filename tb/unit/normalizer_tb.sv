// Unit testbench of the normalizer against vectors from the reference model

`timescale 1ns / 1ps

module normalizer_tb;

  localparam realtime PERIOD = 8.333ns;
  localparam int MAX_VECTORS = 4096;

  // Counted from start: the dumps are read in cycles FIRST_READ to LAST_READ, word_valid comes
  // in cycle LATENCY, and the next start may come SPACING cycles after this one
  localparam int FIRST_READ = 1;
  localparam int LAST_READ = 72;
  localparam int LATENCY = 74;
  localparam int SPACING = 74;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [17:0] coef_i = '0;
  logic [17:0] coef_q = '0;
  logic [5:0]  exponent = '0;
  logic [39:0] dump0_i = '0;
  logic [39:0] dump0_q = '0;
  logic [39:0] dump1_i = '0;
  logic [39:0] dump1_q = '0;
  logic        word_valid;
  logic [63:0] word;

  logic [271:0] vectors [MAX_VECTORS];
  int errors = 0;
  int checked = 0;
  int resets_checked = 0;

  always #(PERIOD / 2) clk = ~clk;

  normalizer dut (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .coef_i(coef_i),
    .coef_q(coef_q),
    .exponent(exponent),
    .dump0_i(dump0_i),
    .dump0_q(dump0_q),
    .dump1_i(dump1_i),
    .dump1_q(dump1_q),
    .word_valid(word_valid),
    .word(word)
  );

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic scramble_dumps();
    {dump0_i, dump0_q, dump1_i, dump1_q} = {$urandom, $urandom, $urandom, $urandom, $urandom};
  endtask

  // Start, then word_valid exactly LATENCY cycles later. The dumps hold the vector's sums only in
  // the cycles in which they are read and the coefficient only with start, so an operand taken
  // in any other cycle gives a wrong word.
  task automatic run_vector(input logic [271:0] vector, input int spacing);
    logic [63:0] expected;
    scramble_dumps();
    coef_i = vector[109:92];
    coef_q = vector[89:72];
    exponent = vector[69:64];
    expected = vector[63:0];
    start = 1'b1;
    for (int cycle = 1; cycle <= spacing; cycle++) begin
      step();
      start = 1'b0;
      coef_i = 18'($urandom);
      coef_q = 18'($urandom);
      exponent = 6'($urandom);
      if (cycle >= FIRST_READ && cycle <= LAST_READ) begin
        {dump0_i, dump0_q, dump1_i, dump1_q} = vector[271:112];
      end else begin
        scramble_dumps();
      end
      if (word_valid !== (cycle == LATENCY)) begin
        $display("ERROR vector %0d: word_valid %b in cycle %0d", checked, word_valid, cycle);
        errors++;
      end
      if (cycle == LATENCY && word !== expected) begin
        $display("ERROR vector %0d: word %h, expected %h", checked, word, expected);
        errors++;
      end
    end
    checked++;
  endtask

  // Core reset in cycle offset of a normalization, from the start cycle itself to the word. No
  // word comes for it, during the reset or after, and the next start normalizes as usual.
  task automatic reset_during(input logic [271:0] vector, input int offset);
    scramble_dumps();
    coef_i = vector[109:92];
    coef_q = vector[89:72];
    exponent = vector[69:64];
    start = 1'b1;
    for (int cycle = 1; cycle <= offset; cycle++) begin
      step();
      start = 1'b0;
      if (cycle >= FIRST_READ && cycle <= LAST_READ) begin
        {dump0_i, dump0_q, dump1_i, dump1_q} = vector[271:112];
      end else begin
        scramble_dumps();
      end
      if (word_valid !== (cycle == LATENCY)) begin
        $display("ERROR reset case %0d: word_valid %b in cycle %0d", offset, word_valid, cycle);
        errors++;
      end
    end
    rst_n = 1'b0;
    for (int cycle = 1; cycle <= 8 + LATENCY + 4; cycle++) begin
      step();
      start = 1'b0;
      rst_n = (cycle >= 8);
      if (word_valid !== 1'b0) begin
        $display("ERROR reset case %0d: word_valid %b in cycle %0d after the reset", offset, word_valid, cycle);
        errors++;
      end
    end
    resets_checked++;
  endtask

  int reset_offsets [8] = '{0, 1, FIRST_READ + 1, LAST_READ / 2, LAST_READ, LAST_READ + 1, LATENCY - 1, LATENCY};

  initial begin
    int count;
    for (int i = 0; i < MAX_VECTORS; i++) begin
      vectors[i] = '1;
    end
    $readmemh("tests/cases/normalizer_vectors.hex", vectors);
    count = 0;
    while (count < MAX_VECTORS && vectors[count] != '1) begin
      count++;
    end

    repeat (3) step();
    rst_n = 1'b1;
    step();

    for (int i = 0; i < count; i++) begin
      run_vector(vectors[i], SPACING + i % 3);
    end

    // Resets from the start cycle to the word
    foreach (reset_offsets[r]) begin
      reset_during(vectors[r], reset_offsets[r]);
      run_vector(vectors[r + 1], SPACING);
    end

    $display("%0d vectors checked, %0d resets during a normalization", checked, resets_checked);
    if (errors == 0 && checked > 3000 && resets_checked == $size(reset_offsets)) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 400000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
