// First pipeline stage of a data-by-twiddle multiply. The signed 16-bit coefficient is Booth
// recoded in radix 4 into eight digits, each selecting a partial product row of the data. A Dadda
// tree adds the live bits of the rows, the sign-extension constant and OFFSET into a registered
// sum and carry row, whose sum modulo 2^PRODUCT_WIDTH is data * coefficient + OFFSET, or
// OFFSET - data * coefficient with NEGATE, which flips the sign of every digit.

module ifft_multiplier #(
  parameter int DATA_WIDTH = 32,
  parameter int PRODUCT_WIDTH = 46,
  parameter bit NEGATE = 1'b0,
  parameter logic [PRODUCT_WIDTH-1:0] OFFSET = '0
) (
  input  logic                     clk,
  input  logic [DATA_WIDTH-1:0]    data,
  input  logic [15:0]              coefficient,
  output logic [PRODUCT_WIDTH-1:0] product_sum,
  output logic [PRODUCT_WIDTH-1:0] product_carry
);

  localparam int DIGITS = 8;
  localparam int ROW_WIDTH = DATA_WIDTH + 1;
  // A row for each digit, one for the last digit's +1 and one for the constant
  localparam int ROWS = DIGITS + 2;

  // Each row holds its sign bit inverted, which adds 2^(DATA_WIDTH + 2j) to its value, and the
  // constant takes that back
  function automatic logic [PRODUCT_WIDTH-1:0] tree_constant();
    logic [PRODUCT_WIDTH-1:0] total;
    total = OFFSET;
    for (int j = 0; j < DIGITS; j++) begin
      total = total - (PRODUCT_WIDTH'(1) << (DATA_WIDTH + 2 * j));
    end
    return total;
  endfunction

  localparam logic [PRODUCT_WIDTH-1:0] CONSTANT = tree_constant();

  // Bits that can be nonzero. Row j spans bits 2j to 2j + DATA_WIDTH and takes the +1 of digit
  // j - 1 in its free bit 2j - 2.
  function automatic logic [ROWS*PRODUCT_WIDTH-1:0] live_bits();
    logic [ROWS*PRODUCT_WIDTH-1:0] live;
    live = '0;
    for (int j = 0; j < DIGITS; j++) begin
      for (int b = 2 * j; b < 2 * j + ROW_WIDTH && b < PRODUCT_WIDTH; b++) begin
        live[j * PRODUCT_WIDTH + b] = 1'b1;
      end
      if (j > 0) begin
        live[j * PRODUCT_WIDTH + 2 * j - 2] = 1'b1;
      end
    end
    live[DIGITS * PRODUCT_WIDTH + 2 * DIGITS - 2] = 1'b1;
    live[(DIGITS + 1) * PRODUCT_WIDTH +: PRODUCT_WIDTH] = CONSTANT;
    return live;
  endfunction

  localparam logic [ROWS*PRODUCT_WIDTH-1:0] LIVE = live_bits();

  // Tree plan

  typedef struct packed {
    int height;
    int full;
    int half;
  } column_plan_t;

  // Position of a row's bit in its column at the tree input
  function automatic int rank(int row, int column);
    int count;
    count = 0;
    for (int r = 0; r < row; r++) begin
      count += int'(LIVE[r * PRODUCT_WIDTH + column]);
    end
    return count;
  endfunction

  function automatic int tallest();
    int height;
    height = 2;
    for (int c = 0; c < PRODUCT_WIDTH; c++) begin
      height = (rank(ROWS, c) > height) ? rank(ROWS, c) : height;
    end
    return height;
  endfunction

  localparam int MAX_HEIGHT = tallest();

  // 2, 3, 4, 6, 9, 13 and so on
  function automatic int dadda_height(int level);
    int height;
    height = 2;
    for (int k = 0; k < level; k++) begin
      height = height * 3 / 2;
    end
    return height;
  endfunction

  function automatic int stage_count();
    int count;
    count = 0;
    while (dadda_height(count) < MAX_HEIGHT) begin
      count++;
    end
    return count;
  endfunction

  localparam int STAGES = stage_count();

  // Height of every column before each stage, and the full and half adders that bring it down
  // to the stage's Dadda height, in fields of eight bits. Stage STAGES is the output, with no
  // adders.
  localparam int FIELD = 8;
  localparam int ENTRY = 3 * FIELD;

  function automatic logic [(STAGES+1)*PRODUCT_WIDTH*ENTRY-1:0] tree_plan();
    logic [(STAGES+1)*PRODUCT_WIDTH*ENTRY-1:0] fields;
    int height [PRODUCT_WIDTH];
    int full [PRODUCT_WIDTH];
    int half [PRODUCT_WIDTH];
    int carries;
    int excess;
    for (int c = 0; c < PRODUCT_WIDTH; c++) begin
      height[c] = rank(ROWS, c);
    end
    for (int s = 0; s <= STAGES; s++) begin
      carries = 0;
      for (int c = 0; c < PRODUCT_WIDTH; c++) begin
        excess = (s < STAGES) ? height[c] + carries - dadda_height(STAGES - 1 - s) : 0;
        full[c] = (excess > 0) ? excess / 2 : 0;
        half[c] = (excess > 0) ? excess % 2 : 0;
        carries = full[c] + half[c];
        fields[(s * PRODUCT_WIDTH + c) * ENTRY +: ENTRY] = {FIELD'(half[c]), FIELD'(full[c]), FIELD'(height[c])};
      end
      for (int c = PRODUCT_WIDTH - 1; c >= 0; c--) begin
        height[c] = height[c] - 2 * full[c] - half[c] + ((c > 0) ? full[c-1] + half[c-1] : 0);
      end
    end
    return fields;
  endfunction

  localparam logic [(STAGES+1)*PRODUCT_WIDTH*ENTRY-1:0] PLAN = tree_plan();

  function automatic column_plan_t plan(int level, int column);
    column_plan_t result;
    result = '0;
    if (column >= 0 && column < PRODUCT_WIDTH) begin
      result.height = int'(PLAN[(level * PRODUCT_WIDTH + column) * ENTRY +: FIELD]);
      result.full = int'(PLAN[(level * PRODUCT_WIDTH + column) * ENTRY + FIELD +: FIELD]);
      result.half = int'(PLAN[(level * PRODUCT_WIDTH + column) * ENTRY + 2 * FIELD +: FIELD]);
    end
    return result;
  endfunction

  logic [16:0]                   recoded;
  logic [DIGITS-1:0]             negative;
  logic [ROWS*PRODUCT_WIDTH-1:0] rows;
  logic [MAX_HEIGHT-1:0]         tree_input [0:PRODUCT_WIDTH-1];
  logic [MAX_HEIGHT-1:0]         tree_output [0:PRODUCT_WIDTH-1];
  logic [PRODUCT_WIDTH-1:0]      tree_sum;
  logic [PRODUCT_WIDTH-1:0]      tree_carry;

  assign recoded = {coefficient, 1'b0};

  // Booth digits and partial product rows
  for (genvar j = 0; j < DIGITS; j++) begin : digit
    logic [2:0]               bits;
    logic                     single;
    logic                     double;
    logic [ROW_WIDTH-1:0]     magnitude;
    logic [ROW_WIDTH-1:0]     partial;
    logic [PRODUCT_WIDTH-1:0] shifted;

    assign bits = recoded[2*j +: 3];
    assign single = bits[1] ^ bits[0];
    assign double = (bits == 3'b100) || (bits == 3'b011);
    assign negative[j] = bits[2] ^ NEGATE;
    assign magnitude = single ? {data[DATA_WIDTH-1], data} : (double ? {data, 1'b0} : '0);
    assign partial = magnitude ^ {ROW_WIDTH{negative[j]}};
    assign shifted = PRODUCT_WIDTH'({~partial[ROW_WIDTH-1], partial[ROW_WIDTH-2:0]}) << (2 * j);

    if (j == 0) begin : first
      assign rows[j * PRODUCT_WIDTH +: PRODUCT_WIDTH] = shifted;
    end else begin : later
      assign rows[j * PRODUCT_WIDTH +: PRODUCT_WIDTH] = shifted | (PRODUCT_WIDTH'(negative[j-1]) << (2 * j - 2));
    end
  end

  assign rows[DIGITS * PRODUCT_WIDTH +: PRODUCT_WIDTH] = PRODUCT_WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2);
  assign rows[(DIGITS + 1) * PRODUCT_WIDTH +: PRODUCT_WIDTH] = CONSTANT;

  // Tree input, in row order within each column
  for (genvar c = 0; c < PRODUCT_WIDTH; c++) begin : input_column
    for (genvar r = 0; r < ROWS; r++) begin : row
      if (LIVE[r * PRODUCT_WIDTH + c]) begin : live
        assign tree_input[c][rank(r, c)] = rows[r * PRODUCT_WIDTH + c];
      end
    end
  end

  // A column of the next stage holds first the bits that this stage passes on, then the carries
  // from the column below, then its new sums. The adders take the earliest bits, and the latest
  // of each three goes to the input with one XOR to the sum.
  for (genvar s = 0; s < STAGES; s++) begin : stage
    logic [MAX_HEIGHT-1:0] previous [0:PRODUCT_WIDTH-1];
    logic [MAX_HEIGHT-1:0] next [0:PRODUCT_WIDTH-1];

    if (s == 0) begin : first
      assign previous = tree_input;
    end else begin : later
      assign previous = stage[s-1].next;
    end

    for (genvar c = 0; c < PRODUCT_WIDTH; c++) begin : column
      localparam column_plan_t HERE = plan(s, c);
      localparam column_plan_t BELOW = plan(s, c - 1);
      localparam column_plan_t ABOVE = plan(s, c + 1);
      localparam int USED = 3 * HERE.full + 2 * HERE.half;
      localparam int KEPT = HERE.height - USED;
      localparam int CARRY_BASE = ABOVE.height - 3 * ABOVE.full - 2 * ABOVE.half;
      localparam int SUM_BASE = KEPT + BELOW.full + BELOW.half;

      if (USED > HERE.height) begin : plan_check
        $error("ifft_multiplier: stage %0d has too few bits in column %0d", s, c);
      end

      for (genvar i = 0; i < KEPT; i++) begin : pass
        assign next[c][i] = previous[c][USED + i];
      end

      for (genvar k = 0; k < HERE.full; k++) begin : full_adder
        logic [2:0] bits;
        logic       partial;

        assign bits = previous[c][3*k +: 3];
        assign partial = bits[0] ^ bits[1];
        assign next[c][SUM_BASE + k] = partial ^ bits[2];
        if (c < PRODUCT_WIDTH - 1) begin : carry_out
          assign next[c+1][CARRY_BASE + k] = (bits[0] & bits[1]) | (partial & bits[2]);
        end
      end

      if (HERE.half > 0) begin : half_adder
        logic [1:0] bits;

        assign bits = previous[c][3*HERE.full +: 2];
        assign next[c][SUM_BASE + HERE.full] = ^bits;
        if (c < PRODUCT_WIDTH - 1) begin : carry_out
          assign next[c+1][CARRY_BASE + HERE.full] = &bits;
        end
      end
    end
  end

  if (STAGES == 0) begin : no_stages
    assign tree_output = tree_input;
  end else begin : stages
    assign tree_output = stage[STAGES-1].next;
  end

  // Output rows
  for (genvar c = 0; c < PRODUCT_WIDTH; c++) begin : output_column
    localparam column_plan_t LAST = plan(STAGES, c);

    if (LAST.height > 2) begin : plan_check
      $error("ifft_multiplier: column %0d ends with %0d bits", c, LAST.height);
    end

    if (LAST.height > 0) begin : first
      assign tree_sum[c] = tree_output[c][0];
    end else begin : no_first
      assign tree_sum[c] = 1'b0;
    end

    if (LAST.height > 1) begin : second
      assign tree_carry[c] = tree_output[c][1];
    end else begin : no_second
      assign tree_carry[c] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    product_sum <= tree_sum;
    product_carry <= tree_carry;
  end

endmodule
