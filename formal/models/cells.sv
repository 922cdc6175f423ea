// Formal model of the kit's scan-enabled clock gating cell
module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  // prepare.py finds the gate's enable by the name gate_enable
  (* keep *) logic gate_enable;
  logic enable_latched;

  assign gate_enable = GATE | SCE;

  always_latch begin
    if (!CLK) begin
      enable_latched = gate_enable;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
