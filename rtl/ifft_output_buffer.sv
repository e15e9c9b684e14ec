// Output FIFO of the profile bins; the control reserves an entry before it issues a result. The
// write and read positions are one-hot rings, which keeps the decoders out of the entry enables
// and the output select.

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

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][63:0]   entry_data;
  logic [DEPTH-1:0]         entry_last;
  logic [DEPTH-1:0]         write_slot;
  logic [DEPTH-1:0]         read_slot;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     pop;

  assign pop = out_valid && out_ready;
  assign out_valid = (count != '0);

  always_comb begin
    out_data = '0;
    out_last = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      out_data = out_data | (entry_data[k] & {64{read_slot[k]}});
      out_last = out_last | (entry_last[k] & read_slot[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (push && write_slot[k]) begin
        entry_data[k] <= push_data;
      end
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
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      count <= '0;
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        if (push && write_slot[k]) begin
          entry_last[k] <= push_last;
        end
      end
      assert (!checking || !push || count < COUNT_WIDTH'(DEPTH))
        else $error("ifft_output_buffer: push into a full buffer");
      assert (!checking || ($onehot(write_slot) && $onehot(read_slot)))
        else $error("ifft_output_buffer: a position ring is not one-hot");
      if (push) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
