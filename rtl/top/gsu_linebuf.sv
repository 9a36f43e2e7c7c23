module gsu_linebuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic [7:0]  words_last,
  input  logic [10:0] rows_last,
  input  logic [8:0]  block_rows_last,
  input  logic        occ_valid,
  output logic        occ_ready,
  input  logic [31:0] occ_data,
  output logic        word_valid,
  input  logic        word_pop,
  output logic [53:0] word_data
);

  // verilator lint_off UNUSEDSIGNAL
  // bits 15:9 of each block are reserved
  function automatic logic [17:0] blocks(input logic [31:0] word);
    blocks = {word[24:16], word[8:0]};
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  logic [3:0]  write_enable;
  logic [31:0] read_data [4];

  // occupancy writer
  logic [7:0] write_word;
  logic [9:0] write_row;
  logic       write_done;
  logic       write_allowed;
  logic       write;
  logic       write_row_end;
  logic [2:0] ahead;
  logic       advanced;

  // the writer counts the reader's row of the previous cycle, because the request register
  // still reads the old rows for one cycle after the reader moves on
  assign write_allowed = !write_done && ahead + {2'd0, advanced} <= 3'd2;
  assign occ_ready = write_allowed;
  assign write = occ_valid && write_allowed;
  assign write_row_end = write_word == words_last;

  always_ff @(posedge clk)
    if (!rst_n || frame_start || write)
      write_word <= (!rst_n || frame_start || write_row_end) ? 8'd0 : write_word + 8'd1;

  always_ff @(posedge clk)
    if (!rst_n || frame_start || (write && write_row_end))
      write_row <= (!rst_n || frame_start) ? 10'd0 : write_row + 10'd1;

  always_ff @(posedge clk)
    if (!rst_n || frame_start || (write && write_row_end && write_row[8:0] == block_rows_last))
      write_done <= !rst_n || !frame_start;

  for (genvar b = 0; b < 4; b++) begin : g_write_enable
    assign write_enable[b] = write && write_row[1:0] == b;
  end

  // line reader
  logic [7:0]  read_word;
  logic [10:0] read_row;
  logic [8:0]  read_block;
  logic        read_done;
  logic        read_available;
  logic [1:0]  reserved;
  logic        issue;
  logic        read_row_end;

  assign read_block = read_row[10:2];
  assign read_available = write_done || ahead >= 3'd2;
  assign issue = !read_done && read_available && reserved != 2'd2;
  assign read_row_end = read_word == words_last;

  always_ff @(posedge clk)
    if (!rst_n || frame_start || issue)
      read_word <= (!rst_n || frame_start || read_row_end) ? 8'd0 : read_word + 8'd1;

  always_ff @(posedge clk)
    if (!rst_n || frame_start || (issue && read_row_end && read_row != rows_last))
      read_row <= (!rst_n || frame_start) ? 11'd0 : read_row + 11'd1;

  always_ff @(posedge clk)
    if (!rst_n || frame_start || (issue && read_row_end && read_row == rows_last))
      read_done <= !rst_n || !frame_start;

  // block rows written ahead of the reader's block row
  logic row_written;
  logic block_read;

  assign row_written = write && write_row_end;
  assign block_read = issue && read_row_end && read_row[1:0] == 2'd3 && read_row != rows_last;

  always_ff @(posedge clk)
    if (!rst_n || frame_start)
      ahead <= 3'd0;
    else
      ahead <= ahead + {2'd0, row_written} - {2'd0, block_read};

  always_ff @(posedge clk)
    if (!rst_n)
      advanced <= 1'b0;
    else
      advanced <= block_read;

  always_ff @(posedge clk)
    if (!rst_n)
      reserved <= 2'd0;
    else
      reserved <= reserved + {1'b0, issue} - {1'b0, word_pop};

  // request register
  logic [3:0] request_enable;
  logic [7:0] request_word;
  logic [1:0] request_rotation;
  logic       request_above;
  logic       request_below;
  logic       above;
  logic       below;

  assign above = read_block != 9'd0;
  assign below = read_block != block_rows_last;

  always_ff @(posedge clk)
    if (!rst_n)
      request_enable <= 4'd0;
    else
      for (int b = 0; b < 4; b++)
        request_enable[b] <= issue && (read_block[1:0] == 2'(b)
                                       || (above && read_block[1:0] == 2'(b + 1))
                                       || (below && read_block[1:0] == 2'(b - 1)));

  always_ff @(posedge clk)
    if (issue) begin
      request_word <= read_word;
      request_rotation <= read_block[1:0];
      request_above <= above;
      request_below <= below;
    end

  // line buffers
  logic [3:0] buffer_enable;
  logic [7:0] buffer_address [4];

  for (genvar b = 0; b < 4; b++) begin : g_port
    assign buffer_enable[b] = write_enable[b] || request_enable[b];
    assign buffer_address[b] = write_enable[b] ? write_word : request_word;
  end

  // clock enables from registers, wider than the writes by write_allowed
  logic [3:0] clock_enable;

  for (genvar b = 0; b < 4; b++) begin : g_clock_enable
    assign clock_enable[b] = request_enable[b] || (occ_valid && !write_done && write_row[1:0] == b);
  end

  gsu_sram_256x32 u_linebuf0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clock_enable (clock_enable[0]),
    .ce           (buffer_enable[0]),
    .we           (write_enable[0]),
    .addr         (buffer_address[0]),
    .wdata        (occ_data),
    .rdata        (read_data[0])
  );

  gsu_sram_256x32 u_linebuf1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clock_enable (clock_enable[1]),
    .ce           (buffer_enable[1]),
    .we           (write_enable[1]),
    .addr         (buffer_address[1]),
    .wdata        (occ_data),
    .rdata        (read_data[1])
  );

  gsu_sram_256x32 u_linebuf2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clock_enable (clock_enable[2]),
    .ce           (buffer_enable[2]),
    .we           (write_enable[2]),
    .addr         (buffer_address[2]),
    .wdata        (occ_data),
    .rdata        (read_data[2])
  );

  gsu_sram_256x32 u_linebuf3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clock_enable (clock_enable[3]),
    .ce           (buffer_enable[3]),
    .we           (write_enable[3]),
    .addr         (buffer_address[3]),
    .wdata        (occ_data),
    .rdata        (read_data[3])
  );

  assert property (@(posedge clk) disable iff (!rst_n) (write_enable & request_enable) == 4'd0);
  assert property (@(posedge clk) disable iff (!rst_n) ahead <= 3'd3);
  assert property (@(posedge clk) disable iff (!rst_n) !(word_pop && !word_valid));

  // capture
  logic [1:0]  capture_rotation;
  logic        capture_above;
  logic        capture_below;
  logic        capture_valid;
  logic [17:0] above_blocks;
  logic [17:0] center_blocks;
  logic [17:0] below_blocks;

  always_ff @(posedge clk)
    if (!rst_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= |request_enable;

  always_ff @(posedge clk)
    if (|request_enable) begin
      capture_rotation <= request_rotation;
      capture_above <= request_above;
      capture_below <= request_below;
    end

  // rows outside the frame read as empty blocks
  assign above_blocks = capture_above ? blocks(read_data[capture_rotation - 2'd1]) : 18'd0;
  assign center_blocks = blocks(read_data[capture_rotation]);
  assign below_blocks = capture_below ? blocks(read_data[capture_rotation + 2'd1]) : 18'd0;

  // prefetch fifo
  logic [53:0] fifo_data [2];
  logic        fifo_write;
  logic        fifo_read;
  logic [1:0]  fifo_count;

  always_ff @(posedge clk)
    if (!rst_n)
      fifo_count <= 2'd0;
    else
      fifo_count <= fifo_count + {1'b0, capture_valid} - {1'b0, word_pop};

  always_ff @(posedge clk)
    if (!rst_n || capture_valid)
      fifo_write <= rst_n && !fifo_write;

  always_ff @(posedge clk)
    if (!rst_n || word_pop)
      fifo_read <= rst_n && !fifo_read;

  always_ff @(posedge clk)
    if (capture_valid)
      fifo_data[fifo_write] <= {below_blocks, center_blocks, above_blocks};

  assign word_valid = fifo_count != 2'd0;
  assign word_data = fifo_data[fifo_read];

endmodule
