// Memory BIST launch and status between the tck and clk domains, with the March C- engines
// of the four FFT SRAMs. A launch from the TAP collects its mask in the tck domain and crosses
// by a four-phase request and acknowledge handshake, and the clk side answers each new request
// with one-cycle start pulses to the selected engines. Every done and fail bit returns through
// its own synchronizer.

module mbist_ctl (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         tck,
  input  logic         tap_rst_n,
  input  logic [19:0]  launch_mask,
  input  logic         launch,
  output logic [39:0]  status,
  output logic [15:0]  chan_bist_start,
  input  logic [15:0]  chan_bist_done,
  input  logic [15:0]  chan_bist_fail,
  output logic [3:0]   bist_req,
  input  logic [3:0]   bist_grant,
  output logic [3:0]   bist_access,
  output logic [3:0]   bist_write,
  output logic [35:0]  bist_addr,
  output logic [255:0] bist_wdata,
  input  logic [255:0] sram_rdata
);

  logic [19:0] pending_mask;
  logic [19:0] request_mask;
  logic        request_loaded;
  logic        request;
  logic        request_take;
  logic        acknowledge_synced;
  logic        request_synced;
  logic        request_seen;
  logic [19:0] engine_start;
  logic [3:0]  fft_done;
  logic [3:0]  fft_fail;
  logic [19:0] done_all;
  logic [19:0] fail_all;

  // Launch collection and request, tck side. Launches that arrive during a handshake are
  // merged and sent with the next one. request_mask settles one tck cycle before request rises.
  assign request_take = !request && !request_loaded && !acknowledge_synced && (pending_mask != '0);

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      pending_mask <= '0;
      request_loaded <= 1'b0;
      request <= 1'b0;
    end else begin
      if (request_take) begin
        pending_mask <= launch ? launch_mask : '0;
      end else if (launch) begin
        pending_mask <= pending_mask | launch_mask;
      end
      request_loaded <= request_take;
      if (request_loaded) begin
        request <= 1'b1;
      end else if (acknowledge_synced) begin
        request <= 1'b0;
      end
    end
  end

  // The mask has no reset, because the clk side may take it on any edge at which its
  // synchronized request rises, and a TAP reset must not change it between those edges
  always_ff @(posedge tck) begin
    if (request_take) begin
      request_mask <= pending_mask;
    end
  end

  sfd_sync u_acknowledge_sync (
    .clk(tck),
    .rst_n(tap_rst_n),
    .d(request_seen),
    .q(acknowledge_synced)
  );

  // Start pulses, clk side. request_seen is also the acknowledge.
  sfd_sync u_request_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_synced)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
      engine_start <= '0;
    end else begin
      request_seen <= request_synced;
      engine_start <= (request_synced && !request_seen) ? request_mask : '0;
    end
  end

  assign chan_bist_start = engine_start[19:4];

  // FFT SRAM engines
  for (genvar sram = 0; sram < 4; sram++) begin : g_march
    mbist_march u_march (
      .clk(clk),
      .rst_n(core_rst_n),
      .start(engine_start[sram]),
      .done(fft_done[sram]),
      .fail(fft_fail[sram]),
      .bist_req(bist_req[sram]),
      .bist_grant(bist_grant[sram]),
      .bist_access(bist_access[sram]),
      .bist_write(bist_write[sram]),
      .bist_addr(bist_addr[9*sram+8:9*sram]),
      .bist_wdata(bist_wdata[64*sram+63:64*sram]),
      .rdata(sram_rdata[64*sram+63:64*sram])
    );
  end

  // Status into the tck domain
  assign done_all = {chan_bist_done, fft_done};
  assign fail_all = {chan_bist_fail, fft_fail};

  for (genvar bit_index = 0; bit_index < 20; bit_index++) begin : g_status
    sfd_sync u_done_sync (
      .clk(tck),
      .rst_n(tap_rst_n),
      .d(done_all[bit_index]),
      .q(status[bit_index])
    );

    sfd_sync u_fail_sync (
      .clk(tck),
      .rst_n(tap_rst_n),
      .d(fail_all[bit_index]),
      .q(status[20+bit_index])
    );
  end

endmodule
