// Model of the kit's clock gate for the proofs: the enable passes a latch
// that is open while the clock is low.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_enable;

  always_latch begin
    if (!CLK) begin
      open_enable = ENA | SE;
    end
  end

  assign GCLK = CLK & open_enable;

endmodule
