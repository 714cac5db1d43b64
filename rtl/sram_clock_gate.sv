// Clock gate of one SRAM clock pin
// The cell is sized for the 25 fF macro clock pin: within the clock-path slew limit at every
// corner, with its delay budgeted in the SRAM clock lead. It stands at the pin in the layout.
module sram_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  ICGx8DC_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
