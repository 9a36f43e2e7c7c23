module gsu_patch_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        window_clear,
  input  logic        patch_valid,
  output logic        patch_ready,
  input  logic [63:0] patch_data,
  input  logic        lookup_pending,
  input  logic        lookup_valid,
  input  logic        lookup_request,
  input  logic [7:0]  lookup_patch,
  output logic [63:0] lookup_low,
  output logic [63:0] lookup_high,
  output logic [8:0]  records,
  output logic        patch_error
);

  logic        second;
  logic [63:0] low_beat;
  logic        match;
  logic        write;
  logic        discard;

  // the high beat waits while a pixel beat may read the table
  assign match = patch_data[7:0] == low_beat[7:0];
  assign patch_ready = !second || !lookup_pending;
  assign write = patch_valid && second && !lookup_pending && match;
  assign discard = patch_valid && second && !lookup_pending && !match;

  always_ff @(posedge clk)
    if (!rst_n || (patch_valid && patch_ready))
      second <= rst_n && !second;

  always_ff @(posedge clk)
    if (patch_valid && !second)
      low_beat <= patch_data;

  always_ff @(posedge clk)
    if (!rst_n || window_clear || (write && records != 9'd256))
      records <= (!rst_n || window_clear) ? 9'd0 : records + 9'd1;

  always_ff @(posedge clk)
    if (!rst_n)
      patch_error <= 1'b0;
    else
      patch_error <= discard;

  // table macros
  logic       table_enable;
  logic [7:0] table_address;

  assign table_enable = write || lookup_valid;
  assign table_address = lookup_pending ? lookup_patch : low_beat[7:0];

  // clock enable from registers, wider than the access by the take and the record compare
  logic clock_enable;

  assign clock_enable = lookup_request || (patch_valid && second);

  gsu_sram_256x64 u_patch_lo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clock_enable (clock_enable),
    .ce           (table_enable),
    .we           (write),
    .addr         (table_address),
    .wdata        (low_beat),
    .rdata        (lookup_low)
  );

  gsu_sram_256x64 u_patch_hi (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clock_enable (clock_enable),
    .ce           (table_enable),
    .we           (write),
    .addr         (table_address),
    .wdata        (patch_data),
    .rdata        (lookup_high)
  );

endmodule
