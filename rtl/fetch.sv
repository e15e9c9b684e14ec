// Pair-major drain of the partitions' full bank into the FFT. For each pair it waits
// until the FFT is idle, reads steps 0 to 127 of the pair's transmit antenna from the
// partition that holds the pair's receive channel, and windows every returned value on
// its way to the FFT's load port. Returned words are counted, so the drain latency of
// the partitions is not built in here. The bank is reported drained once the last value
// has gone to the FFT, when the next start can be taken.

module fetch (
  input  logic         clk,
  input  logic         rst_n,

  // seq
  input  logic         start,
  input  logic         bank,
  output logic         drained,
  output logic         busy,

  // partitions, partition n on [64n+63:64n]
  output logic [3:0]   drain_req,
  output logic [10:0]  drain_addr,
  input  logic [3:0]   drain_rvalid,
  input  logic [255:0] drain_rdata,

  // window table in regs, whose read port registers the index of the next cycle
  output logic         window_claim,
  output logic [6:0]   window_index,
  input  logic [15:0]  window_value,

  // ifft load port
  input  logic         load_ready,
  output logic         load_valid,
  output logic [6:0]   load_step,
  output logic [23:0]  load_i,
  output logic [23:0]  load_q,
  output logic [5:0]   load_pair
);

  typedef enum logic [1:0] {
    IDLE,
    READY_WAIT,
    ISSUE,
    LOAD_WAIT
  } state_t;

  state_t      state;
  logic [6:0]  issue_step;
  logic        last_issue;
  logic        last_load;

  logic [6:0]  value_index;
  logic [31:0] returned;
  logic [15:0] value_i;
  logic [15:0] value_q;
  logic [15:0] weight;
  logic        value_valid;
  logic [6:0]  value_step;

  logic signed [32:0] full_i;
  logic signed [32:0] full_q;
  logic [24:0] product_i;
  logic [24:0] product_q;
  logic        product_valid;
  logic [6:0]  product_step;

  // Pair sequence
  assign last_issue = state == ISSUE && issue_step == 7'd127;
  assign last_load = load_valid && load_step == 7'd127;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      load_pair <= '0;
      issue_step <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            load_pair <= '0;
            state <= READY_WAIT;
          end
        end
        READY_WAIT: begin
          if (load_ready) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          issue_step <= issue_step + 7'd1;
          if (last_issue) begin
            state <= LOAD_WAIT;
          end
        end
        default: begin
          if (last_load && load_pair == 6'd63) begin
            state <= IDLE;
          end else if (last_load) begin
            load_pair <= load_pair + 6'd1;
            state <= READY_WAIT;
          end
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // Read requests of pair 8 * tx + rx, whose channel sits in partition rx / 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_req <= '0;
      drain_addr <= '0;
      drained <= 1'b0;
    end else begin
      drain_req <= '0;
      if (state == ISSUE) begin
        drain_req[load_pair[2:1]] <= 1'b1;
        drain_addr <= {bank, issue_step, load_pair[5:3]};
      end
      drained <= state == LOAD_WAIT && last_load && load_pair == 6'd63;
    end
  end

  // Returned word of the requested partition, channel rx mod 2
  always_comb begin
    returned = '0;
    for (int n = 0; n < 4; n++) begin
      if (drain_rvalid[n]) begin
        returned = returned | (load_pair[0] ? drain_rdata[64*n+32 +: 32] : drain_rdata[64*n +: 32]);
      end
    end
  end

  // Values arrive in step order, so their count addresses the window. The claim on the window
  // port spans every cycle from the first request to the last load, so it covers every
  // returned word.
  assign window_claim = state == ISSUE || state == LOAD_WAIT;
  assign window_index = value_index + 7'(|drain_rvalid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_index <= '0;
      value_valid <= 1'b0;
      product_valid <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      value_index <= window_index;
      value_valid <= |drain_rvalid;
      product_valid <= value_valid;
      load_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    value_i <= returned[15:0];
    value_q <= returned[31:16];
    weight <= window_value;
    value_step <= value_index;
  end

  // Window multiply. We keep product bits 31 to 7, so round_8 is bits 31 to 8 plus bit 7.
  assign full_i = $signed(value_i) * $signed({1'b0, weight});
  assign full_q = $signed(value_q) * $signed({1'b0, weight});

  always_ff @(posedge clk) begin
    product_i <= full_i[31:7];
    product_q <= full_q[31:7];
    product_step <= value_step;
  end

  always_ff @(posedge clk) begin
    load_i <= product_i[24:1] + 24'(product_i[0]);
    load_q <= product_q[24:1] + 24'(product_q[0]);
    load_step <= product_step;
  end

endmodule
