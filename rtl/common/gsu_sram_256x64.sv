module gsu_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // macro clock gate
  // The enable is a superset of ce built from registers, since the exact ce arrives too late for
  // the gate's latch. A cycle with the gate open and ce low is an idle cycle of the macro.
  logic gated_clk;

  gsu_clock_gate u_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  fakeram_256x64 u_mem (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (gated_clk),
    .ce_in   (ce)
  );

  // assertions wait for a first reset, since the registers behind both enables start at any value
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  gate_covers_access: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !ce || clock_enable || scan_en);

endmodule
