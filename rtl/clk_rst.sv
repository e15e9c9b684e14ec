// AXI4-Lite clock gate and the reset synchronizers of the three top clock domains

module clk_rst (
  input  logic clk,
  input  logic axil_clk_en,
  input  logic rst_n,
  input  logic axil_rst_n,
  input  logic tck,
  input  logic trst_n,
  input  logic test_mode,
  output logic axil_clk,
  output logic core_rst_n,
  output logic core_port_rst_n,
  output logic axil_sync_rst_n,
  output logic axil_port_rst_n,
  output logic tap_rst_n
);

  logic core_synced;
  logic core_port_synced;
  logic axil_synced;
  logic axil_port_synced;
  logic tap_rst_synced;

  // The enable comes straight from the port, so our axil_clk rises on the same clk edge
  // as the SoC's own 60 MHz clock. A register here would delay it by one clk cycle.
  sfd_clkgate u_axil_gate (
    .clk(clk),
    .enable(axil_clk_en),
    .test_mode(test_mode),
    .gated_clk(axil_clk)
  );

  // Core and register file resets. Both edges are synchronized, so a reset reaches the
  // registers on a clock edge of their domain, and a register that another reset domain
  // samples never changes between that domain's edges.
  sfd_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(rst_n),
    .q(core_synced)
  );

  sfd_sync u_axil_reset_sync (
    .clk(axil_clk),
    .rst_n(1'b1),
    .d(axil_rst_n),
    .q(axil_synced)
  );

  // Port resets. Their assertion is asynchronous, and they drive only what must fall with
  // the port: the AXI4-Lite handshake outputs, m_axis_tvalid and the fe_ output registers.
  // They release on the same edge as the synchronized resets above. The AXI4-Lite one also
  // takes the port itself, so that its outputs are low from time zero in a simulation that
  // starts with the port low and so gives its pair no clearing edge.
  sfd_sync u_core_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(core_port_synced)
  );

  sfd_sync u_axil_sync (
    .clk(axil_clk),
    .rst_n(axil_rst_n),
    .d(1'b1),
    .q(axil_port_synced)
  );

  sfd_sync u_tap_sync (
    .clk(tck),
    .rst_n(trst_n),
    .d(1'b1),
    .q(tap_rst_synced)
  );

  // Scan bypass, in which the tester drives every reset from its port. A released port
  // reset holds its output high whatever test_mode does, so a test_mode change cannot glitch
  // it. That matters for tap_rst_n, since the TAP itself sets test_mode. The synchronized
  // resets are written as a product so that the same holds for them, and in scan their
  // synchronizers, which are scan registers, cannot reach an asynchronous clear.
  assign core_rst_n = (rst_n | !test_mode) & (core_synced | test_mode);
  assign core_port_rst_n = (rst_n & test_mode) | core_port_synced;
  assign axil_sync_rst_n = (axil_rst_n | !test_mode) & (axil_synced | test_mode);
  assign axil_port_rst_n = axil_rst_n & (test_mode | axil_port_synced);
  assign tap_rst_n = (trst_n & test_mode) | tap_rst_synced;

endmodule
