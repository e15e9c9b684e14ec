// Schedule of the inverse FFT. A profile is loaded in 128 samples, then stages 3 to 9 each issue
// 256 butterflies and wait LATENCY cycles for the last write, and bins 256 to 511 are read out.
// In the last stage the slots of each pair of cycles are issued or held together, so a pause always
// lasts an even number of cycles and reads and writes keep their odd distance. A pair, or a readout
// read, is issued only when the output buffer has an entry reserved for each of its results.

module ifft_control #(
  parameter int MULTIPLIERS = 4,
  parameter int LATENCY = 7,
  parameter int OUTPUT_DEPTH = 11
) (
  input  logic       clk,
  input  logic       rst_n,
  output logic       load_ready,
  input  logic       load_valid,
  input  logic [5:0] load_pair,
  output logic       load_accept,
  input  logic       output_taken,
  output logic [5:0] output_pair,
  output logic       busy,
  output logic       read_valid,
  output logic [1:0] read_bank,
  output logic [6:0] read_row_a,
  output logic [6:0] read_row_b,
  output logic [7:0] twiddle_index,
  output logic       readout_valid,
  output logic [1:0] readout_bank,
  output logic [6:0] readout_row,
  output logic       operand_load,
  output logic [1:0] operand_select,
  output logic       write_valid,
  output logic       write_last_stage,
  output logic [1:0] write_bank,
  output logic [6:0] write_row_a,
  output logic [6:0] write_row_b,
  output logic       stream_push,
  output logic       readout_push,
  output logic       readout_last
);

  localparam int ISSUE_INTERVAL = (MULTIPLIERS == 2) ? 2 : 1;
  localparam int SLOT_WIDTH = (MULTIPLIERS == 2) ? 9 : 8;
  localparam int PAIR_RESULTS = 2 / ISSUE_INTERVAL;
  localparam int RESERVE_WIDTH = $clog2(OUTPUT_DEPTH + 1);
  localparam int DRAIN_WIDTH = $clog2(LATENCY);
  localparam int OPERAND_DELAY = 3;
  localparam int PUSH_DELAY = 4;
  localparam int WRITE_FIELDS = 17;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    STAGE,
    DRAIN,
    READOUT
  } state_t;

  state_t                   state;
  logic [6:0]               load_count;
  logic [2:0]               stage;
  logic [SLOT_WIDTH-1:0]    slot;
  logic                     stage_parity;
  logic [DRAIN_WIDTH-1:0]   drain_count;
  logic [7:0]               readout_count;
  logic [RESERVE_WIDTH-1:0] reserved;
  logic [5:0]               profile_pair;

  logic                     last_stage;
  logic                     room_for_pair;
  logic                     advance;
  logic                     butterfly_issue;
  logic                     readout_issue;
  logic [7:0]               butterfly;
  logic [8:0]               low_mask;
  logic [8:0]               high_mask;
  logic [8:0]               point_a;
  logic                     read_last_stage;
  logic                     readout_final;

  // Issue decision. The last stage starts only once the previous profile has left the output
  // buffer, so out_user changes exactly between profiles.
  assign last_stage = (stage == 3'd6);
  assign room_for_pair = (reserved <= RESERVE_WIDTH'(OUTPUT_DEPTH - PAIR_RESULTS))
                         && ((slot != '0) || (reserved == '0));
  assign advance = (state == STAGE) && (!last_stage || slot[0] || (!stage_parity && room_for_pair));
  assign butterfly_issue = advance && ((ISSUE_INTERVAL == 1) || !slot[0]);
  assign readout_issue = (state == READOUT) && (reserved < RESERVE_WIDTH'(OUTPUT_DEPTH));

  // The last readout read reaches the SRAMs one cycle after the state returns to IDLE
  assign load_ready = (state == IDLE) && !readout_valid;
  assign load_accept = load_valid && (load_ready || (state == LOAD));
  assign busy = (state != IDLE) || (reserved != '0);

  // Butterfly k of stage s reads point i, k with a zero inserted at bit s - 1, and point i + 2^(s-1)
  assign butterfly = 8'(slot >> (ISSUE_INTERVAL - 1));
  assign low_mask = (9'd1 << ({1'b0, stage} + 4'd2)) - 9'd1;
  assign high_mask = ~((9'd2 << ({1'b0, stage} + 4'd2)) - 9'd1);
  assign point_a = ({1'b0, butterfly} & low_mask) | ({butterfly, 1'b0} & high_mask);

  always_ff @(posedge clk) begin
    if (advance) begin
      read_bank <= {^butterfly, butterfly[0]};
      read_row_a <= point_a[8:2];
      read_row_b <= point_a[8:2] | (7'd1 << stage);
      twiddle_index <= 8'((butterfly & low_mask[7:0]) << (3'd6 - stage));
      read_last_stage <= last_stage;
    end
  end

  // Bin 256 + j lives at row {1, j[7:2]} of SRAM {parity(j) ^ 1, j[0]}
  always_ff @(posedge clk) begin
    readout_bank <= {~^readout_count, readout_count[0]};
    readout_row <= {1'b1, readout_count[7:2]};
    readout_final <= (readout_count == 8'd255);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      readout_valid <= 1'b0;
    end else begin
      read_valid <= butterfly_issue;
      readout_valid <= readout_issue;
    end
  end

  // Delay lines from the read request to the operand select, the writes and the readout push
  logic                    operand_valid_line [1:OPERAND_DELAY];
  logic [1:0]              operand_select_line [1:OPERAND_DELAY];
  logic                    write_valid_line [1:LATENCY];
  logic [WRITE_FIELDS-1:0] write_fields_line [1:LATENCY];
  logic                    push_valid_line [1:PUSH_DELAY];
  logic                    push_last_line [1:PUSH_DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= OPERAND_DELAY; i++) begin
        operand_valid_line[i] <= 1'b0;
      end
      for (int i = 1; i <= LATENCY; i++) begin
        write_valid_line[i] <= 1'b0;
      end
      for (int i = 1; i <= PUSH_DELAY; i++) begin
        push_valid_line[i] <= 1'b0;
      end
    end else begin
      operand_valid_line[1] <= read_valid || readout_valid;
      for (int i = 2; i <= OPERAND_DELAY; i++) begin
        operand_valid_line[i] <= operand_valid_line[i-1];
      end
      write_valid_line[1] <= read_valid;
      for (int i = 2; i <= LATENCY; i++) begin
        write_valid_line[i] <= write_valid_line[i-1];
      end
      push_valid_line[1] <= readout_valid;
      for (int i = 2; i <= PUSH_DELAY; i++) begin
        push_valid_line[i] <= push_valid_line[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    operand_select_line[1] <= read_valid ? read_bank : readout_bank;
    for (int i = 2; i <= OPERAND_DELAY; i++) begin
      operand_select_line[i] <= operand_select_line[i-1];
    end
    write_fields_line[1] <= {read_last_stage, read_bank, read_row_a, read_row_b};
    for (int i = 2; i <= LATENCY; i++) begin
      write_fields_line[i] <= write_fields_line[i-1];
    end
    push_last_line[1] <= readout_final;
    for (int i = 2; i <= PUSH_DELAY; i++) begin
      push_last_line[i] <= push_last_line[i-1];
    end
  end

  assign operand_load = operand_valid_line[OPERAND_DELAY];
  assign operand_select = operand_select_line[OPERAND_DELAY];
  assign write_valid = write_valid_line[LATENCY];
  assign {write_last_stage, write_bank, write_row_a, write_row_b} = write_fields_line[LATENCY];
  assign stream_push = write_valid && write_last_stage;
  assign readout_push = push_valid_line[PUSH_DELAY];
  assign readout_last = push_last_line[PUSH_DELAY];

  // Assertions start once a reset has acted
  logic checking;

  sfd_check_start u_check_start (
    .clk(clk),
    .rst_n(rst_n),
    .checking(checking)
  );

  // Schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      load_count <= '0;
      stage <= '0;
      slot <= '0;
      stage_parity <= 1'b0;
      drain_count <= '0;
      readout_count <= '0;
      profile_pair <= '0;
      output_pair <= '0;
    end else begin
      assert (!checking || !load_valid || load_accept)
        else $error("ifft_control: load_valid while a profile is computed");
      assert (!checking || !advance || slot[0] == stage_parity)
        else $error("ifft_control: issue after a pause of odd length");

      case (state)
        IDLE: begin
          if (load_accept) begin
            state <= LOAD;
            load_count <= 7'd1;
            profile_pair <= load_pair;
          end
        end
        LOAD: begin
          if (load_valid) begin
            load_count <= load_count + 7'd1;
            if (load_count == 7'd127) begin
              state <= STAGE;
              stage <= '0;
              slot <= '0;
              stage_parity <= 1'b0;
            end
          end
        end
        STAGE: begin
          stage_parity <= !stage_parity;
          if (advance) begin
            slot <= slot + 1'b1;
            if (slot == '1) begin
              state <= DRAIN;
              drain_count <= DRAIN_WIDTH'(LATENCY - 1);
            end
          end
        end
        DRAIN: begin
          drain_count <= drain_count - 1'b1;
          if (drain_count == '0) begin
            stage_parity <= 1'b0;
            if (last_stage) begin
              state <= READOUT;
              readout_count <= '0;
            end else begin
              state <= STAGE;
              stage <= stage + 3'd1;
            end
          end
        end
        READOUT: begin
          if (readout_issue) begin
            readout_count <= readout_count + 8'd1;
            if (readout_count == 8'd255) begin
              state <= IDLE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      if (advance && last_stage && slot == '0) begin
        output_pair <= profile_pair;
      end
    end
  end

  // Output buffer entries reserved by issued results and not yet taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + RESERVE_WIDTH'((butterfly_issue && last_stage) || readout_issue) - RESERVE_WIDTH'(output_taken);
    end
  end

endmodule
