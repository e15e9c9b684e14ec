// Second pipeline stage of two multiplies: adds their carry-save products at full precision and
// keeps bits 14 to 45. One of the multiplies has added 2^13, so this is round_14 of the sum, and
// only bits 14 to 45 of the exact sum reach the result, so products modulo 2^46 are enough.

module ifft_product_sum #(
  parameter int PRODUCT_WIDTH = 46
) (
  input  logic                     clk,
  input  logic [PRODUCT_WIDTH-1:0] first_sum,
  input  logic [PRODUCT_WIDTH-1:0] first_carry,
  input  logic [PRODUCT_WIDTH-1:0] second_sum,
  input  logic [PRODUCT_WIDTH-1:0] second_carry,
  output logic [31:0]              result
);

  localparam int ROUNDING = 14;

  logic [PRODUCT_WIDTH-1:0] partial [1:2];
  logic [PRODUCT_WIDTH-1:0] majority [1:2];
  logic [PRODUCT_WIDTH-1:0] sum [1:2];
  logic [PRODUCT_WIDTH-1:0] carry [1:2];
  logic [PRODUCT_WIDTH-1:0] total;

  // Four rows to two in two carry-save rows
  assign partial[1] = first_sum ^ first_carry;
  assign majority[1] = (first_sum & first_carry) | (partial[1] & second_sum);
  assign sum[1] = partial[1] ^ second_sum;
  assign carry[1] = {majority[1][PRODUCT_WIDTH-2:0], 1'b0};

  assign partial[2] = sum[1] ^ carry[1];
  assign majority[2] = (sum[1] & carry[1]) | (partial[2] & second_carry);
  assign sum[2] = partial[2] ^ second_carry;
  assign carry[2] = {majority[2][PRODUCT_WIDTH-2:0], 1'b0};

  assign total = sum[2] + carry[2];

  always_ff @(posedge clk) begin
    result <= total[ROUNDING +: 32];
  end

endmodule
