// Scales both channels' dwell sums by the normalization coefficient C with one real multiplier.
// The eight 40x18 products of a dwell pass through it in eight cycles, Si*Ci, Sq*Cq, Si*Cq and
// Sq*Ci of channel 0 and then of channel 1. Each product is four 20x9 quarter products, which
// the next stage adds. Each pair of products is subtracted or added, shifted right by n - 1 in
// two steps, rounded, saturated and put into its word field.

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

  logic [13:0]        phase;
  logic [3:0]         dump_select;
  logic               select_coef_i;
  logic               select_coef_q;
  logic               pair_first;
  logic               pair_subtract;
  logic signed [17:0] coef_i_held;
  logic signed [17:0] coef_q_held;
  logic [5:0]         shift_held;
  logic [39:0]        operand_next;
  logic [17:0]        coefficient_next;
  logic [19:0]        operand_high;
  logic [19:0]        operand_low;
  logic [8:0]         coefficient_high;
  logic [8:0]         coefficient_low;
  logic signed [29:0] quarter_next [4];
  logic signed [29:0] quarter [4];
  logic signed [58:0] product;
  logic signed [58:0] pair_sum;
  logic signed [58:0] coarse;
  logic signed [58:0] fine;
  logic [16:0]        low;
  logic               sign;
  logic               in_range;
  logic signed [18:0] incremented;
  logic signed [17:0] rounded;
  logic [15:0]        result;

  // Assertions start once a reset has acted
  logic checking;

  sfd_check_start u_check_start (
    .clk(clk),
    .rst_n(rst_n),
    .checking(checking)
  );

  // Phase of the dwell: phase[j] is high in the (j + 1)th cycle after start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      word_valid <= 1'b0;
    end else begin
      assert (!checking || !(start && (|phase))) else $error("normalizer: start while a dwell is in progress");
      phase <= {phase[12:0], start};
      word_valid <= phase[13];
    end
  end

  // Coefficient and shift of this dwell, n - 1 = 17 + e
  always_ff @(posedge clk) begin
    if (start) begin
      coef_i_held <= coef_i;
      coef_q_held <= coef_q;
      shift_held <= exponent + 6'd17;
    end
  end

  // Operand selects, registered one cycle ahead so that no decoded net fans out to the operands.
  // Product k is selected in the cycle after phase[k - 1], or after start for k = 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_select <= '0;
      select_coef_i <= 1'b0;
      select_coef_q <= 1'b0;
    end else begin
      dump_select[0] <= start || phase[1];
      dump_select[1] <= phase[0] || phase[2];
      dump_select[2] <= phase[3] || phase[5];
      dump_select[3] <= phase[4] || phase[6];
      select_coef_i <= start || phase[2] || phase[3] || phase[6];
      select_coef_q <= phase[0] || phase[1] || phase[4] || phase[5];
    end
  end

  assign operand_next = ({40{dump_select[0]}} & dump0_i)
                      | ({40{dump_select[1]}} & dump0_q)
                      | ({40{dump_select[2]}} & dump1_i)
                      | ({40{dump_select[3]}} & dump1_q);
  assign coefficient_next = ({18{select_coef_i}} & coef_i_held)
                          | ({18{select_coef_q}} & coef_q_held);

  // Operands, split into signed high and unsigned low parts
  always_ff @(posedge clk) begin
    operand_high <= operand_next[39:20];
    operand_low <= operand_next[19:0];
    coefficient_high <= coefficient_next[17:9];
    coefficient_low <= coefficient_next[8:0];
  end

  // Quarter products, index {operand part, coefficient part} with 1 for high
  assign quarter_next[3] = $signed(operand_high) * $signed(coefficient_high);
  assign quarter_next[2] = $signed(operand_high) * $signed({1'b0, coefficient_low});
  assign quarter_next[1] = $signed({1'b0, operand_low}) * $signed(coefficient_high);
  assign quarter_next[0] = $signed({1'b0, operand_low}) * $signed({1'b0, coefficient_low});

  always_ff @(posedge clk) begin
    quarter[0] <= quarter_next[0];
    quarter[1] <= quarter_next[1];
    quarter[2] <= quarter_next[2];
    quarter[3] <= quarter_next[3];
  end

  // Whole product
  always_ff @(posedge clk) begin
    product <= (59'(quarter[3]) <<< 29) + (59'(quarter[2]) <<< 20) + (59'(quarter[1]) <<< 9) + 59'(quarter[0]);
  end

  // Pair sums Si*Ci - Sq*Cq and Si*Cq + Sq*Ci, product k reaching the adder in phase[k + 3]
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_first <= 1'b0;
      pair_subtract <= 1'b0;
    end else begin
      pair_first <= phase[2] || phase[4] || phase[6] || phase[8];
      pair_subtract <= phase[3] || phase[7];
    end
  end

  always_ff @(posedge clk) begin
    if (pair_first) begin
      pair_sum <= product;
    end else if (pair_subtract) begin
      pair_sum <= pair_sum - product;
    end else begin
      pair_sum <= pair_sum + product;
    end
  end

  // Shift by n - 1, whole bytes first, from the complete pair sums of phase[5], [7], [9] and [11]
  always_ff @(posedge clk) begin
    coarse <= pair_sum >>> {shift_held[5:3], 3'b000};
  end

  assign fine = coarse >>> shift_held[2:0];

  // Keep 17 bits and whether the rest is only sign
  always_ff @(posedge clk) begin
    low <= fine[16:0];
    sign <= fine[58];
    in_range <= (fine[58:17] == '0) || (fine[58:17] == '1);
  end

  // Round the last bit and saturate
  assign incremented = 19'($signed({sign, low})) + 19'sd1;
  assign rounded = 18'(incremented >>> 1);

  always_comb begin
    if (!in_range) begin
      result = sign ? 16'h8000 : 16'h7fff;
    end else if (rounded > 18'sd32767) begin
      result = 16'h7fff;
    end else if (rounded < -18'sd32768) begin
      result = 16'h8000;
    end else begin
      result = rounded[15:0];
    end
  end

  // Word {ch1_Q, ch1_I, ch0_Q, ch0_I}
  always_ff @(posedge clk) begin
    if (phase[7]) begin
      word[15:0] <= result;
    end
    if (phase[9]) begin
      word[31:16] <= result;
    end
    if (phase[11]) begin
      word[47:32] <= result;
    end
    if (phase[13]) begin
      word[63:48] <= result;
    end
  end

endmodule
