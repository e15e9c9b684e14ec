// Wrapper of one 512x64 SRAM macro with its own clock gate and BIST hand-over.
// One register set beside the macro drives both its functional and its BIST pins, and
// A_BIST_EN selects which the macro uses. A BIST request waits for an idle functional
// cycle, then the hand-over keeps the macro idle, with its clock running, at the edges
// before, at and after the A_BIST_EN change. Hand-back works the same way, and so does a
// reset, which clears A_BIST_EN only once the reset has been seen by a synchronizer.

module sfd_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        req,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_req,
  output logic        bist_grant,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  typedef enum logic [2:0] {
    FUNCTIONAL,
    ENTER1,
    ENTER2,
    ENTER3,
    BIST,
    EXIT1,
    EXIT2,
    EXIT3
  } owner_state_t;

  owner_state_t state;
  owner_state_t state_next;

  logic        access_q;
  logic        write_q;
  logic [8:0]  addr_q;
  logic [63:0] data_q;
  logic        bist_enable_q;
  logic        reset_seen;
  logic        reset_assert;
  logic        handover;
  logic        macro_clock;
  logic        macro_men;
  logic        macro_bist_men;
  logic [63:0] macro_dout;

  // Hand-over state
  always_comb begin
    state_next = state;
    case (state)
      FUNCTIONAL: begin
        if (bist_req && !req) begin
          state_next = ENTER1;
        end
      end
      ENTER1: state_next = ENTER2;
      ENTER2: state_next = ENTER3;
      ENTER3: state_next = BIST;
      BIST: begin
        if (!bist_req) begin
          state_next = EXIT1;
        end
      end
      EXIT1: state_next = EXIT2;
      EXIT2: state_next = EXIT3;
      default: state_next = FUNCTIONAL;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FUNCTIONAL;
    end else begin
      state <= state_next;
    end
  end

  assign bist_grant = (state == BIST);
  assign handover = (state != FUNCTIONAL) && (state != BIST);

  // Macro input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= 1'b0;
    end else begin
      if (state == FUNCTIONAL) begin
        access_q <= req;
      end else if (state == BIST) begin
        access_q <= bist_req && bist_access;
      end else begin
        access_q <= 1'b0;
      end
    end
  end

  // A reset drops the enables at once, but A_BIST_EN only after the synchronizer has seen
  // the reset and the macro clock runs, so that the macro sees both enables low at the edges
  // before, at and after that change too
  assign reset_assert = !rst_n;

  sfd_sync u_reset_seen (
    .clk(clk),
    .rst_n(1'b1),
    .d(reset_assert),
    .q(reset_seen)
  );

  always_ff @(posedge clk) begin
    if (state == ENTER1) begin
      bist_enable_q <= 1'b1;
    end else if (reset_seen || state == EXIT1) begin
      bist_enable_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_grant) begin
      write_q <= bist_write;
      addr_q <= bist_addr;
      data_q <= bist_wdata;
    end else begin
      write_q <= write;
      addr_q <= addr;
      data_q <= wdata;
    end
  end

  // Macro clock runs for every access, every hand-over step and during reset
  sfd_clkgate u_clkgate (
    .clk(clk),
    .enable(access_q || handover || reset_seen),
    .test_mode(test_mode),
    .gated_clk(macro_clock)
  );

  assign macro_men = access_q;
  assign macro_bist_men = access_q;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(macro_clock),
    .A_MEN(macro_men),
    .A_WEN(write_q),
    .A_REN(!write_q),
    .A_ADDR(addr_q),
    .A_DIN(data_q),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(macro_clock),
    .A_BIST_EN(bist_enable_q),
    .A_BIST_MEN(macro_bist_men),
    .A_BIST_WEN(write_q),
    .A_BIST_REN(!write_q),
    .A_BIST_ADDR(addr_q),
    .A_BIST_DIN(data_q),
    .A_BIST_BM({64{1'b1}})
  );

  // The macro holds A_DOUT until its next read, so the register loads in every cycle
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

  // Datasheet rule on the macro pins, checked at every macro clock edge
  logic previous_bist_enable;
  logic previous_enabled;
  logic after_change;
  logic enabled;

  assign enabled = macro_men || macro_bist_men;

  // Assertions start once a reset has acted
  logic checking;

  sfd_check_start u_check_start (
    .clk(macro_clock),
    .rst_n(rst_n),
    .checking(checking)
  );

  // The history has no reset, so that changes during a reset are checked too
  always_ff @(posedge macro_clock) begin
    if (bist_enable_q != previous_bist_enable) begin
      assert (!checking || (!previous_enabled && !enabled))
        else $error("sfd_sram: A_MEN or A_BIST_MEN high at the macro edge before or at an A_BIST_EN change");
    end
    if (after_change) begin
      assert (!checking || !enabled)
        else $error("sfd_sram: A_MEN or A_BIST_MEN high at the macro edge after an A_BIST_EN change");
    end
    previous_bist_enable <= bist_enable_q;
    previous_enabled <= enabled;
    after_change <= (bist_enable_q != previous_bist_enable);
  end

endmodule
