// Four-state models of the sequential cells in the netlists.
// A clock edge from or to X keeps the state only where D already equals it, and makes it X
// elsewhere, so that a register behind a clock gate with an unknown enable stays unknown.
// The Liberty models from read_liberty take such an edge as a real one.

module x_register (CLK, next, state);
  input CLK;
  input next;
  output reg state;

  reg clock_last;

  always @(CLK) begin
    if (clock_last === 1'b0 && CLK === 1'b1)
      state <= next;
    else if ((clock_last === 1'b0 && CLK !== 1'b0) || (clock_last !== 1'b0 && clock_last !== 1'b1 && CLK === 1'b1))
      state <= (state === next) ? state : 1'bx;
    clock_last = CLK;
  end
endmodule

`define DFFHQN(name) \
module name (CLK, D, QN); \
  input CLK; \
  input D; \
  output QN; \
  x_register register (.CLK(CLK), .next(~D), .state(QN)); \
endmodule

`define SDFH(name) \
module name (CLK, D, SE, SI, QN); \
  input CLK; \
  input D; \
  input SE; \
  input SI; \
  output QN; \
  x_register register (.CLK(CLK), .next(~((SE & SI) | (~SE & D))), .state(QN)); \
endmodule

`DFFHQN(DFFHQNx1_ASAP7_75t_L)
`DFFHQN(DFFHQNx1_ASAP7_75t_R)
`DFFHQN(DFFHQNx1_ASAP7_75t_SL)
`DFFHQN(DFFHQNx2_ASAP7_75t_L)
`DFFHQN(DFFHQNx2_ASAP7_75t_R)
`DFFHQN(DFFHQNx2_ASAP7_75t_SL)
`DFFHQN(DFFHQNx3_ASAP7_75t_L)
`DFFHQN(DFFHQNx3_ASAP7_75t_R)
`DFFHQN(DFFHQNx3_ASAP7_75t_SL)
`SDFH(SDFHx1_ASAP7_75t_L)
`SDFH(SDFHx1_ASAP7_75t_R)
`SDFH(SDFHx1_ASAP7_75t_SL)
`SDFH(SDFHx2_ASAP7_75t_L)
`SDFH(SDFHx2_ASAP7_75t_R)
`SDFH(SDFHx2_ASAP7_75t_SL)
`SDFH(SDFHx3_ASAP7_75t_L)
`SDFH(SDFHx3_ASAP7_75t_R)
`SDFH(SDFHx3_ASAP7_75t_SL)
`SDFH(SDFHx4_ASAP7_75t_L)
`SDFH(SDFHx4_ASAP7_75t_R)
`SDFH(SDFHx4_ASAP7_75t_SL)

// The enable latch is open while CLK is low. With CLK unknown it may be open.
`define ICG(name) \
module name (CLK, ENA, SE, GCLK); \
  input CLK; \
  input ENA; \
  input SE; \
  output GCLK; \
  reg enable; \
  always @(CLK or ENA or SE) \
    if (CLK === 1'b0) \
      enable = ENA | SE; \
    else if (CLK !== 1'b1 && enable !== (ENA | SE)) \
      enable = 1'bx; \
  assign GCLK = CLK & enable; \
endmodule

`ICG(ICGx1_ASAP7_75t_R)
`ICG(ICGx8DC_ASAP7_75t_SL)
