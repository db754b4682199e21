// Simulation model of the ASAP7 integrated clock gate used by stc_clock_gate.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_held;

  // The latch is open while CLK is low, so an enable that changes at the
  // rising edge reaches GCLK only in the next cycle.
  always_latch begin
    if (!CLK) enable_held = ENA | SE;
  end

  assign GCLK = CLK & enable_held;

endmodule
