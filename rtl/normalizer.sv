// Scales both channels' dwell sums by the normalization coefficient C, one product term a cycle.
// Each result (Yi and Yq of channel 0, then of channel 1) takes 18 steps, which alternate the two
// products of its pair over the radix-4 Booth digits of the coefficient, lowest digit first, so
// one 44-bit adder suffices and every step shifts one finished low bit out. The accumulator starts
// each result at the rounding half, and the cycle after its last step shifts it by n and saturates.

module normalizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [17:0] coef_i,
  input  logic [17:0] coef_q,
  input  logic [5:0]  exponent,
  input  logic [39:0] dump0_i,
  input  logic [39:0] dump0_q,
  input  logic [39:0] dump1_i,
  input  logic [39:0] dump1_q,
  output logic        word_valid,
  output logic [63:0] word
);

  localparam int WIDTH = 44;
  localparam int LOW_BITS = 15;
  localparam int LAST_STEP = 17;

  logic               running;
  logic               issue;
  logic [4:0]         step;
  logic [1:0]         part;
  logic [35:0]        interleaved;
  logic [35:0]        digits;
  logic [1:0]         digit_bits;
  logic               digit_carry;
  logic               digit_one;
  logic               digit_two;
  logic               second;
  logic [5:0]         shift;

  logic               first_step;
  logic               last_step;
  logic               last_result;
  logic [1:0]         dump_select;
  logic [2:0]         multiple_select;
  logic               negate;

  logic [39:0]        operand;
  logic [WIDTH-1:0]   extended;
  logic [WIDTH-1:0]   multiple;
  logic [WIDTH-1:0]   addend;
  logic [WIDTH-1:0]   rounding;
  logic [WIDTH-1:0]   base;
  logic [WIDTH:0]     total;
  logic [WIDTH-1:0]   sum;
  logic [WIDTH-2:0]   accumulator;
  logic [LOW_BITS-1:0] low;

  logic               result_ready;
  logic               word_ready;
  logic [56:0]        finished;
  logic [15:0]        window;
  logic               sign;
  logic [46:0]        level5;
  logic [30:0]        level4;
  logic [22:0]        level3;
  logic [18:0]        level2;
  logic [16:0]        level1;
  logic [5:0]         dropped;
  logic [15:0]        result;

  // Assertions start once a reset has acted
  logic checking;

  sfd_check_start u_check_start (
    .clk(clk),
    .rst_n(rst_n),
    .checking(checking)
  );

  // Step counter, idle at step 0 of result 0
  assign issue = start || running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      part <= '0;
    end else begin
      assert (!checking || !(start && (running || last_result || word_ready))) else $error("normalizer: start while a normalization is in progress");
      assert (!checking || !start || ($signed(exponent) >= -6'sd16 && $signed(exponent) <= 6'sd23)) else $error("normalizer: exponent %0d outside -16 to 23", $signed(exponent));
      running <= issue && !(step == 5'(LAST_STEP) && part == 2'd3);
      if (issue) begin
        if (step == 5'(LAST_STEP)) begin
          step <= '0;
          part <= part + 2'd1;
        end else begin
          step <= step + 5'd1;
        end
      end
    end
  end

  // Coefficient digits, two bits of Ci and two of Cq in turn, rotated by one pair of bits a
  // step. Step 0 reads its bits from the inputs, so the register loads already rotated.
  always_comb begin
    for (int k = 0; k < 9; k++) begin
      interleaved[4*k +: 2] = coef_i[2*k +: 2];
      interleaved[4*k+2 +: 2] = coef_q[2*k +: 2];
    end
  end

  // Digits and the shift n - 2 of this dwell
  always_ff @(posedge clk) begin
    if (start) begin
      digits <= {interleaved[1:0], interleaved[35:2]};
      shift <= exponent + 6'd16;
    end else begin
      digits <= {digits[1:0], digits[35:2]};
    end
  end

  // Booth recoding. The lower neighbour bit of a digit sits 32 bits up, where the same
  // coefficient's previous digit has rotated to.
  assign digit_bits = running ? digits[1:0] : coef_i[1:0];
  assign digit_carry = (step > 5'd1) && digits[33];
  assign digit_one = digit_bits[0] ^ digit_carry;
  assign digit_two = (digit_bits[1] && !digit_bits[0] && !digit_carry) || (!digit_bits[1] && digit_bits[0] && digit_carry);

  // Even steps take Si * Ci for Yi or Sq * Ci for Yq at twice the weight of odd steps, which
  // take -Sq * Cq for Yi or Si * Cq for Yq
  assign second = step[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_step <= 1'b0;
      last_step <= 1'b0;
      last_result <= 1'b0;
      multiple_select <= '0;
      negate <= 1'b0;
    end else begin
      first_step <= issue && step == 5'd0;
      last_step <= issue && step == 5'(LAST_STEP);
      last_result <= issue && step == 5'(LAST_STEP) && part == 2'd3;
      multiple_select[0] <= issue && second && digit_one;
      multiple_select[1] <= issue && (second ? digit_two : digit_one);
      multiple_select[2] <= issue && !second && digit_two;
      negate <= issue && (digit_bits[1] ^ (second && !part[0]));
    end
  end

  always_ff @(posedge clk) begin
    dump_select <= {part[1], second ^ part[0]};
  end

  // Product term. The dumps are read in place, one per step, so the lanes must not take the next
  // dwell's sums before the last step of the normalization.
  always_comb begin
    case (dump_select)
      2'd0: operand = dump0_i;
      2'd1: operand = dump0_q;
      2'd2: operand = dump1_i;
      default: operand = dump1_q;
    endcase
  end

  assign extended = WIDTH'($signed(operand));
  assign multiple = ({WIDTH{multiple_select[0]}} & extended)
                  | ({WIDTH{multiple_select[1]}} & (extended << 1))
                  | ({WIDTH{multiple_select[2]}} & (extended << 2));
  assign addend = multiple ^ {WIDTH{negate}};

  // Accumulate and shift out one low bit. The steps add twice the pair sum, so each result
  // starts from 2^n, twice the rounding half.
  assign rounding = WIDTH'(1) << (shift + 6'd2);
  assign base = first_step ? rounding : WIDTH'($signed(accumulator));

  // The extra low bit carries the +1 of a negated term into bit 0
  assign total = {base, 1'b1} + {addend, negate};
  assign sum = total[WIDTH:1];

  always_ff @(posedge clk) begin
    accumulator <= sum[WIDTH-1:1];
    low <= {sum[0], low[LOW_BITS-1:1]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_ready <= 1'b0;
      word_ready <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      result_ready <= last_step;
      word_ready <= last_result;
      word_valid <= word_ready;
    end
  end

  // Rounded sum without its two lowest bits, which n >= 2 always drops. They have already left
  // the low register, which keeps the last 15 bits shifted out.
  assign finished = {accumulator[41:0], low};
  assign sign = accumulator[41];

  // Right shift by n - 2 in six levels. A level that does not shift drops the bits that no
  // later level can reach, and a dropped bit that differs from the sign puts the result out of
  // range.
  assign level5 = shift[5] ? 47'($signed(finished[56:32])) : finished[46:0];
  assign dropped[5] = !shift[5] && (finished[56:47] != {10{sign}});
  assign level4 = shift[4] ? level5[46:16] : level5[30:0];
  assign dropped[4] = !shift[4] && (level5[46:31] != {16{sign}});
  assign level3 = shift[3] ? level4[30:8] : level4[22:0];
  assign dropped[3] = !shift[3] && (level4[30:23] != {8{sign}});
  assign level2 = shift[2] ? level3[22:4] : level3[18:0];
  assign dropped[2] = !shift[2] && (level3[22:19] != {4{sign}});
  assign level1 = shift[1] ? level2[18:2] : level2[16:0];
  assign dropped[1] = !shift[1] && (level2[18:17] != {2{sign}});
  assign window = shift[0] ? level1[16:1] : level1[15:0];
  assign dropped[0] = !shift[0] && (level1[16] != sign);

  // Saturate
  always_comb begin
    if ((|dropped) || window[15] != sign) begin
      result = sign ? 16'h8000 : 16'h7fff;
    end else begin
      result = window;
    end
  end

  // Word {ch1_Q, ch1_I, ch0_Q, ch0_I}, filled from the top
  always_ff @(posedge clk) begin
    if (result_ready) begin
      word <= {result, word[63:16]};
    end
  end

endmodule
