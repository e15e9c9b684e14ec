// Output FIFO of the profile bins; the control reserves an entry before it issues a result

module ifft_output_buffer #(
  parameter int DEPTH = 11
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [63:0]              entry_data [0:DEPTH-1];
  logic [DEPTH-1:0]         entry_last;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic                     pop;

  assign pop = out_valid && out_ready;
  assign out_valid = (count != '0);
  assign out_data = entry_data[read_pointer];
  assign out_last = entry_last[read_pointer];

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_pointer] <= push_data;
    end
  end

  // Assertions start once a reset has acted
  logic checking;

  sfd_check_start u_check_start (
    .clk(clk),
    .rst_n(rst_n),
    .checking(checking)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_last <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        entry_last[write_pointer] <= push_last;
      end
      assert (!checking || !push || count < (POINTER_WIDTH + 1)'(DEPTH))
        else $error("ifft_output_buffer: push into a full buffer");
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
