// Liberty describes the gates by a statetable, which read_liberty leaves out.
// The enable latch is open while CLK is low and takes ENA or SE.
// ICGx1 is the gate that synthesis inserts, ICGx8DC the gate of each SRAM clock.
module ICGx1_ASAP7_75t_R (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;

  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

module ICGx8DC_ASAP7_75t_SL (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;

  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
