// Normalization coefficient C = conj(R) / abs(R)^2 of the reference dump R, as an 18-bit
// mantissa pair with a shared exponent. R is scaled to 18 bits by the position of its leading
// one, with one shifter for Ri in the first cycle after the dump and for Rq in the second. The
// divisor, the sum of both squares, is accumulated two multiplier bits per cycle, and two
// restoring dividers then make one quotient bit of each part per cycle, so norm_valid follows
// every dump_valid by exactly 30 cycles.

module norm_coef (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dump_valid,
  input  logic [39:0] dump_i,
  input  logic [39:0] dump_q,
  output logic        norm_valid,
  output logic [17:0] coef_i,
  output logic [17:0] coef_q,
  output logic [5:0]  exponent,
  output logic        ref_zero,
  input  logic        ref_zero_clear
);

  localparam int DIGITS = 9;
  localparam int QUOTIENT_BITS = 17;

  logic        scale_i;
  logic        scale_q;
  logic        squaring;
  logic        dividing;
  logic        quotient_ready;
  logic [4:0]  step;

  logic [39:0] magnitude_i;
  logic [39:0] magnitude_q;
  logic [39:0] magnitude_or;
  logic [5:0]  leading_one;
  logic [5:0]  leading_index;
  logic        reference_zero;
  logic signed [55:0] extended;
  logic signed [55:0] coarse;
  logic signed [55:0] middle;
  logic [55:0] shifted;
  logic [17:0] numerator;
  logic        negative_i;
  logic        negative_q;
  logic [17:0] digits_i;
  logic [17:0] digits_q;
  logic [35:0] divisor;
  logic [35:0] remainder_i;
  logic [35:0] remainder_q;
  logic [36:0] difference_i;
  logic [36:0] difference_q;
  logic [QUOTIENT_BITS-1:0] quotient_i;
  logic [QUOTIENT_BITS-1:0] quotient_q;
  logic        clear_previous;
  logic        clear_pulse;

  // Pipeline control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_i <= 1'b0;
      scale_q <= 1'b0;
      squaring <= 1'b0;
      dividing <= 1'b0;
      step <= '0;
      quotient_ready <= 1'b0;
      norm_valid <= 1'b0;
    end else begin
      scale_i <= dump_valid;
      scale_q <= scale_i;
      if (scale_q) begin
        squaring <= 1'b1;
        dividing <= 1'b0;
        step <= '0;
      end else if (squaring) begin
        step <= step + 5'd1;
        if (step == 5'(DIGITS - 1)) begin
          squaring <= 1'b0;
          dividing <= 1'b1;
          step <= '0;
        end
      end else if (dividing) begin
        step <= step + 5'd1;
        if (step == 5'(QUOTIENT_BITS - 1)) begin
          dividing <= 1'b0;
        end
      end
      quotient_ready <= dividing && (step == 5'(QUOTIENT_BITS - 1));
      norm_valid <= quotient_ready;
    end
  end

  // Assertions start once a reset has acted
  logic checking;

  sfd_check_start u_check_start (
    .clk(clk),
    .rst_n(rst_n),
    .checking(checking)
  );

  // The dump register holds R until the next dump, far beyond this pipeline, so the
  // stages below read dump_i and dump_q directly.
  always_ff @(posedge clk) begin
    assert (!checking || !(dump_valid && (scale_i || scale_q || squaring || dividing || quotient_ready)))
      else $error("norm_coef: reference dump while the previous one is in progress");
  end

  // Largest magnitude, as the OR of both, which has the same leading one
  assign magnitude_i = dump_i[39] ? -dump_i : dump_i;
  assign magnitude_q = dump_q[39] ? -dump_q : dump_q;
  assign magnitude_or = magnitude_i | magnitude_q;

  // Leading one, e = leading_index - 16
  always_comb begin
    leading_one = '0;
    for (int position = 1; position < 40; position++) begin
      if (magnitude_or[position]) begin
        leading_one = 6'(position);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dump_valid) begin
      leading_index <= leading_one;
      reference_zero <= (magnitude_or == '0);
    end
  end

  // Scale to 18 bits, with a floor shift right by e or a shift left by -e, and split off the
  // sign. The shift is written as three four-way steps, which maps to fewer cells than one
  // shift by the whole index. leading_index stays below 40, so its top pair never reaches 3.
  assign extended = {scale_q ? dump_q : dump_i, 16'd0};

  always_comb begin
    case (leading_index[5:4])
      2'd0: coarse = extended;
      2'd1: coarse = extended >>> 16;
      default: coarse = extended >>> 32;
    endcase
    case (leading_index[3:2])
      2'd0: middle = coarse;
      2'd1: middle = coarse >>> 4;
      2'd2: middle = coarse >>> 8;
      default: middle = coarse >>> 12;
    endcase
    case (leading_index[1:0])
      2'd0: shifted = middle;
      2'd1: shifted = middle >>> 1;
      2'd2: shifted = middle >>> 2;
      default: shifted = middle >>> 3;
    endcase
  end

  assign numerator = shifted[17] ? -shifted[17:0] : shifted[17:0];

  always_ff @(posedge clk) begin
    if (scale_i) begin
      negative_i <= shifted[17];
    end
    if (scale_q) begin
      negative_q <= shifted[17];
    end
  end

  // Sum of squares by base-4 digits of the numerators, most significant first:
  // divisor = 4 * divisor + ni * digit(ni) + nq * digit(nq), one sum of five terms. Until the
  // division starts, the remainder registers hold ni * 2^16 and nq * 2^16, so bits [33:16] are
  // the numerators.
  always_ff @(posedge clk) begin
    if (scale_q) begin
      divisor <= '0;
    end else if (squaring) begin
      divisor <= {divisor[33:0], 2'd0}
               + (digits_i[17] ? {15'd0, remainder_i[33:16], 1'b0} : 36'd0)
               + (digits_i[16] ? {18'd0, remainder_i[33:16]} : 36'd0)
               + (digits_q[17] ? {15'd0, remainder_q[33:16], 1'b0} : 36'd0)
               + (digits_q[16] ? {18'd0, remainder_q[33:16]} : 36'd0);
    end
  end

  // Restoring division of numerator * 2^32 by the divisor, quotient bits 16 down to 0. The
  // partial remainder starts at numerator * 2^16 and stays below twice the divisor.
  assign difference_i = {1'b0, remainder_i} - {1'b0, divisor};
  assign difference_q = {1'b0, remainder_q} - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (scale_i) begin
      digits_i <= numerator;
      remainder_i <= {2'd0, numerator, 16'd0};
    end else if (squaring) begin
      digits_i <= {digits_i[15:0], 2'd0};
    end else if (dividing) begin
      remainder_i <= difference_i[36] ? {remainder_i[34:0], 1'b0} : {difference_i[34:0], 1'b0};
      quotient_i <= {quotient_i[QUOTIENT_BITS-2:0], !difference_i[36]};
    end
  end

  always_ff @(posedge clk) begin
    if (scale_q) begin
      digits_q <= numerator;
      remainder_q <= {2'd0, numerator, 16'd0};
    end else if (squaring) begin
      digits_q <= {digits_q[15:0], 2'd0};
    end else if (dividing) begin
      remainder_q <= difference_q[36] ? {remainder_q[34:0], 1'b0} : {difference_q[34:0], 1'b0};
      quotient_q <= {quotient_q[QUOTIENT_BITS-2:0], !difference_q[36]};
    end
  end

  // Signed results, C = (sign(Rni) * qi, -sign(Rnq) * qq), zero for R = 0
  always_ff @(posedge clk) begin
    if (quotient_ready) begin
      if (reference_zero) begin
        coef_i <= '0;
        coef_q <= '0;
        exponent <= '0;
      end else begin
        coef_i <= negative_i ? -{1'b0, quotient_i} : {1'b0, quotient_i};
        coef_q <= negative_q ? {1'b0, quotient_q} : -{1'b0, quotient_q};
        exponent <= leading_index - 6'd16;
      end
    end
  end

  // Sticky zero flag. The clear is a level of at least one axil_clk cycle, so we act on its
  // first clk cycle only, and a zero dump in the same cycle keeps the flag set.
  assign clear_pulse = ref_zero_clear && !clear_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_previous <= 1'b0;
      ref_zero <= 1'b0;
    end else begin
      clear_previous <= ref_zero_clear;
      if (quotient_ready && reference_zero) begin
        ref_zero <= 1'b1;
      end else if (clear_pulse) begin
        ref_zero <= 1'b0;
      end
    end
  end

endmodule
