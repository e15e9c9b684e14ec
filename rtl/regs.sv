// AXI4-Lite slave and register file in the axil_clk domain. Write address and data are held
// until both have arrived and the write is done in the next cycle, and a read takes its value
// two or more cycles after its address handshake, so a write accepted with it is already done.
// The settings, the dwell table and the window table sit behind clock gates instead of hold
// multiplexers, while the port registers keep enables, so that the bus ports see the plain
// axil_clk tree. The window table has one read port, which fetch claims while it drains a
// pair, and a window read waits for a cycle in which the port holds its address.
// rst_n reaches us on an axil_clk edge, so the core sees the settings and tables change only
// on its clock edges. port_rst_n falls with the port itself and masks the handshake outputs,
// so that none is offered in the cycles before rst_n acts.

module regs #(
  parameter int IFFT_MULTIPLIERS = 4
) (
  input  logic         clk,
  input  logic         axil_clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         test_mode,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  input  logic [7:0]   butterfly_latency,
  output logic         run,
  output logic [31:0]  nco_freq,
  output logic [31:0]  synth_start,
  output logic [31:0]  synth_step,
  output logic [127:0] dwell_length,
  output logic [127:0] dwell_blank,
  input  logic         window_claim,
  input  logic [6:0]   window_index,
  output logic [15:0]  window_value,
  input  logic         sweep_active,
  input  logic         profile_active,
  input  logic         ref_zero,
  input  logic [31:0]  sweep_count,
  input  logic [31:0]  profile_count,
  input  logic [31:0]  swap_wait,
  output logic         ref_zero_clear
);

  // Word addresses
  localparam logic [9:0] CONFIG_WORD = 10'h000;
  localparam logic [9:0] CTRL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] SWEEP_COUNT_WORD = 10'h003;
  localparam logic [9:0] PROFILE_CNT_WORD = 10'h004;
  localparam logic [9:0] SWAP_WAIT_WORD = 10'h005;
  localparam logic [9:0] NCO_FREQ_WORD = 10'h008;
  localparam logic [9:0] SYNTH_START_WORD = 10'h009;
  localparam logic [9:0] SYNTH_STEP_WORD = 10'h00A;
  localparam logic [6:0] DWELL_BLOCK = 7'h02;
  localparam logic [2:0] WINDOW_BLOCK = 3'h1;

  localparam logic [15:0] MINIMUM_DWELL = 16'd192;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        address_ready;
  logic        data_ready;
  logic        write_response;
  logic        write_address_held;
  logic        write_data_held;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_fire;
  logic        write_dwell;
  logic        write_window;

  logic        read_ready;
  logic        read_response;
  logic        read_pending;
  logic        read_execute;
  logic        read_done;
  logic [9:0]  read_address;
  logic [31:0] read_value;

  logic [31:0] settings [3];
  logic [15:0] old_length;
  logic [15:0] merged_length;
  logic [15:0] clamped_length;
  logic [15:0] dwell_length_table [8];
  logic [15:0] dwell_blank_table [8];

  logic [1:0]  byte_select;
  logic [15:0] row_select;
  logic [7:0]  column_select;
  logic [7:0]  window_bytes [256];
  logic [6:0]  table_index;
  logic        table_turn;

  function automatic logic is_mapped(input logic [9:0] word);
    is_mapped = (word <= SWAP_WAIT_WORD)
      || ((word >= NCO_FREQ_WORD) && (word <= SYNTH_STEP_WORD))
      || (word[9:3] == DWELL_BLOCK)
      || (word[9:7] == WINDOW_BLOCK);
  endfunction

  // Write channel handshakes. No new write is accepted while a response waits, so an
  // accepted write is always done in the next cycle. Between the port's reset and rst_n the
  // masked outputs offer no handshake, and a write taken there would reach its table on the
  // edge at which rst_n clears it.
  assign address_ready = !write_address_held && !write_response;
  assign data_ready = !write_data_held && !write_response;
  assign write_fire = write_address_held && write_data_held;

  assign s_axil_awready = port_rst_n && address_ready;
  assign s_axil_wready = port_rst_n && data_ready;
  assign s_axil_bvalid = port_rst_n && write_response;

  always_ff @(posedge axil_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      write_response <= 1'b0;
      s_axil_bresp <= OKAY;
    end else begin
      if (s_axil_awvalid && address_ready) begin
        write_address_held <= 1'b1;
      end else if (write_fire) begin
        write_address_held <= 1'b0;
      end
      if (s_axil_wvalid && data_ready) begin
        write_data_held <= 1'b1;
      end else if (write_fire) begin
        write_data_held <= 1'b0;
      end
      if (write_fire) begin
        write_response <= 1'b1;
        s_axil_bresp <= is_mapped(write_address) ? OKAY : SLVERR;
      end else if (s_axil_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  // Write address and data, loaded by their handshakes
  always_ff @(posedge axil_clk) begin
    if (s_axil_awvalid && address_ready) begin
      write_address <= s_axil_awaddr[11:2];
    end
    if (s_axil_wvalid && data_ready) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  assign write_dwell = write_fire && (write_address[9:3] == DWELL_BLOCK);
  assign write_window = write_fire && (write_address[9:7] == WINDOW_BLOCK);

  // Control
  always_ff @(posedge axil_clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      ref_zero_clear <= 1'b0;
    end else begin
      if (write_fire && (write_address == CTRL_WORD) && write_strobe[0]) begin
        run <= write_data[0];
      end
      ref_zero_clear <= write_fire && (write_address == STATUS_WORD) && write_strobe[1] && write_data[8];
    end
  end

  // Settings, a gate per byte. Every gated register's gate also opens in reset: a simulator
  // that starts the reset low gives no reset edge, and a gated register then sees its reset
  // only at a clock edge.
  for (genvar word = 0; word < 3; word++) begin : g_setting
    for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_byte
      logic byte_write;
      logic byte_clock;

      assign byte_write = (write_fire && (write_address == NCO_FREQ_WORD + word) && write_strobe[byte_index])
                          || !rst_n;

      sfd_clkgate u_gate (
        .clk(axil_clk),
        .enable(byte_write),
        .test_mode(test_mode),
        .gated_clk(byte_clock)
      );

      always_ff @(posedge byte_clock or negedge rst_n) begin
        if (!rst_n) begin
          settings[word][8*byte_index+:8] <= '0;
        end else begin
          settings[word][8*byte_index+:8] <= write_data[8*byte_index+:8];
        end
      end
    end
  end

  assign nco_freq = settings[0];
  assign synth_start = settings[1];
  assign synth_step = settings[2];

  // Dwell table. One merge and clamp serves every antenna, from the length being written.
  // Both length bytes share a gate, since a write of either can raise the whole length to 192.
  assign old_length = dwell_length_table[write_address[2:0]];

  for (genvar byte_index = 0; byte_index < 2; byte_index++) begin : g_length_byte
    assign merged_length[8*byte_index+:8] = write_strobe[byte_index] ? write_data[8*byte_index+:8]
                                                                    : old_length[8*byte_index+:8];
  end

  assign clamped_length = (merged_length < MINIMUM_DWELL) ? MINIMUM_DWELL : merged_length;

  for (genvar antenna = 0; antenna < 8; antenna++) begin : g_dwell
    logic        antenna_write;
    logic        length_write;
    logic [1:0]  blank_write;
    logic        length_clock;
    logic [1:0]  blank_clock;
    logic [15:0] length;
    logic [15:0] blank;

    assign antenna_write = write_dwell && (write_address[2:0] == antenna);
    assign length_write = (antenna_write && (write_strobe[0] || write_strobe[1])) || !rst_n;

    sfd_clkgate u_length_gate (
      .clk(axil_clk),
      .enable(length_write),
      .test_mode(test_mode),
      .gated_clk(length_clock)
    );

    always_ff @(posedge length_clock or negedge rst_n) begin
      if (!rst_n) begin
        length <= MINIMUM_DWELL;
      end else begin
        length <= clamped_length;
      end
    end

    for (genvar byte_index = 0; byte_index < 2; byte_index++) begin : g_blank_byte
      assign blank_write[byte_index] = (antenna_write && write_strobe[2+byte_index]) || !rst_n;

      sfd_clkgate u_gate (
        .clk(axil_clk),
        .enable(blank_write[byte_index]),
        .test_mode(test_mode),
        .gated_clk(blank_clock[byte_index])
      );

      always_ff @(posedge blank_clock[byte_index] or negedge rst_n) begin
        if (!rst_n) begin
          blank[8*byte_index+:8] <= (byte_index == 0) ? 8'd32 : 8'd0;
        end else begin
          blank[8*byte_index+:8] <= write_data[16+8*byte_index+:8];
        end
      end
    end

    assign dwell_length_table[antenna] = length;
    assign dwell_blank_table[antenna] = blank;
    assign dwell_length[16*antenna+15:16*antenna] = length;
    assign dwell_blank[16*antenna+15:16*antenna] = blank;
  end

  // Window write enables, from the step decoded in two halves
  for (genvar byte_index = 0; byte_index < 2; byte_index++) begin : g_byte_select
    assign byte_select[byte_index] = (write_window && write_strobe[byte_index]) || !rst_n;
  end

  for (genvar row = 0; row < 16; row++) begin : g_row_select
    assign row_select[row] = (write_address[6:3] == row) || !rst_n;
  end

  for (genvar column = 0; column < 8; column++) begin : g_column_select
    assign column_select[column] = (write_address[2:0] == column) || !rst_n;
  end

  // Window table
  for (genvar step = 0; step < 128; step++) begin : g_window
    for (genvar byte_index = 0; byte_index < 2; byte_index++) begin : g_byte
      logic       byte_write;
      logic       byte_clock;
      logic [7:0] value;

      assign byte_write = row_select[step / 8] && column_select[step % 8] && byte_select[byte_index];

      sfd_clkgate u_gate (
        .clk(axil_clk),
        .enable(byte_write),
        .test_mode(test_mode),
        .gated_clk(byte_clock)
      );

      always_ff @(posedge byte_clock or negedge rst_n) begin
        if (!rst_n) begin
          value <= (byte_index == 1) ? 8'h80 : 8'h00;
        end else begin
          value <= write_data[8*byte_index+7:8*byte_index];
        end
      end

      assign window_bytes[2*step+byte_index] = value;
    end
  end

  // Window read port, a clk-domain register of the step. fetch's claim covers every cycle in
  // which its drain words return; in every other cycle the port follows the AXI4-Lite read
  // address, and table_turn says that it did so in the cycle before.
  always_ff @(posedge clk) begin
    table_index <= window_claim ? window_index : read_address[6:0];
    table_turn <= !window_claim;
  end

  assign window_value = {window_bytes[{table_index, 1'b1}], window_bytes[{table_index, 1'b0}]};

  // Read channel
  assign read_ready = !read_pending && !read_execute && !read_response;
  assign s_axil_arready = port_rst_n && read_ready;
  assign s_axil_rvalid = port_rst_n && read_response;

  always_comb begin
    if (read_address[9:7] == WINDOW_BLOCK) begin
      read_value = {16'd0, window_value};
    end else if (read_address[9:3] == DWELL_BLOCK) begin
      read_value = {dwell_blank_table[read_address[2:0]], dwell_length_table[read_address[2:0]]};
    end else begin
      case (read_address)
        CONFIG_WORD:      read_value = {16'd0, butterfly_latency, 4'd0, 4'(IFFT_MULTIPLIERS)};
        CTRL_WORD:        read_value = {31'd0, run};
        STATUS_WORD:      read_value = {23'd0, ref_zero, 6'd0, profile_active, sweep_active};
        SWEEP_COUNT_WORD: read_value = sweep_count;
        PROFILE_CNT_WORD: read_value = profile_count;
        SWAP_WAIT_WORD:   read_value = swap_wait;
        NCO_FREQ_WORD:    read_value = nco_freq;
        SYNTH_START_WORD: read_value = synth_start;
        SYNTH_STEP_WORD:  read_value = synth_step;
        default:          read_value = '0;
      endcase
    end
  end

  // A window read waits while fetch holds the port, at most one pair's drain
  assign read_done = read_execute && ((read_address[9:7] != WINDOW_BLOCK) || table_turn);

  always_ff @(posedge axil_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_execute <= 1'b0;
      read_response <= 1'b0;
    end else begin
      read_pending <= s_axil_arvalid && read_ready;
      read_execute <= read_pending || (read_execute && !read_done);
      if (read_done) begin
        read_response <= 1'b1;
      end else if (s_axil_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  // Read address and response, loaded by the handshake and by the read
  always_ff @(posedge axil_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
      s_axil_rresp <= OKAY;
      s_axil_rdata <= '0;
    end else begin
      if (s_axil_arvalid && read_ready) begin
        read_address <= s_axil_araddr[11:2];
      end
      if (read_done) begin
        s_axil_rresp <= is_mapped(read_address) ? OKAY : SLVERR;
        s_axil_rdata <= read_value;
      end
    end
  end

endmodule
