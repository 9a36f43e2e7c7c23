module gsu_upsampler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,
  output logic        busy,
  input  logic [9:0]  beats_last,
  input  logic [10:0] rows_last,
  input  logic        word_valid,
  output logic        word_pop,
  input  logic [53:0] word_data,
  input  logic        pix_valid,
  output logic        pix_ready,
  // verilator lint_off UNUSEDSIGNAL
  // reserved bits of the pixel beat
  input  logic [63:0] pix_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        room,
  output logic        reserve,
  output logic        lookup_pending,
  output logic        lookup_valid,
  output logic        lookup_request,
  output logic [7:0]  lookup_patch,
  output logic        beat_valid,
  output logic        beat_end,
  output logic [10:0] beat_column,
  output logic [10:0] beat_row,
  output logic [9:0]  beat_depth0,
  output logic [9:0]  beat_depth1,
  output logic [1:0]  beat_occupied,
  output logic [1:0]  beat_boundary,
  output logic [7:0]  beat_patch
);

  // rounded pixel line of one block row over window columns 3 to 8, where
  // own holds the line and across is the block row on the far side of its edge
  function automatic logic [5:0] edge_line(input logic [2:0] own, input logic [2:0] across);
    edge_line[0] = own[0] && (own[1] || across[0]);
    edge_line[1] = own[1] && (own[0] || across[1]);
    edge_line[2] = own[1];
    edge_line[3] = own[1];
    edge_line[4] = own[1] && (own[2] || across[1]);
    edge_line[5] = own[2] && (own[1] || across[2]);
  endfunction

  function automatic logic [5:0] spread(input logic [2:0] block);
    spread = {block[2], {4{block[1]}}, block[0]};
  endfunction

  // block window, {occupied, patch} for rows above, at and below, columns left, center and right
  logic [8:0] window [3][3];
  logic       window_valid;
  logic [9:0] column;
  logic [10:0] row;
  logic [1:0] line;
  logic       half;
  logic       end_pending;

  assign line = row[1:0];
  assign half = column[0];

  // take
  logic needs_head;
  logic take;
  logic inject;
  logic load;

  // row and frame ends are kept as flags, set one beat ahead, so that take needs no compare
  logic [9:0]  beats_left;
  logic [10:0] rows_left;
  logic        row_end;
  logic        third_last;
  logic        last_row;

  assign needs_head = half && !third_last && !(row_end && last_row);
  assign take = pix_valid && window_valid && room && (!needs_head || word_valid);
  assign inject = end_pending && room;
  assign load = !window_valid && word_valid;
  assign reserve = take || inject;
  assign pix_ready = take;
  assign word_pop = load || (take && needs_head && column[1]);

  always_ff @(posedge clk)
    if (!rst_n || frame_start || take)
      column <= (!rst_n || frame_start || row_end) ? 10'd0 : column + 10'd1;

  always_ff @(posedge clk)
    if (!rst_n || frame_start || take)
      beats_left <= !rst_n ? 10'd0 : (frame_start || row_end) ? beats_last : beats_left - 10'd1;

  always_ff @(posedge clk)
    if (!rst_n || frame_start || take) begin
      row_end <= rst_n && !frame_start && !row_end && beats_left == 10'd1;
      third_last <= rst_n && !frame_start && !row_end && beats_left == 10'd3;
    end

  always_ff @(posedge clk)
    if (!rst_n || frame_start || (take && row_end))
      rows_left <= !rst_n ? 11'd0 : frame_start ? rows_last : rows_left - 11'd1;

  always_ff @(posedge clk)
    if (!rst_n || frame_start || (take && row_end))
      last_row <= rst_n && !frame_start && rows_left == 11'd1;

  always_ff @(posedge clk)
    if (!rst_n || frame_start || (take && row_end))
      row <= (!rst_n || frame_start) ? 11'd0 : row + 11'd1;

  always_ff @(posedge clk)
    if (!rst_n || frame_start || inject)
      busy <= rst_n && frame_start;

  always_ff @(posedge clk)
    if (!rst_n || (take && row_end && last_row) || inject)
      end_pending <= rst_n && !inject;

  // window shift
  logic [8:0] head [3][2];

  for (genvar r = 0; r < 3; r++) begin : g_head
    assign head[r][0] = word_data[18 * r +: 9];
    assign head[r][1] = word_data[18 * r + 9 +: 9];
  end

  always_ff @(posedge clk)
    if (!rst_n || load || (take && half && row_end && last_row))
      window_valid <= rst_n && load;

  always_ff @(posedge clk)
    for (int r = 0; r < 3; r++)
      if (load || (take && half && row_end)) begin
        window[r][0] <= 9'd0;
        window[r][1] <= head[r][0];
        window[r][2] <= head[r][1];
      end else if (take && half) begin
        window[r][0] <= window[r][1];
        window[r][1] <= window[r][2];
        window[r][2] <= needs_head ? head[r][column[1]] : 9'd0;
      end

  // upsampling and boundary
  logic [2:0] occupied [3];
  logic [2:0] same [3];
  logic [5:0] top_edge;
  logic [5:0] center_top;
  logic [5:0] center_bottom;
  logic [5:0] bottom_edge;
  logic [5:0] center_plain;
  logic [5:0] above_line;
  logic [5:0] middle_line;
  logic [5:0] below_line;
  logic [5:0] above_same;
  logic [5:0] middle_same;
  logic [5:0] below_same;
  logic [5:0] above_open;
  logic [5:0] middle_open;
  logic [5:0] below_open;
  logic [3:0] boundary;

  for (genvar r = 0; r < 3; r++) begin : g_block_row
    for (genvar c = 0; c < 3; c++) begin : g_block
      assign occupied[r][c] = window[r][c][8];
      assign same[r][c] = window[r][c][7:0] == window[1][1][7:0];
    end
  end

  assign top_edge = edge_line(occupied[0], occupied[1]);
  assign center_top = edge_line(occupied[1], occupied[0]);
  assign center_bottom = edge_line(occupied[1], occupied[2]);
  assign bottom_edge = edge_line(occupied[2], occupied[1]);
  assign center_plain = spread(occupied[1]);

  always_comb
    case (line)
      2'd0: begin
        above_line = top_edge;
        middle_line = center_top;
        below_line = center_plain;
      end
      2'd1: begin
        above_line = center_top;
        middle_line = center_plain;
        below_line = center_plain;
      end
      2'd2: begin
        above_line = center_plain;
        middle_line = center_plain;
        below_line = center_bottom;
      end
      default: begin
        above_line = center_plain;
        middle_line = center_bottom;
        below_line = bottom_edge;
      end
    endcase

  assign above_same = spread(line == 2'd0 ? same[0] : same[1]);
  assign middle_same = spread(same[1]);
  assign below_same = spread(line == 2'd3 ? same[2] : same[1]);

  assign above_open = ~above_line | ~above_same;
  assign middle_open = ~middle_line | ~middle_same;
  assign below_open = ~below_line | ~below_same;

  // boundary of the pixel at window column j + 3, for j = 1 to 4
  for (genvar j = 1; j <= 4; j++) begin : g_boundary
    assign boundary[j - 1] = |above_open[j - 1 +: 3] || |below_open[j - 1 +: 3]
                             || middle_open[j - 1] || middle_open[j + 1];
  end

  // beat register
  always_ff @(posedge clk)
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= reserve;

  always_ff @(posedge clk)
    if (reserve) begin
      beat_end <= inject;
      beat_column <= {column, 1'b0};
      beat_row <= row;
      beat_depth0 <= pix_data[9:0];
      beat_depth1 <= pix_data[41:32];
      beat_occupied <= take ? (half ? middle_line[4:3] : middle_line[2:1]) : 2'b00;
      beat_boundary <= half ? boundary[3:2] : boundary[1:0];
      beat_patch <= window[1][1][7:0];
    end

  // patch writes wait for any beat that may read the table, which keeps take off their path
  assign lookup_pending = pix_valid && window_valid;
  assign lookup_valid = take && occupied[1][1];
  assign lookup_request = lookup_pending && occupied[1][1];
  assign lookup_patch = window[1][1][7:0];

endmodule
