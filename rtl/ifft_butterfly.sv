// Radix-2 butterfly datapath, X[i] = a + p and X[i+h] = a - p with p = round_14(b * W), for one
// read of a and b every cycle (four or three multipliers) or every second cycle (two). The operands
// are taken from the SRAM read data three cycles after the read request and the results are ready
// seven cycles after it, for every MULTIPLIERS value. With three multipliers the complex product is
// wr(br + bi) - bi(wr + wi) and wr(br + bi) + br(wi - wr); with two, the real part of p is made in
// the first cycle and the imaginary part in the second. Every subtracted product is made with its
// coefficient negated and one product of each sum adds the rounding constant, so the product sums
// only add.

module ifft_butterfly #(
  parameter int MULTIPLIERS = 4
) (
  input  logic         clk,
  input  logic         operand_load,
  input  logic [1:0]   operand_select,
  input  logic [255:0] read_data,
  input  logic [15:0]  twiddle_real,
  input  logic [15:0]  twiddle_imag,
  output logic [63:0]  operand_a,
  output logic [63:0]  result_sum,
  output logic [63:0]  result_difference
);

  localparam int PRODUCT_WIDTH = 46;
  localparam logic [PRODUCT_WIDTH-1:0] ROUNDING = PRODUCT_WIDTH'(1) << 13;

  logic [63:0] member_low;
  logic [63:0] member_high;
  logic [63:0] selected_a;
  logic [63:0] selected_b;
  logic [63:0] operand_b;
  logic [31:0] b_real;
  logic [31:0] b_imag;

  // Operands. Points a and b are the two SRAMs of the pair that select bit 0 names, and bit 1
  // tells which of them holds a.
  assign member_low = operand_select[0] ? read_data[64 +: 64] : read_data[0 +: 64];
  assign member_high = operand_select[0] ? read_data[192 +: 64] : read_data[128 +: 64];
  assign selected_a = operand_select[1] ? member_high : member_low;
  assign selected_b = operand_select[1] ? member_low : member_high;

  // Each operand is used in the cycle after its load, so the registers load in every cycle,
  // except b with two multipliers, which holds it for both halves of the product
  always_ff @(posedge clk) begin
    operand_a <= selected_a;
    if (operand_load || MULTIPLIERS != 2) begin
      operand_b <= selected_b;
    end
  end

  assign b_real = operand_b[31:0];
  assign b_imag = operand_b[63:32];

  if (MULTIPLIERS == 4) begin : four
    logic [15:0]              coefficient_real;
    logic [15:0]              coefficient_imag;
    logic [PRODUCT_WIDTH-1:0] real_real_sum;
    logic [PRODUCT_WIDTH-1:0] real_real_carry;
    logic [PRODUCT_WIDTH-1:0] imag_imag_sum;
    logic [PRODUCT_WIDTH-1:0] imag_imag_carry;
    logic [PRODUCT_WIDTH-1:0] real_imag_sum;
    logic [PRODUCT_WIDTH-1:0] real_imag_carry;
    logic [PRODUCT_WIDTH-1:0] imag_real_sum;
    logic [PRODUCT_WIDTH-1:0] imag_real_carry;
    logic [31:0]              product_real;
    logic [31:0]              product_imag;
    logic [63:0]              a_delayed [1:2];

    always_ff @(posedge clk) begin
      coefficient_real <= twiddle_real;
      coefficient_imag <= twiddle_imag;
    end

    ifft_multiplier #(
      .DATA_WIDTH(32),
      .PRODUCT_WIDTH(PRODUCT_WIDTH),
      .OFFSET(ROUNDING)
    ) u_real_real (
      .clk(clk),
      .data(b_real),
      .coefficient(coefficient_real),
      .product_sum(real_real_sum),
      .product_carry(real_real_carry)
    );

    ifft_multiplier #(
      .DATA_WIDTH(32),
      .PRODUCT_WIDTH(PRODUCT_WIDTH),
      .NEGATE(1'b1)
    ) u_imag_imag (
      .clk(clk),
      .data(b_imag),
      .coefficient(coefficient_imag),
      .product_sum(imag_imag_sum),
      .product_carry(imag_imag_carry)
    );

    ifft_multiplier #(
      .DATA_WIDTH(32),
      .PRODUCT_WIDTH(PRODUCT_WIDTH),
      .OFFSET(ROUNDING)
    ) u_real_imag (
      .clk(clk),
      .data(b_real),
      .coefficient(coefficient_imag),
      .product_sum(real_imag_sum),
      .product_carry(real_imag_carry)
    );

    ifft_multiplier #(
      .DATA_WIDTH(32),
      .PRODUCT_WIDTH(PRODUCT_WIDTH)
    ) u_imag_real (
      .clk(clk),
      .data(b_imag),
      .coefficient(coefficient_real),
      .product_sum(imag_real_sum),
      .product_carry(imag_real_carry)
    );

    ifft_product_sum #(
      .PRODUCT_WIDTH(PRODUCT_WIDTH)
    ) u_real (
      .clk(clk),
      .first_sum(real_real_sum),
      .first_carry(real_real_carry),
      .second_sum(imag_imag_sum),
      .second_carry(imag_imag_carry),
      .result(product_real)
    );

    ifft_product_sum #(
      .PRODUCT_WIDTH(PRODUCT_WIDTH)
    ) u_imag (
      .clk(clk),
      .first_sum(real_imag_sum),
      .first_carry(real_imag_carry),
      .second_sum(imag_real_sum),
      .second_carry(imag_real_carry),
      .result(product_imag)
    );

    // Point a waits for p
    always_ff @(posedge clk) begin
      a_delayed[1] <= operand_a;
      a_delayed[2] <= a_delayed[1];
    end

    // A register here makes the latency odd
    always_ff @(posedge clk) begin
      result_sum <= {a_delayed[2][63:32] + product_imag, a_delayed[2][31:0] + product_real};
      result_difference <= {a_delayed[2][63:32] - product_imag, a_delayed[2][31:0] - product_real};
    end
  end else if (MULTIPLIERS == 3) begin : three
    logic [32:0]              b_total;
    logic [15:0]              coefficient_real;
    logic [15:0]              coefficient_difference;
    logic [15:0]              coefficient_total;
    logic [PRODUCT_WIDTH-1:0] total_sum;
    logic [PRODUCT_WIDTH-1:0] total_carry;
    logic [PRODUCT_WIDTH-1:0] real_sum;
    logic [PRODUCT_WIDTH-1:0] real_carry;
    logic [PRODUCT_WIDTH-1:0] imag_sum;
    logic [PRODUCT_WIDTH-1:0] imag_carry;
    logic [31:0]              product_real;
    logic [31:0]              product_imag;
    logic [63:0]              a_delayed [1:2];

    // br + bi needs 33 bits; wi - wr and wr + wi fit 16 bits for every table entry
    always_ff @(posedge clk) begin
      b_total <= {selected_b[31], selected_b[31:0]} + {selected_b[63], selected_b[63:32]};
    end

    always_ff @(posedge clk) begin
      coefficient_real <= twiddle_real;
      coefficient_difference <= twiddle_imag - twiddle_real;
      coefficient_total <= twiddle_real + twiddle_imag;
    end

    ifft_multiplier #(
      .DATA_WIDTH(33),
      .PRODUCT_WIDTH(PRODUCT_WIDTH),
      .OFFSET(ROUNDING)
    ) u_total (
      .clk(clk),
      .data(b_total),
      .coefficient(coefficient_real),
      .product_sum(total_sum),
      .product_carry(total_carry)
    );

    ifft_multiplier #(
      .DATA_WIDTH(32),
      .PRODUCT_WIDTH(PRODUCT_WIDTH)
    ) u_real (
      .clk(clk),
      .data(b_real),
      .coefficient(coefficient_difference),
      .product_sum(real_sum),
      .product_carry(real_carry)
    );

    ifft_multiplier #(
      .DATA_WIDTH(32),
      .PRODUCT_WIDTH(PRODUCT_WIDTH),
      .NEGATE(1'b1)
    ) u_imag (
      .clk(clk),
      .data(b_imag),
      .coefficient(coefficient_total),
      .product_sum(imag_sum),
      .product_carry(imag_carry)
    );

    ifft_product_sum #(
      .PRODUCT_WIDTH(PRODUCT_WIDTH)
    ) u_product_real (
      .clk(clk),
      .first_sum(total_sum),
      .first_carry(total_carry),
      .second_sum(imag_sum),
      .second_carry(imag_carry),
      .result(product_real)
    );

    ifft_product_sum #(
      .PRODUCT_WIDTH(PRODUCT_WIDTH)
    ) u_product_imag (
      .clk(clk),
      .first_sum(total_sum),
      .first_carry(total_carry),
      .second_sum(real_sum),
      .second_carry(real_carry),
      .result(product_imag)
    );

    // Point a waits for p
    always_ff @(posedge clk) begin
      a_delayed[1] <= operand_a;
      a_delayed[2] <= a_delayed[1];
    end

    // A register here makes the latency odd
    always_ff @(posedge clk) begin
      result_sum <= {a_delayed[2][63:32] + product_imag, a_delayed[2][31:0] + product_real};
      result_difference <= {a_delayed[2][63:32] - product_imag, a_delayed[2][31:0] - product_real};
    end
  end else begin : two
    logic [15:0]              coefficient_first;
    logic [15:0]              coefficient_second;
    logic [PRODUCT_WIDTH-1:0] real_sum;
    logic [PRODUCT_WIDTH-1:0] real_carry;
    logic [PRODUCT_WIDTH-1:0] imag_sum;
    logic [PRODUCT_WIDTH-1:0] imag_carry;
    logic [31:0]              product;
    logic [31:0]              product_previous;
    logic [63:0]              a_delayed [1:3];

    // br * wr and bi * -wi in the first cycle, br * wi and bi * wr in the second
    always_ff @(posedge clk) begin
      if (operand_load) begin
        coefficient_first <= twiddle_real;
        coefficient_second <= 16'd0 - twiddle_imag;
      end else begin
        coefficient_first <= twiddle_imag;
        coefficient_second <= twiddle_real;
      end
    end

    ifft_multiplier #(
      .DATA_WIDTH(32),
      .PRODUCT_WIDTH(PRODUCT_WIDTH),
      .OFFSET(ROUNDING)
    ) u_real (
      .clk(clk),
      .data(b_real),
      .coefficient(coefficient_first),
      .product_sum(real_sum),
      .product_carry(real_carry)
    );

    ifft_multiplier #(
      .DATA_WIDTH(32),
      .PRODUCT_WIDTH(PRODUCT_WIDTH)
    ) u_imag (
      .clk(clk),
      .data(b_imag),
      .coefficient(coefficient_second),
      .product_sum(imag_sum),
      .product_carry(imag_carry)
    );

    ifft_product_sum #(
      .PRODUCT_WIDTH(PRODUCT_WIDTH)
    ) u_product (
      .clk(clk),
      .first_sum(real_sum),
      .first_carry(real_carry),
      .second_sum(imag_sum),
      .second_carry(imag_carry),
      .result(product)
    );

    // Point a and the real part of p wait for the imaginary part
    always_ff @(posedge clk) begin
      product_previous <= product;
      a_delayed[1] <= operand_a;
      a_delayed[2] <= a_delayed[1];
      a_delayed[3] <= a_delayed[2];
    end

    assign result_sum = {a_delayed[3][63:32] + product, a_delayed[3][31:0] + product_previous};
    assign result_difference = {a_delayed[3][63:32] - product, a_delayed[3][31:0] - product_previous};
  end

endmodule
