// Sweep sequencer. It walks 128 steps of 8 antenna dwells back to back, sends the
// tuning word and antenna select toward fe_io, and delays each sample's accumulate
// controls so that they reach the partition ports together with that sample. After a
// sweep the partition banks swap once every partition has written the last dwell and
// fetch has drained the other bank, and only then may the next sweep start.

module seq (
  input  logic         clk,
  input  logic         rst_n,

  // register file
  input  logic         run,
  input  logic [31:0]  synth_start,
  input  logic [31:0]  synth_step,
  input  logic [127:0] dwell_length,
  input  logic [127:0] dwell_blank,
  output logic         sweep_active,
  output logic [31:0]  sweep_count,
  output logic [31:0]  swap_wait,

  // to fe_io, two registers ahead of the fe_ outputs
  output logic [2:0]   tx_sel,
  output logic [31:0]  synth_word,
  output logic         synth_load,

  // nco restart, high in the cycle before sample 0 of a dwell takes its phase
  output logic         phase_restart,

  // partitions and the reference lane
  output logic         dwell_acc_en,
  output logic         dwell_start,
  output logic         dwell_end,
  output logic [10:0]  dwell_addr,
  output logic         dwell_last,
  input  logic [3:0]   dwell_last_done,

  // fetch
  output logic         drain_start,
  output logic         drain_bank,
  input  logic         drained
);

  // Four registers lie between the dwell counters and the partition ports, two up to the
  // fe_tx_sel output register and two more up to the output of the hub register.
  localparam int CONTROL_STAGES = 4;

  logic        active;
  logic [9:0]  dwell_index;
  logic [15:0] remaining;
  logic [15:0] blank_left;
  logic        first;

  logic        fill_bank;
  logic        pending;
  logic [3:0]  last_done;
  logic        drain_busy;

  logic        dwell_done;
  logic        sweep_done;
  logic        swap_ready;
  logic        launch;
  logic        waiting;
  logic [2:0]  next_antenna;
  logic [15:0] next_length;
  logic [15:0] next_blank;

  logic [CONTROL_STAGES:1] start_pipe;
  logic [CONTROL_STAGES:1] end_pipe;
  logic [CONTROL_STAGES:1] acc_pipe;

  // Dwell and sweep decisions
  assign dwell_done = active && remaining == 16'd1;
  assign sweep_done = dwell_done && &dwell_index;
  assign swap_ready = pending && !active && &last_done && !drain_busy;
  assign launch = !active && run && (!pending || swap_ready);
  assign waiting = !active && run && pending;

  // Dwell table entry of the next antenna
  assign next_antenna = active ? dwell_index[2:0] + 3'd1 : 3'd0;
  assign next_length = dwell_length[16 * next_antenna +: 16];
  assign next_blank = dwell_blank[16 * next_antenna +: 16];

  // Dwell walk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      dwell_index <= '0;
      remaining <= '0;
      blank_left <= '0;
      first <= 1'b0;
      synth_word <= '0;
      synth_load <= 1'b0;
    end else if (launch) begin
      active <= 1'b1;
      dwell_index <= '0;
      remaining <= next_length;
      blank_left <= next_blank;
      first <= 1'b1;
      synth_word <= synth_start;
      synth_load <= 1'b1;
    end else if (sweep_done) begin
      active <= 1'b0;
      first <= 1'b0;
      synth_load <= 1'b0;
    end else if (dwell_done) begin
      dwell_index <= dwell_index + 10'd1;
      remaining <= next_length;
      blank_left <= next_blank;
      first <= 1'b1;
      synth_load <= dwell_index[2:0] == 3'd7;
      if (dwell_index[2:0] == 3'd7) begin
        synth_word <= synth_word + synth_step;
      end
    end else begin
      first <= 1'b0;
      synth_load <= 1'b0;
      if (active) begin
        remaining <= remaining - 16'd1;
      end
      if (active && blank_left != '0) begin
        blank_left <= blank_left - 16'd1;
      end
    end
  end

  assign tx_sel = dwell_index[2:0];

  // Control pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pipe <= '0;
      end_pipe <= '0;
      acc_pipe <= '0;
    end else begin
      start_pipe <= {start_pipe[CONTROL_STAGES-1:1], first};
      end_pipe <= {end_pipe[CONTROL_STAGES-1:1], dwell_done};
      acc_pipe <= {acc_pipe[CONTROL_STAGES-1:1], active && blank_left == '0};
    end
  end

  assign phase_restart = start_pipe[1];
  assign dwell_start = start_pipe[CONTROL_STAGES];
  assign dwell_end = end_pipe[CONTROL_STAGES];
  assign dwell_acc_en = acc_pipe[CONTROL_STAGES];

  // The walk holds a dwell's index for at least 192 cycles, so the address is taken from
  // it as the dwell's first sample leaves and stays valid for the whole dwell.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_addr <= '0;
      dwell_last <= 1'b0;
    end else if (start_pipe[CONTROL_STAGES-1]) begin
      dwell_addr <= {fill_bank, dwell_index};
      dwell_last <= &dwell_index;
    end
  end

  // Assertions start once a reset has acted
  logic checking;

  sfd_check_start u_check_start (
    .clk(clk),
    .rst_n(rst_n),
    .checking(checking)
  );

  // Bank swap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
      pending <= 1'b0;
      last_done <= '0;
      drain_busy <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      assert (!checking || !(|dwell_last_done) || (pending && !active)) else $error("dwell_last_done outside a swap wait");
      assert (!checking || !drained || drain_busy) else $error("drained while no drain is running");
      drain_start <= swap_ready;
      if (swap_ready) begin
        fill_bank <= !fill_bank;
      end
      if (launch) begin
        pending <= 1'b1;
      end else if (swap_ready) begin
        pending <= 1'b0;
      end
      if (launch) begin
        last_done <= '0;
      end else begin
        last_done <= last_done | dwell_last_done;
      end
      if (swap_ready) begin
        drain_busy <= 1'b1;
      end else if (drained) begin
        drain_busy <= 1'b0;
      end
    end
  end

  assign drain_bank = !fill_bank;

  // Status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= '0;
      swap_wait <= '0;
    end else begin
      if (sweep_done) begin
        sweep_count <= sweep_count + 32'd1;
      end
      if (waiting && swap_wait != '1) begin
        swap_wait <= swap_wait + 32'd1;
      end
    end
  end

  assign sweep_active = active;

endmodule
