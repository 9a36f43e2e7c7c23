module gsu_slice_clear (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear_start,
  output logic       clearing,
  output logic       write_valid,
  output logic [7:0] address
);

  // the address wraps to 0 after the last word, ready for the next CLR
  assign write_valid = clear_start || clearing;

  always_ff @(posedge clk)
    if (!rst_n || write_valid)
      address <= rst_n ? address + 8'd1 : '0;

  always_ff @(posedge clk)
    if (!rst_n)
      clearing <= 1'b0;
    else
      clearing <= clear_start || (clearing && address != 8'd255);

  // assertions wait for a first reset, since inside the top the slice reset is a register that
  // holds any value until the top's own reset reaches it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  start_at_zero: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !clear_start || (!clearing && address == '0));

endmodule
