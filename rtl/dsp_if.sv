module dsp_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_last,
  input  logic        dsp_strobe_in,
  input  logic        dsp_sync_in,
  output logic [31:0] dsp_data_out,
  output logic        dsp_valid_out,
  output logic        dsp_slot_out,
  input  logic [31:0] tone_word,
  input  logic        tone_valid,
  output logic        strobe_pulse,
  output logic        sync_pulse,
  output logic        sync_misplaced
);

  logic strobe_capture;
  logic sync_capture;
  logic slot_first;

  // input registers, sampled at slot boundaries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_capture <= 1'b0;
      sync_capture   <= 1'b0;
    end else if (slot_last) begin
      strobe_capture <= dsp_strobe_in;
      sync_capture   <= dsp_sync_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_first <= 1'b0;
    end else begin
      slot_first <= slot_last;
    end
  end

  assign strobe_pulse   = slot_first & strobe_capture;
  assign sync_pulse     = slot_first & strobe_capture & sync_capture;
  assign sync_misplaced = slot_first & ~strobe_capture & sync_capture;

  // output registers, launched at slot boundaries
  // dsp_data[7:0] are the scan outputs, so nothing may sit between these registers and the ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsp_data_out  <= '0;
      dsp_valid_out <= 1'b0;
      dsp_slot_out  <= 1'b0;
    end else if (slot_last) begin
      dsp_data_out  <= tone_valid ? tone_word : 32'd0;
      dsp_valid_out <= tone_valid;
      dsp_slot_out  <= ~dsp_slot_out;
    end
  end

endmodule
