// Start of a unit's own assertions
//
// Before a reset has acted, the registers hold their power-up state, which the assertions do
// not judge. The output rises at the second clock edge after the first edge that sees rst_n
// low, when the unit's registers hold their reset values. It drives assertions only, so
// synthesis removes it with them.

module sfd_check_start (
  input  logic clk,
  input  logic rst_n,
  output logic checking
);

  logic reset_seen = 1'b0;

  initial begin
    checking = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    checking <= reset_seen;
  end

endmodule
