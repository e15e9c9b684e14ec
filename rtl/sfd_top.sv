// Csardas-SFD top level, four channel partitions around the shared units of the spine

module sfd_top #(
  parameter int IFFT_MULTIPLIERS = 3
) (
  input  logic         clk,
  input  logic         axil_clk_en,
  input  logic         rst_n,
  input  logic         axil_rst_n,

  // front end
  input  logic [111:0] fe_rx_data,
  input  logic [13:0]  fe_ref_data,
  output logic [31:0]  fe_synth_word,
  output logic         fe_synth_load,
  output logic [2:0]   fe_tx_sel,

  // profiles
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [5:0]   m_axis_tuser,

  // registers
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

  // test
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // Clocks, resets and test mode
  logic         axil_clk;
  logic         core_rst_n;
  logic         core_port_rst_n;
  logic         axil_sync_rst_n;
  logic         axil_port_rst_n;
  logic         tap_rst_n;
  logic         test_mode;

  // Register file
  logic         run;
  logic [31:0]  nco_freq;
  logic [31:0]  synth_start;
  logic [31:0]  synth_step;
  logic [127:0] dwell_length;
  logic [127:0] dwell_blank;
  logic         window_claim;
  logic [6:0]   window_index;
  logic [15:0]  window_value;
  logic         sweep_active;
  logic         profile_active;
  logic         stream_sending;
  logic         ref_zero;
  logic         ref_zero_clear;
  logic [31:0]  sweep_count;
  logic [31:0]  profile_count;
  logic [31:0]  swap_wait;

  // Sample path and dwell controls
  logic [111:0] rx_data;
  logic [13:0]  ref_data;
  logic [111:0] adc_data;
  logic [31:0]  synth_word;
  logic         synth_load;
  logic [2:0]   tx_sel;
  logic         phase_restart;
  logic [15:0]  lo_i;
  logic [15:0]  lo_q;
  logic         dwell_acc_en;
  logic         dwell_start;
  logic         dwell_end;
  logic [10:0]  dwell_addr;
  logic         dwell_last;
  logic [3:0]   dwell_last_done;

  // Reference lane and coefficient
  logic [13:0]  ref_sample;
  logic [15:0]  ref_lo_i;
  logic [15:0]  ref_lo_q;
  logic         ref_acc_en;
  logic         ref_acc_start;
  logic         ref_acc_end;
  logic         ref_dump_valid;
  logic [39:0]  ref_dump_i;
  logic [39:0]  ref_dump_q;
  logic         norm_valid;
  logic [17:0]  norm_coef_i;
  logic [17:0]  norm_coef_q;
  logic [5:0]   norm_exp;

  // Drain and FFT
  logic         drain_start;
  logic         drain_bank;
  logic         drained;
  logic         fetch_busy;
  logic [3:0]   drain_req;
  logic [10:0]  drain_addr;
  logic [3:0]   drain_rvalid;
  logic [255:0] drain_rdata;
  logic         load_ready;
  logic         load_valid;
  logic [6:0]   load_step;
  logic [23:0]  load_i;
  logic [23:0]  load_q;
  logic [5:0]   load_pair;
  logic         out_valid;
  logic         out_ready;
  logic [63:0]  out_data;
  logic         out_last;
  logic [5:0]   out_user;
  logic         ifft_busy;
  logic [7:0]   butterfly_latency;

  // Memory BIST
  logic [19:0]  bist_launch_mask;
  logic         bist_launch;
  logic [39:0]  bist_status;
  logic [15:0]  chan_bist_start;
  logic [15:0]  chan_bist_done;
  logic [15:0]  chan_bist_fail;
  logic [3:0]   fft_bist_req;
  logic [3:0]   fft_bist_grant;
  logic [3:0]   fft_bist_access;
  logic [3:0]   fft_bist_write;
  logic [35:0]  fft_bist_addr;
  logic [255:0] fft_bist_wdata;
  logic [255:0] fft_sram_rdata;

  // Control units

  clk_rst u_clk_rst (
    .clk(clk),
    .axil_clk_en(axil_clk_en),
    .rst_n(rst_n),
    .axil_rst_n(axil_rst_n),
    .tck(tck),
    .trst_n(trst_n),
    .test_mode(test_mode),
    .axil_clk(axil_clk),
    .core_rst_n(core_rst_n),
    .core_port_rst_n(core_port_rst_n),
    .axil_sync_rst_n(axil_sync_rst_n),
    .axil_port_rst_n(axil_port_rst_n),
    .tap_rst_n(tap_rst_n)
  );

  regs #(
    .IFFT_MULTIPLIERS(IFFT_MULTIPLIERS)
  ) u_regs (
    .clk(clk),
    .axil_clk(axil_clk),
    .rst_n(axil_sync_rst_n),
    .port_rst_n(axil_port_rst_n),
    .test_mode(test_mode),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .butterfly_latency(butterfly_latency),
    .run(run),
    .nco_freq(nco_freq),
    .synth_start(synth_start),
    .synth_step(synth_step),
    .dwell_length(dwell_length),
    .dwell_blank(dwell_blank),
    .window_claim(window_claim),
    .window_index(window_index),
    .window_value(window_value),
    .sweep_active(sweep_active),
    .profile_active(profile_active),
    .ref_zero(ref_zero),
    .sweep_count(sweep_count),
    .profile_count(profile_count),
    .swap_wait(swap_wait),
    .ref_zero_clear(ref_zero_clear)
  );

  tap u_tap (
    .tck(tck),
    .tap_rst_n(tap_rst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .bist_launch_mask(bist_launch_mask),
    .bist_launch(bist_launch),
    .bist_status(bist_status)
  );

  mbist_ctl u_mbist_ctl (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .tck(tck),
    .tap_rst_n(tap_rst_n),
    .launch_mask(bist_launch_mask),
    .launch(bist_launch),
    .status(bist_status),
    .chan_bist_start(chan_bist_start),
    .chan_bist_done(chan_bist_done),
    .chan_bist_fail(chan_bist_fail),
    .bist_req(fft_bist_req),
    .bist_grant(fft_bist_grant),
    .bist_access(fft_bist_access),
    .bist_write(fft_bist_write),
    .bist_addr(fft_bist_addr),
    .bist_wdata(fft_bist_wdata),
    .sram_rdata(fft_sram_rdata)
  );

  // Sample path and sequencing

  fe_io u_fe_io (
    .clk(clk),
    .rst_n(core_port_rst_n),
    .fe_rx_data(fe_rx_data),
    .fe_ref_data(fe_ref_data),
    .rx_data(rx_data),
    .ref_data(ref_data),
    .synth_word(synth_word),
    .synth_load(synth_load),
    .tx_sel(tx_sel),
    .fe_synth_word(fe_synth_word),
    .fe_synth_load(fe_synth_load),
    .fe_tx_sel(fe_tx_sel)
  );

  seq u_seq (
    .clk(clk),
    .rst_n(core_rst_n),
    .run(run),
    .synth_start(synth_start),
    .synth_step(synth_step),
    .dwell_length(dwell_length),
    .dwell_blank(dwell_blank),
    .sweep_active(sweep_active),
    .sweep_count(sweep_count),
    .swap_wait(swap_wait),
    .tx_sel(tx_sel),
    .synth_word(synth_word),
    .synth_load(synth_load),
    .phase_restart(phase_restart),
    .dwell_acc_en(dwell_acc_en),
    .dwell_start(dwell_start),
    .dwell_end(dwell_end),
    .dwell_addr(dwell_addr),
    .dwell_last(dwell_last),
    .dwell_last_done(dwell_last_done),
    .drain_start(drain_start),
    .drain_bank(drain_bank),
    .drained(drained)
  );

  nco u_nco (
    .clk(clk),
    .rst_n(core_rst_n),
    .frequency(nco_freq),
    .restart(phase_restart),
    .lo_i(lo_i),
    .lo_q(lo_q)
  );

  hub u_hub (
    .clk(clk),
    .rst_n(core_rst_n),
    .rx_data(rx_data),
    .ref_data(ref_data),
    .adc_data(adc_data),
    .lo_i(lo_i),
    .lo_q(lo_q),
    .dwell_acc_en(dwell_acc_en),
    .dwell_start(dwell_start),
    .dwell_end(dwell_end),
    .ref_sample(ref_sample),
    .ref_lo_i(ref_lo_i),
    .ref_lo_q(ref_lo_q),
    .ref_acc_en(ref_acc_en),
    .ref_acc_start(ref_acc_start),
    .ref_acc_end(ref_acc_end)
  );

  // Reference lane and normalization coefficient

  demod_lane u_ref_lane (
    .clk(clk),
    .rst_n(core_rst_n),
    .sample(ref_sample),
    .lo_i(ref_lo_i),
    .lo_q(ref_lo_q),
    .acc_en(ref_acc_en),
    .acc_start(ref_acc_start),
    .acc_end(ref_acc_end),
    .dump_valid(ref_dump_valid),
    .dump_i(ref_dump_i),
    .dump_q(ref_dump_q)
  );

  norm_coef u_norm_coef (
    .clk(clk),
    .rst_n(core_rst_n),
    .dump_valid(ref_dump_valid),
    .dump_i(ref_dump_i),
    .dump_q(ref_dump_q),
    .norm_valid(norm_valid),
    .coef_i(norm_coef_i),
    .coef_q(norm_coef_q),
    .exponent(norm_exp),
    .ref_zero(ref_zero),
    .ref_zero_clear(ref_zero_clear)
  );

  // Partitions, with scan chain 4 + 4n + j through scan_in[j] of u_chan<n>

  sfd_chan u_chan0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .adc_rx0_data(adc_data[13:0]),
    .adc_rx1_data(adc_data[27:14]),
    .lo_i(lo_i),
    .lo_q(lo_q),
    .dwell_acc_en(dwell_acc_en),
    .dwell_start(dwell_start),
    .dwell_end(dwell_end),
    .dwell_addr(dwell_addr),
    .dwell_last(dwell_last),
    .dwell_last_done(dwell_last_done[0]),
    .norm_valid(norm_valid),
    .norm_coef_i(norm_coef_i),
    .norm_coef_q(norm_coef_q),
    .norm_exp(norm_exp),
    .drain_req(drain_req[0]),
    .drain_addr(drain_addr),
    .drain_rvalid(drain_rvalid[0]),
    .drain_rdata(drain_rdata[63:0]),
    .bist_start(chan_bist_start[3:0]),
    .bist_done(chan_bist_done[3:0]),
    .bist_fail(chan_bist_fail[3:0])
  );

  sfd_chan u_chan1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .adc_rx0_data(adc_data[41:28]),
    .adc_rx1_data(adc_data[55:42]),
    .lo_i(lo_i),
    .lo_q(lo_q),
    .dwell_acc_en(dwell_acc_en),
    .dwell_start(dwell_start),
    .dwell_end(dwell_end),
    .dwell_addr(dwell_addr),
    .dwell_last(dwell_last),
    .dwell_last_done(dwell_last_done[1]),
    .norm_valid(norm_valid),
    .norm_coef_i(norm_coef_i),
    .norm_coef_q(norm_coef_q),
    .norm_exp(norm_exp),
    .drain_req(drain_req[1]),
    .drain_addr(drain_addr),
    .drain_rvalid(drain_rvalid[1]),
    .drain_rdata(drain_rdata[127:64]),
    .bist_start(chan_bist_start[7:4]),
    .bist_done(chan_bist_done[7:4]),
    .bist_fail(chan_bist_fail[7:4])
  );

  sfd_chan u_chan2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .adc_rx0_data(adc_data[69:56]),
    .adc_rx1_data(adc_data[83:70]),
    .lo_i(lo_i),
    .lo_q(lo_q),
    .dwell_acc_en(dwell_acc_en),
    .dwell_start(dwell_start),
    .dwell_end(dwell_end),
    .dwell_addr(dwell_addr),
    .dwell_last(dwell_last),
    .dwell_last_done(dwell_last_done[2]),
    .norm_valid(norm_valid),
    .norm_coef_i(norm_coef_i),
    .norm_coef_q(norm_coef_q),
    .norm_exp(norm_exp),
    .drain_req(drain_req[2]),
    .drain_addr(drain_addr),
    .drain_rvalid(drain_rvalid[2]),
    .drain_rdata(drain_rdata[191:128]),
    .bist_start(chan_bist_start[11:8]),
    .bist_done(chan_bist_done[11:8]),
    .bist_fail(chan_bist_fail[11:8])
  );

  sfd_chan u_chan3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .adc_rx0_data(adc_data[97:84]),
    .adc_rx1_data(adc_data[111:98]),
    .lo_i(lo_i),
    .lo_q(lo_q),
    .dwell_acc_en(dwell_acc_en),
    .dwell_start(dwell_start),
    .dwell_end(dwell_end),
    .dwell_addr(dwell_addr),
    .dwell_last(dwell_last),
    .dwell_last_done(dwell_last_done[3]),
    .norm_valid(norm_valid),
    .norm_coef_i(norm_coef_i),
    .norm_coef_q(norm_coef_q),
    .norm_exp(norm_exp),
    .drain_req(drain_req[3]),
    .drain_addr(drain_addr),
    .drain_rvalid(drain_rvalid[3]),
    .drain_rdata(drain_rdata[255:192]),
    .bist_start(chan_bist_start[15:12]),
    .bist_done(chan_bist_done[15:12]),
    .bist_fail(chan_bist_fail[15:12])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[3:0] = '0;

  // Drain, FFT and output

  fetch u_fetch (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(drain_start),
    .bank(drain_bank),
    .drained(drained),
    .busy(fetch_busy),
    .drain_req(drain_req),
    .drain_addr(drain_addr),
    .drain_rvalid(drain_rvalid),
    .drain_rdata(drain_rdata),
    .window_claim(window_claim),
    .window_index(window_index),
    .window_value(window_value),
    .load_ready(load_ready),
    .load_valid(load_valid),
    .load_step(load_step),
    .load_i(load_i),
    .load_q(load_q),
    .load_pair(load_pair)
  );

  ifft #(
    .MULTIPLIERS(IFFT_MULTIPLIERS)
  ) u_ifft (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .load_ready(load_ready),
    .load_valid(load_valid),
    .load_step(load_step),
    .load_i(load_i),
    .load_q(load_q),
    .load_pair(load_pair),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .out_user(out_user),
    .busy(ifft_busy),
    .latency(butterfly_latency),
    .bist_req(fft_bist_req),
    .bist_grant(fft_bist_grant),
    .bist_access(fft_bist_access),
    .bist_write(fft_bist_write),
    .bist_addr(fft_bist_addr),
    .bist_wdata(fft_bist_wdata),
    .sram_rdata(fft_sram_rdata)
  );

  axis_out u_axis_out (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(core_port_rst_n),
    .in_valid(out_valid),
    .in_ready(out_ready),
    .in_data(out_data),
    .in_last(out_last),
    .in_user(out_user),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .sending(stream_sending),
    .profile_count(profile_count)
  );

  // A profile is in progress from its first read until its last beat has left
  assign profile_active = fetch_busy || ifft_busy || stream_sending;

endmodule
