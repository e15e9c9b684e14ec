// 512-point inverse FFT of one profile in four SRAMs. The load writes four copies of each windowed
// sample, which is the result of the first two radix-2 stages, and stages 3 to 9 run in place with
// one butterfly per cycle, or every second cycle with two multipliers. Point n lives in SRAM
// {parity(n), n[0]} at row n[8:2], and results are written an odd number of cycles after their
// reads, so the two reads and two writes of a cycle always meet four different SRAMs. The last
// stage streams bins 0 to 255 into the output buffer and writes bins 256 to 511, read out after it.

module ifft #(
  parameter int MULTIPLIERS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  output logic         load_ready,
  input  logic         load_valid,
  input  logic [6:0]   load_step,
  input  logic [23:0]  load_i,
  input  logic [23:0]  load_q,
  input  logic [5:0]   load_pair,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic         out_last,
  output logic [5:0]   out_user,
  output logic         busy,
  output logic [7:0]   latency,
  input  logic [3:0]   bist_req,
  output logic [3:0]   bist_grant,
  input  logic [3:0]   bist_access,
  input  logic [3:0]   bist_write,
  input  logic [35:0]  bist_addr,
  input  logic [255:0] bist_wdata,
  output logic [255:0] sram_rdata
);

  // Butterfly latency from read request to write request, odd for every MULTIPLIERS value
  localparam int LATENCY = 7;

  // At full rate a streamed result holds its buffer entry for LATENCY + 2 cycles and a readout read
  // for 6, so these are the smallest depths at which neither pauses while out_ready stays high
  localparam int OUTPUT_DEPTH = (MULTIPLIERS == 2) ? 7 : LATENCY + 4;

  if (MULTIPLIERS < 2 || MULTIPLIERS > 4) begin : multipliers_check
    $error("ifft: MULTIPLIERS must be 2, 3 or 4");
  end

  assign latency = 8'(LATENCY);

  logic        load_accept;
  logic        output_taken;
  logic        read_valid;
  logic [1:0]  read_bank;
  logic [6:0]  read_row_a;
  logic [6:0]  read_row_b;
  logic [7:0]  twiddle_index;
  logic        readout_valid;
  logic [1:0]  readout_bank;
  logic [6:0]  readout_row;
  logic        operand_load;
  logic [1:0]  operand_select;
  logic        write_valid;
  logic        write_last_stage;
  logic [1:0]  write_bank;
  logic [6:0]  write_row_a;
  logic [6:0]  write_row_b;
  logic        stream_push;
  logic        readout_push;
  logic        readout_last;
  logic [15:0] twiddle_real;
  logic [15:0] twiddle_imag;
  logic [63:0] operand_a;
  logic [63:0] result_sum;
  logic [63:0] result_difference;

  ifft_control #(
    .MULTIPLIERS(MULTIPLIERS),
    .LATENCY(LATENCY),
    .OUTPUT_DEPTH(OUTPUT_DEPTH)
  ) u_control (
    .clk(clk),
    .rst_n(rst_n),
    .load_ready(load_ready),
    .load_valid(load_valid),
    .load_pair(load_pair),
    .load_accept(load_accept),
    .output_taken(output_taken),
    .output_pair(out_user),
    .busy(busy),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_row_a(read_row_a),
    .read_row_b(read_row_b),
    .twiddle_index(twiddle_index),
    .readout_valid(readout_valid),
    .readout_bank(readout_bank),
    .readout_row(readout_row),
    .operand_load(operand_load),
    .operand_select(operand_select),
    .write_valid(write_valid),
    .write_last_stage(write_last_stage),
    .write_bank(write_bank),
    .write_row_a(write_row_a),
    .write_row_b(write_row_b),
    .stream_push(stream_push),
    .readout_push(readout_push),
    .readout_last(readout_last)
  );

  ifft_twiddle u_twiddle (
    .clk(clk),
    .index(twiddle_index),
    .twiddle_real(twiddle_real),
    .twiddle_imag(twiddle_imag)
  );

  ifft_butterfly #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_butterfly (
    .clk(clk),
    .operand_load(operand_load),
    .operand_select(operand_select),
    .read_data(sram_rdata),
    .twiddle_real(twiddle_real),
    .twiddle_imag(twiddle_imag),
    .operand_a(operand_a),
    .result_sum(result_sum),
    .result_difference(result_difference)
  );

  // Bins 0 to 255 come from the last stage, bins 256 to 511 from the readout through operand_a
  ifft_output_buffer #(
    .DEPTH(OUTPUT_DEPTH)
  ) u_output_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .push(stream_push || readout_push),
    .push_data(readout_push ? operand_a : result_sum),
    .push_last(readout_push && readout_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last)
  );

  assign output_taken = out_valid && out_ready;

  // Load: sample n goes to row bitreverse7(n) of all four SRAMs
  logic [6:0]  load_row;
  logic [63:0] load_word;

  always_comb begin
    for (int b = 0; b < 7; b++) begin
      load_row[b] = load_step[6-b];
    end
  end

  assign load_word = {{8{load_q[23]}}, load_q, {8{load_i[23]}}, load_i};

  // SRAM requests
  logic [3:0]  sram_req;
  logic [3:0]  sram_write;
  logic [8:0]  sram_addr [0:3];
  logic [63:0] sram_wdata [0:3];

  // Assertions start once a reset has acted
  logic checking;

  sfd_check_start u_check_start (
    .clk(clk),
    .rst_n(rst_n),
    .checking(checking)
  );

  for (genvar j = 0; j < 4; j++) begin : port
    logic       load_hit;
    logic       read_a_hit;
    logic       read_b_hit;
    logic       write_a_hit;
    logic       write_b_hit;
    logic       readout_hit;
    logic [5:0] hits;
    logic [6:0] row;

    assign load_hit = load_accept;
    assign read_a_hit = read_valid && (read_bank == 2'(j));
    assign read_b_hit = read_valid && ((read_bank ^ 2'b10) == 2'(j));
    // In the last stage X[i] goes to the output buffer instead
    assign write_a_hit = write_valid && !write_last_stage && (write_bank == 2'(j));
    assign write_b_hit = write_valid && ((write_bank ^ 2'b10) == 2'(j));
    assign readout_hit = readout_valid && (readout_bank == 2'(j));
    assign hits = {load_hit, read_a_hit, read_b_hit, write_a_hit, write_b_hit, readout_hit};

    always_comb begin
      if (load_hit) begin
        row = load_row;
      end else if (read_a_hit) begin
        row = read_row_a;
      end else if (read_b_hit) begin
        row = read_row_b;
      end else if (write_a_hit) begin
        row = write_row_a;
      end else if (write_b_hit) begin
        row = write_row_b;
      end else begin
        row = readout_row;
      end
    end

    assign sram_req[j] = |hits;
    assign sram_write[j] = load_hit || write_a_hit || write_b_hit;
    assign sram_addr[j] = {2'b00, row};
    assign sram_wdata[j] = load_hit ? load_word : (write_a_hit ? result_sum : result_difference);

    // Bank conflict: the odd latency and the even-length pauses keep this from happening
    always_ff @(posedge clk) begin
      if (rst_n && checking) begin
        assert ((hits & (hits - 6'd1)) == 6'd0)
          else $error("ifft: two requests to FFT SRAM %0d in one cycle", j);
      end
    end
  end

  sfd_sram u_sram0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .req(sram_req[0]),
    .write(sram_write[0]),
    .addr(sram_addr[0]),
    .wdata(sram_wdata[0]),
    .rdata(sram_rdata[63:0]),
    .bist_req(bist_req[0]),
    .bist_grant(bist_grant[0]),
    .bist_access(bist_access[0]),
    .bist_write(bist_write[0]),
    .bist_addr(bist_addr[8:0]),
    .bist_wdata(bist_wdata[63:0])
  );

  sfd_sram u_sram1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .req(sram_req[1]),
    .write(sram_write[1]),
    .addr(sram_addr[1]),
    .wdata(sram_wdata[1]),
    .rdata(sram_rdata[127:64]),
    .bist_req(bist_req[1]),
    .bist_grant(bist_grant[1]),
    .bist_access(bist_access[1]),
    .bist_write(bist_write[1]),
    .bist_addr(bist_addr[17:9]),
    .bist_wdata(bist_wdata[127:64])
  );

  sfd_sram u_sram2 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .req(sram_req[2]),
    .write(sram_write[2]),
    .addr(sram_addr[2]),
    .wdata(sram_wdata[2]),
    .rdata(sram_rdata[191:128]),
    .bist_req(bist_req[2]),
    .bist_grant(bist_grant[2]),
    .bist_access(bist_access[2]),
    .bist_write(bist_write[2]),
    .bist_addr(bist_addr[26:18]),
    .bist_wdata(bist_wdata[191:128])
  );

  sfd_sram u_sram3 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .req(sram_req[3]),
    .write(sram_write[3]),
    .addr(sram_addr[3]),
    .wdata(sram_wdata[3]),
    .rdata(sram_rdata[255:192]),
    .bist_req(bist_req[3]),
    .bist_grant(bist_grant[3]),
    .bist_access(bist_access[3]),
    .bist_write(bist_write[3]),
    .bist_addr(bist_addr[35:27]),
    .bist_wdata(bist_wdata[255:192])
  );

endmodule
