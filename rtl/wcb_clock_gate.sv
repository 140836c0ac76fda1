// Integrated clock gate
module wcb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic gclk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_enable),
    .GCLK (gclk)
  );

endmodule
