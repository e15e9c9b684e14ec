// AXI4-Stream output stage. A two-entry skid buffer keeps every m_axis_ output and the
// ready toward the FFT on a register, so m_axis_tready reaches only register enables.
// m_axis_tvalid is the valid register masked by port_rst_n, which falls with the reset port,
// because rst_n reaches us two clk edges later.

module axis_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  // from ifft
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic [5:0]  in_user,

  // stream port
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic [5:0]  m_axis_tuser,

  output logic        sending,
  output logic [31:0] profile_count
);

  logic        valid;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic [5:0]  skid_user;
  logic        take;
  logic        output_free;

  assign in_ready = !skid_valid;
  assign take = in_valid && !skid_valid;
  assign output_free = !valid || m_axis_tready;

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
    end else if (output_free) begin
      valid <= skid_valid || take;
      m_axis_tlast <= skid_valid ? skid_last : in_last;
      m_axis_tuser <= skid_valid ? skid_user : in_user;
    end
  end

  assign m_axis_tvalid = valid && port_rst_n;
  assign sending = valid;

  always_ff @(posedge clk) begin
    if (output_free) begin
      m_axis_tdata <= skid_valid ? skid_data : in_data;
    end
  end

  // Skid register, filled when a beat is taken while the output register is held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (output_free) begin
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !output_free) begin
      skid_data <= in_data;
      skid_last <= in_last;
      skid_user <= in_user;
    end
  end

  // Profiles sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_count <= '0;
    end else if (valid && m_axis_tready && m_axis_tlast) begin
      profile_count <= profile_count + 32'd1;
    end
  end

endmodule
