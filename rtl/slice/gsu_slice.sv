module gsu_slice
  import gsu_pkg::ENTRY_WIDTH;
  import gsu_pkg::command_t;
  import gsu_pkg::OP_ACC;
  import gsu_pkg::OP_QRY;
  import gsu_pkg::OP_CLR;
  import gsu_pkg::OP_RSV;
#(
  parameter int DIVIDERS = gsu_pkg::DIVIDERS
) (
  input  logic        clk,
  input  logic        rst_n,
  // verilator lint_off UNUSEDSIGNAL
  // the scan chains are stitched in layout, which connects these inputs
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        scan_en,
  output logic [3:0]  scan_out,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [1:0]  cmd_op,
  input  logic [gsu_pkg::CMD_WIDTH-1:0] cmd_data,
  output logic        rsp_valid,
  output logic [gsu_pkg::RSP_WIDTH-1:0] rsp_data,
  output logic [31:0] sts_drop,
  output logic [7:0]  sts_flags
);

  assign scan_out = 4'b0000;

  // command FIFO
  logic        overflow;
  logic        head_valid;
  logic [1:0]  head_op;
  command_t    head;
  logic        pop;

  gsu_slice_cmd_fifo u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_op     (cmd_op),
    .cmd_data   (cmd_data),
    .overflow   (overflow),
    .head_valid (head_valid),
    .head_op    (head_op),
    .head_data  (head),
    .pop        (pop)
  );

  // head decode, nothing leaves while a CLR runs
  logic clearing;
  logic clear_valid;
  logic head_free;
  logic acc_issue;
  logic query_issue;
  logic clear_start;

  assign head_free = head_valid && !clearing;
  assign clear_start = head_free && head_op == OP_CLR;
  assign pop = acc_issue || query_issue || clear_start || (head_free && head_op == OP_RSV);

  // macro outputs
  logic [7:0][63:0]          mem_rdata;
  logic [7:0][ENTRY_WIDTH-1:0] read_data;

  for (genvar m = 0; m < 8; m++) begin : gen_read
    assign read_data[m] = mem_rdata[m][ENTRY_WIDTH-1:0];
  end

  // accumulate pipeline
  logic [1:0]                  query_read_macro;
  logic [1:0][7:0]             query_read_address;
  logic [7:0]                  acc_read;
  logic [7:0]                  acc_read_address;
  logic [1:0]                  write_valid;
  logic [1:0][2:0]             write_macro;
  logic [1:0][7:0]             write_address;
  logic [1:0][ENTRY_WIDTH-1:0] write_entry;
  logic                        drained;
  logic                        drop_conflict;
  logic                        drop_full;

  gsu_slice_accum u_accum (
    .clk              (clk),
    .rst_n            (rst_n),
    .request          (head_free && head_op == OP_ACC),
    .point            ({head.z, head.y, head.x}),
    .issue            (acc_issue),
    .clear_start      (clear_start),
    .clear_write      (clear_valid),
    .query_read_valid (query_issue),
    .query_read_macro (query_read_macro),
    .read_select      (acc_read),
    .read_address     (acc_read_address),
    .read_data        (read_data),
    .write_valid      (write_valid),
    .write_macro      (write_macro),
    .write_address    (write_address),
    .write_entry      (write_entry),
    .drained          (drained),
    .drop_conflict    (drop_conflict),
    .drop_full        (drop_full)
  );

  // query pipeline
  gsu_slice_query #(
    .DIVIDERS (DIVIDERS)
  ) u_query (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (head_free && head_op == OP_QRY),
    .drained      (drained),
    .command      (head),
    .issue        (query_issue),
    .read_macro   (query_read_macro),
    .read_address (query_read_address),
    .read_data    (read_data),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data)
  );

  // CLR
  logic [7:0] clear_address;

  gsu_slice_clear u_clear (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear_start (clear_start),
    .clearing    (clearing),
    .write_valid (clear_valid),
    .address     (clear_address)
  );

  // status
  gsu_slice_status u_status (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear_start   (clear_start),
    .clear_write   (clear_valid),
    .drop_conflict (drop_conflict),
    .drop_full     (drop_full),
    .overflow      (overflow),
    .sts_drop      (sts_drop),
    .sts_flags     (sts_flags)
  );

  // macro ports
  logic [1:0][3:0]       mem_ce;
  logic [1:0][3:0]       mem_we;
  logic [1:0][3:0][7:0]  mem_address;
  logic [1:0][3:0][63:0] mem_wdata;

  gsu_slice_bank #(
    .BANK (1'b0)
  ) u_bank0 (
    .acc_read           (acc_read[3:0]),
    .acc_read_address   (acc_read_address),
    .query_read_valid   (query_issue),
    .query_read_macro   (query_read_macro),
    .query_read_address (query_read_address[0]),
    .write_valid        (write_valid),
    .write_macro        (write_macro),
    .write_address      (write_address),
    .write_entry        (write_entry),
    .clear_valid        (clear_valid),
    .clear_address      (clear_address),
    .mem_ce             (mem_ce[0]),
    .mem_we             (mem_we[0]),
    .mem_address        (mem_address[0]),
    .mem_wdata          (mem_wdata[0])
  );

  gsu_slice_bank #(
    .BANK (1'b1)
  ) u_bank1 (
    .acc_read           (acc_read[7:4]),
    .acc_read_address   (acc_read_address),
    .query_read_valid   (query_issue),
    .query_read_macro   (query_read_macro),
    .query_read_address (query_read_address[1]),
    .write_valid        (write_valid),
    .write_macro        (write_macro),
    .write_address      (write_address),
    .write_entry        (write_entry),
    .clear_valid        (clear_valid),
    .clear_address      (clear_address),
    .mem_ce             (mem_ce[1]),
    .mem_we             (mem_we[1]),
    .mem_address        (mem_address[1]),
    .mem_wdata          (mem_wdata[1])
  );

  // macro clock enables
  // They are taken from the FIFO head, the write buffer and the CLR state, and cover every access
  // that the head can start, whether it issues or waits.
  logic            head_acc;
  logic            head_qry;
  logic            clear_ahead;
  logic [1:0][3:0] clock_enable;

  assign head_acc = head_valid && head_op == OP_ACC;
  assign head_qry = head_valid && head_op == OP_QRY;
  assign clear_ahead = clearing || (head_valid && head_op == OP_CLR);

  for (genvar b = 0; b < 2; b++) begin : gen_enable_bank
    for (genvar m = 0; m < 4; m++) begin : gen_enable_macro
      localparam logic [2:0] MACRO = {1'(b), 2'(m)};

      assign clock_enable[b][m] = clear_ahead
        || (head_acc && {head.z[3], head.y[4], head.x[4]} == MACRO)
        || (head_qry && {head.qy[1], head.qx[1]} == 2'(m))
        || (write_valid[0] && write_macro[0] == MACRO)
        || (write_valid[1] && write_macro[1] == MACRO);
    end
  end

  gsu_sram_256x64 u_bank0_mem0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clock_enable (clock_enable[0][0]),
    .ce           (mem_ce[0][0]),
    .we           (mem_we[0][0]),
    .addr         (mem_address[0][0]),
    .wdata        (mem_wdata[0][0]),
    .rdata        (mem_rdata[0])
  );

  gsu_sram_256x64 u_bank0_mem1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clock_enable (clock_enable[0][1]),
    .ce           (mem_ce[0][1]),
    .we           (mem_we[0][1]),
    .addr         (mem_address[0][1]),
    .wdata        (mem_wdata[0][1]),
    .rdata        (mem_rdata[1])
  );

  gsu_sram_256x64 u_bank0_mem2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clock_enable (clock_enable[0][2]),
    .ce           (mem_ce[0][2]),
    .we           (mem_we[0][2]),
    .addr         (mem_address[0][2]),
    .wdata        (mem_wdata[0][2]),
    .rdata        (mem_rdata[2])
  );

  gsu_sram_256x64 u_bank0_mem3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clock_enable (clock_enable[0][3]),
    .ce           (mem_ce[0][3]),
    .we           (mem_we[0][3]),
    .addr         (mem_address[0][3]),
    .wdata        (mem_wdata[0][3]),
    .rdata        (mem_rdata[3])
  );

  gsu_sram_256x64 u_bank1_mem0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clock_enable (clock_enable[1][0]),
    .ce           (mem_ce[1][0]),
    .we           (mem_we[1][0]),
    .addr         (mem_address[1][0]),
    .wdata        (mem_wdata[1][0]),
    .rdata        (mem_rdata[4])
  );

  gsu_sram_256x64 u_bank1_mem1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clock_enable (clock_enable[1][1]),
    .ce           (mem_ce[1][1]),
    .we           (mem_we[1][1]),
    .addr         (mem_address[1][1]),
    .wdata        (mem_wdata[1][1]),
    .rdata        (mem_rdata[5])
  );

  gsu_sram_256x64 u_bank1_mem2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clock_enable (clock_enable[1][2]),
    .ce           (mem_ce[1][2]),
    .we           (mem_we[1][2]),
    .addr         (mem_address[1][2]),
    .wdata        (mem_wdata[1][2]),
    .rdata        (mem_rdata[6])
  );

  gsu_sram_256x64 u_bank1_mem3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clock_enable (clock_enable[1][3]),
    .ce           (mem_ce[1][3]),
    .we           (mem_we[1][3]),
    .addr         (mem_address[1][3]),
    .wdata        (mem_wdata[1][3]),
    .rdata        (mem_rdata[7])
  );

endmodule
