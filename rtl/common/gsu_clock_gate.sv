module gsu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // the x5 gate drives a macro clock pin of 25 fF within the clock slew limit at SS
  (* keep *)
  ICGx5_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
