// Front-end port registers at the west end of the west arm

module fe_io (
  input  logic         clk,
  input  logic         rst_n,

  // converters
  input  logic [111:0] fe_rx_data,
  input  logic [13:0]  fe_ref_data,
  output logic [111:0] rx_data,
  output logic [13:0]  ref_data,

  // synthesizer and antenna switch, from seq
  input  logic [31:0]  synth_word,
  input  logic         synth_load,
  input  logic [2:0]   tx_sel,
  output logic [31:0]  fe_synth_word,
  output logic         fe_synth_load,
  output logic [2:0]   fe_tx_sel
);

  logic [31:0] synth_word_stage;
  logic        synth_load_stage;
  logic [2:0]  tx_sel_stage;

  // Sample inputs
  always_ff @(posedge clk) begin
    rx_data <= fe_rx_data;
    ref_data <= fe_ref_data;
  end

  // Each fe_ output register is fed only by its neighbour in this unit, never by the long
  // path from seq, so its input path is short. Both take the port reset, which falls with
  // rst_n itself.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synth_word_stage <= '0;
      synth_load_stage <= 1'b0;
      tx_sel_stage <= '0;
      fe_synth_word <= '0;
      fe_synth_load <= 1'b0;
      fe_tx_sel <= '0;
    end else begin
      synth_word_stage <= synth_word;
      synth_load_stage <= synth_load;
      tx_sel_stage <= tx_sel;
      fe_synth_word <= synth_word_stage;
      fe_synth_load <= synth_load_stage;
      fe_tx_sel <= tx_sel_stage;
    end
  end

endmodule
