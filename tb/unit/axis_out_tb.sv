// Unit bench of axis_out under random source and sink stalls

`timescale 1ns / 1ps

module axis_out_tb;

  logic        clk = 1'b0;
  logic        reset_port = 1'b0;
  logic        rst_n;
  logic        port_rst_n;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] in_data = '0;
  logic        in_last = 1'b0;
  logic [5:0]  in_user = '0;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic [5:0]  m_axis_tuser;
  logic        sending;
  logic [31:0] profile_count;

  always #4.1665 clk = !clk;

  // The core reset as clk_rst makes it: rst_n falls and rises on the second clk edge after the
  // port, and port_rst_n falls with the port and rises with rst_n
  logic [1:0] reset_stages = '0;
  logic [1:0] port_stages = '0;

  always @(posedge clk) begin
    reset_stages <= {reset_stages[0], reset_port};
  end

  always @(posedge clk or negedge reset_port) begin
    if (!reset_port) begin
      port_stages <= '0;
    end else begin
      port_stages <= {port_stages[0], 1'b1};
    end
  end

  assign rst_n = reset_stages[1];
  assign port_rst_n = port_stages[1];

  axis_out u_axis_out (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .in_user(in_user),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .sending(sending),
    .profile_count(profile_count)
  );

  localparam int BEATS = 20000;
  localparam int PROFILE = 512;

  int     errors = 0;
  int     sent = 0;
  int     received = 0;
  int     source_rate = 100;
  int     sink_rate = 100;
  bit     held = 0;
  bit     directed = 0;
  bit     accepted = 0;
  logic [70:0] held_beat;

  function automatic logic [70:0] beat(int n);
    return {6'((n / PROFILE) % 64), n % PROFILE == PROFILE - 1, 64'(n) * 64'h9E37_79B9_7F4A_7C15};
  endfunction

  task automatic fail(string text);
    $display("ERROR beat %0d: %s", received, text);
    errors++;
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Sink checks at the clock edge, before the registers move
  always @(posedge clk) begin
    if (port_rst_n && !directed) begin
      if (held && (!m_axis_tvalid || {m_axis_tuser, m_axis_tlast, m_axis_tdata} != held_beat)) begin
        fail("beat changed or withdrawn while stalled");
      end
      if (sent > received && !m_axis_tvalid) begin
        fail("tvalid low with a beat inside");
      end
      held = m_axis_tvalid && !m_axis_tready;
      held_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
      if (m_axis_tvalid && m_axis_tready) begin
        if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} != beat(received)) begin
          fail("wrong beat");
        end
        received++;
      end
      accepted = in_valid && in_ready;
      if (accepted) begin
        sent++;
      end
    end
  end

  // Source and sink drive after the edge
  always @(negedge clk) begin
    if (port_rst_n && !directed) begin
      if (!in_valid || accepted) begin
        in_valid = sent < BEATS && $urandom_range(99) < source_rate;
        {in_user, in_last, in_data} = beat(sent);
      end
      m_axis_tready = $urandom_range(99) < sink_rate;
    end
  end

  // sending is the valid register, which m_axis_tvalid shows unless the port reset masks it
  always @(posedge clk or negedge clk) begin
    if (port_rst_n ? (sending !== m_axis_tvalid) : (m_axis_tvalid !== 1'b0)) begin
      fail($sformatf("sending %b, m_axis_tvalid %b, port reset %b", sending, m_axis_tvalid, port_rst_n));
    end
  end

  // Port reset at offset ns after a clk edge, with a beat in the output register: m_axis_tvalid
  // falls at once, sending holds or empties with the register until rst_n clears it on the
  // second edge. The sink is ready in the reset if sink_ready.
  task automatic reset_with_beat(input realtime offset, input bit sink_ready);
    bit register_expected;
    @(posedge clk);
    #(offset);
    reset_port = 1'b0;
    m_axis_tready = sink_ready;
    #0.1;
    if (m_axis_tvalid || !sending) begin
      fail($sformatf("at the port's fall: m_axis_tvalid %b, sending %b", m_axis_tvalid, sending));
    end
    register_expected = !sink_ready || !in_ready;
    @(posedge clk);
    #0.1;
    if (m_axis_tvalid || sending != register_expected || profile_count == 0) begin
      fail($sformatf("first edge in the reset: m_axis_tvalid %b, sending %b, profile_count %0d", m_axis_tvalid,
                     sending, profile_count));
    end
    @(posedge clk);
    #0.1;
    if (m_axis_tvalid || sending || profile_count != 0 || !in_ready) begin
      fail("reset does not clear the stream");
    end
    in_valid = 1'b0;
    repeat (6) @(posedge clk);
    #1;
    reset_port = 1'b1;
    repeat (2) @(posedge clk);
    #0.1;
    if (!port_rst_n || !rst_n || m_axis_tvalid || sending) begin
      fail("stream not empty after the release");
    end
  endtask

  realtime offsets[] = '{0.3, 4.0, 7.9};

  initial begin
    repeat (5) @(negedge clk);
    reset_port = 1'b1;
    repeat (2) @(negedge clk);
    for (int phase = 0; phase < 8; phase++) begin
      source_rate = (phase % 2 == 0) ? 100 : 60;
      sink_rate = (phase / 2 == 0) ? 100 : (phase / 2 == 1) ? 50 : (phase / 2 == 2) ? 90 : 10;
      repeat (BEATS / 6) @(negedge clk);
    end
    source_rate = 100;
    sink_rate = 100;
    while (received < BEATS) begin
      @(negedge clk);
    end
    repeat (5) @(negedge clk);
    if (profile_count != 32'(BEATS / PROFILE)) begin
      fail($sformatf("profile_count %0d, expected %0d", profile_count, BEATS / PROFILE));
    end
    if (m_axis_tvalid) begin
      fail("valid after the last beat");
    end

    // Core reset in mid-profile clears the stream and the count, with the random source and sink
    // stopped. Each count is made nonzero again by one profile end.
    directed = 1'b1;
    foreach (offsets[index]) begin
      for (int sink_ready = 0; sink_ready < 2; sink_ready++) begin
        @(negedge clk);
        {in_user, in_last, in_data} = beat(PROFILE - 1);
        in_valid = 1'b1;
        m_axis_tready = 1'b1;
        @(negedge clk);
        in_valid = 1'b0;
        @(negedge clk);
        m_axis_tready = 1'b0;
        {in_user, in_last, in_data} = beat(0);
        in_valid = 1'b1;
        @(negedge clk);
        in_valid = (sink_ready == 0);
        repeat (2) @(negedge clk);
        if (!sending || !m_axis_tvalid || in_ready != (sink_ready == 1)) begin
          fail($sformatf("beats not held before the reset: sending %b, in_ready %b", sending, in_ready));
        end
        reset_with_beat(offsets[index], sink_ready);
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
