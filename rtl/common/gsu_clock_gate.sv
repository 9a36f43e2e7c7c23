module gsu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // A macro clock pin is 25 fF. The x8 SLVT gate drives it in 27 ps at SS, where an x5 RVT gate
  // took 67 ps and put the macros 50 ps behind their window (run slice-gate-1).
  (* keep *)
  ICGx8DC_ASAP7_75t_SL u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
