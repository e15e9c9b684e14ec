// Twiddle factor W[t] from the quarter-wave table, three cycles after its index

module ifft_twiddle (
  input  logic        clk,
  input  logic [7:0]  index,
  output logic [15:0] twiddle_real,
  output logic [15:0] twiddle_imag
);

  import sfd_tables_pkg::twiddle_table;

  logic [7:0]  index_delayed;
  logic [7:0]  cosine_index;
  logic [7:0]  sine_index;
  logic        negative_cosine;
  logic [15:0] cosine_value;

  // The index comes with the read request; one delay brings the outputs in line with the read data
  always_ff @(posedge clk) begin
    index_delayed <= index;
  end

  // Table positions, second quadrant mirrored
  always_comb begin
    if (index_delayed[7]) begin
      cosine_index = index_delayed - 8'd128;
    end else begin
      cosine_index = 8'd128 - index_delayed;
    end
  end

  // The cosine is read a cycle ahead of its sign. Synthesis moves a register that stands
  // between an index and a table behind the table, and the sign-off RTL check then found the
  // netlist's registers unlike the RTL's (run signoff-8), so the RTL registers the table's
  // output itself.
  always_ff @(posedge clk) begin
    cosine_value <= {1'b0, twiddle_table(cosine_index)};
    negative_cosine <= index_delayed[7];
    if (index_delayed[7]) begin
      sine_index <= 8'd0 - index_delayed;
    end else begin
      sine_index <= index_delayed;
    end
  end

  always_ff @(posedge clk) begin
    twiddle_imag <= {1'b0, twiddle_table(sine_index)};
    if (negative_cosine) begin
      twiddle_real <= 16'd0 - cosine_value;
    end else begin
      twiddle_real <= cosine_value;
    end
  end

endmodule
