module gsu_frontend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [63:0] pix_data,
  input  logic        occ_valid,
  output logic        occ_ready,
  input  logic [31:0] occ_data,
  input  logic        patch_valid,
  output logic        patch_ready,
  input  logic [63:0] patch_data,
  input  logic        load_open,
  input  logic        window_clear,
  input  logic        pass_start,
  // verilator lint_off UNUSEDSIGNAL
  // a width is a multiple of 8, so bit 0 is always 0
  input  logic [11:0] cfg_width,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [11:0] cfg_height,
  input  logic        pixels_open,
  output logic [8:0]  records,
  output logic        patch_error,
  output logic [1:0]  outside,
  output logic        point_valid,
  input  logic        point_ready,
  output logic        point_end,
  output logic [9:0]  point_x,
  output logic [9:0]  point_y,
  output logic [9:0]  point_z,
  output logic [7:0]  point_patch,
  output logic        point_boundary
);

  // frame start
  logic busy;
  logic start_pending;
  logic launch;
  logic frame_start;

  // a pass may start while the points of the previous frame still wait for queue room,
  // so the frame counters restart only once the previous end marker is queued
  assign launch = start_pending && !busy;

  always_ff @(posedge clk)
    if (!rst_n || pass_start || launch)
      start_pending <= rst_n && pass_start;

  always_ff @(posedge clk)
    if (!rst_n)
      frame_start <= 1'b0;
    else
      frame_start <= launch;

  // frame limits
  logic [9:0]  beats_last;
  logic [10:0] rows_last;
  logic [7:0]  words_last;
  logic [8:0]  block_rows_last;

  always_ff @(posedge clk)
    if (!rst_n || launch) begin
      beats_last <= rst_n ? 10'({1'b0, cfg_width[11:1]} - 12'd1) : 10'd0;
      rows_last <= rst_n ? 11'(cfg_height - 12'd1) : 11'd0;
      words_last <= rst_n ? 8'({3'd0, cfg_width[11:3]} - 12'd1) : 8'd0;
      block_rows_last <= rst_n ? 9'({2'd0, cfg_height[11:2]} - 12'd1) : 9'd0;
    end

  // pixel port count
  logic        pix_take;
  logic [9:0]  pix_column;
  logic [10:0] pix_row;
  logic        pix_final;
  logic        pix_done;
  logic        pix_enable;

  assign pix_take = pix_valid && pix_ready;
  assign pix_final = pix_column == beats_last && pix_row == rows_last;
  assign pix_enable = pixels_open && !pix_done && !(pix_take && pix_final);

  always_ff @(posedge clk)
    if (!rst_n || frame_start || pix_take)
      pix_column <= (!rst_n || frame_start || pix_column == beats_last) ? 10'd0 : pix_column + 10'd1;

  always_ff @(posedge clk)
    if (!rst_n || frame_start || (pix_take && pix_column == beats_last))
      pix_row <= (!rst_n || frame_start) ? 11'd0 : pix_row + 11'd1;

  always_ff @(posedge clk)
    if (!rst_n || frame_start || (pix_take && pix_final))
      pix_done <= !rst_n || !frame_start;

  // occupancy port count
  logic       occ_take;
  logic [7:0] occ_column;
  logic [8:0] occ_row;
  logic       occ_final;
  logic       occ_done;
  logic       occ_enable;

  assign occ_take = occ_valid && occ_ready;
  assign occ_final = occ_column == words_last && occ_row == block_rows_last;
  assign occ_enable = pixels_open && !occ_done && !(occ_take && occ_final);

  always_ff @(posedge clk)
    if (!rst_n || frame_start || occ_take)
      occ_column <= (!rst_n || frame_start || occ_column == words_last) ? 8'd0 : occ_column + 8'd1;

  always_ff @(posedge clk)
    if (!rst_n || frame_start || (occ_take && occ_column == words_last))
      occ_row <= (!rst_n || frame_start) ? 9'd0 : occ_row + 9'd1;

  always_ff @(posedge clk)
    if (!rst_n || frame_start || (occ_take && occ_final))
      occ_done <= !rst_n || !frame_start;

  // input skid buffers
  logic        pix_beat_valid;
  logic        pix_beat_ready;
  logic [63:0] pix_beat;
  logic        occ_beat_valid;
  logic        occ_beat_ready;
  logic [31:0] occ_beat;
  logic        patch_beat_valid;
  logic        patch_beat_ready;
  logic [63:0] patch_beat;

  gsu_skid #(.WIDTH(64)) u_pix_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (pix_enable),
    .in_valid  (pix_valid),
    .in_ready  (pix_ready),
    .in_data   (pix_data),
    .out_valid (pix_beat_valid),
    .out_ready (pix_beat_ready),
    .out_data  (pix_beat)
  );

  gsu_skid #(.WIDTH(32)) u_occ_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (occ_enable),
    .in_valid  (occ_valid),
    .in_ready  (occ_ready),
    .in_data   (occ_data),
    .out_valid (occ_beat_valid),
    .out_ready (occ_beat_ready),
    .out_data  (occ_beat)
  );

  gsu_skid #(.WIDTH(64)) u_patch_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (load_open),
    .in_valid  (patch_valid),
    .in_ready  (patch_ready),
    .in_data   (patch_data),
    .out_valid (patch_beat_valid),
    .out_ready (patch_beat_ready),
    .out_data  (patch_beat)
  );

  // line buffers
  logic        word_valid;
  logic        word_pop;
  logic [53:0] word_data;

  gsu_linebuf u_lines (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .words_last      (words_last),
    .rows_last       (rows_last),
    .block_rows_last (block_rows_last),
    .occ_valid       (occ_beat_valid),
    .occ_ready       (occ_beat_ready),
    .occ_data        (occ_beat),
    .word_valid      (word_valid),
    .word_pop        (word_pop),
    .word_data       (word_data)
  );

  // upsampler
  logic        room;
  logic        reserve;
  logic        lookup_pending;
  logic        lookup_valid;
  logic        lookup_request;
  logic [7:0]  lookup_patch;
  logic        beat_valid;
  logic        beat_end;
  logic [10:0] beat_column;
  logic [10:0] beat_row;
  logic [9:0]  beat_depth0;
  logic [9:0]  beat_depth1;
  logic [1:0]  beat_occupied;
  logic [1:0]  beat_boundary;
  logic [7:0]  beat_patch;

  gsu_upsampler u_upsampler (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_start    (frame_start),
    .busy           (busy),
    .beats_last     (beats_last),
    .rows_last      (rows_last),
    .word_valid     (word_valid),
    .word_pop       (word_pop),
    .word_data      (word_data),
    .pix_valid      (pix_beat_valid),
    .pix_ready      (pix_beat_ready),
    .pix_data       (pix_beat),
    .room           (room),
    .reserve        (reserve),
    .lookup_pending (lookup_pending),
    .lookup_valid   (lookup_valid),
    .lookup_request (lookup_request),
    .lookup_patch   (lookup_patch),
    .beat_valid     (beat_valid),
    .beat_end       (beat_end),
    .beat_column    (beat_column),
    .beat_row       (beat_row),
    .beat_depth0    (beat_depth0),
    .beat_depth1    (beat_depth1),
    .beat_occupied  (beat_occupied),
    .beat_boundary  (beat_boundary),
    .beat_patch     (beat_patch)
  );

  // patch table
  logic [63:0] lookup_low;
  logic [63:0] lookup_high;

  gsu_patch_table u_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .window_clear   (window_clear),
    .patch_valid    (patch_beat_valid),
    .patch_ready    (patch_beat_ready),
    .patch_data     (patch_beat),
    .lookup_pending (lookup_pending),
    .lookup_valid   (lookup_valid),
    .lookup_request (lookup_request),
    .lookup_patch   (lookup_patch),
    .lookup_low     (lookup_low),
    .lookup_high    (lookup_high),
    .records        (records),
    .patch_error    (patch_error)
  );

  // reconstructor
  logic [1:0]  empty_release;
  logic [1:0]  outside_release;
  logic        first_valid;
  logic [39:0] first_data;
  logic        second_valid;
  logic [39:0] second_data;

  gsu_reconstruct u_reconstruct (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_valid      (beat_valid),
    .beat_end        (beat_end),
    .beat_column     (beat_column),
    .beat_row        (beat_row),
    .beat_depth0     (beat_depth0),
    .beat_depth1     (beat_depth1),
    .beat_occupied   (beat_occupied),
    .beat_boundary   (beat_boundary),
    .beat_patch      (beat_patch),
    .lookup_low      (lookup_low),
    .lookup_high     (lookup_high),
    .empty_release   (empty_release),
    .outside_release (outside_release),
    .outside         (outside),
    .first_valid     (first_valid),
    .first_data      (first_data),
    .second_valid    (second_valid),
    .second_data     (second_data)
  );

  // point queue
  logic [39:0] point;

  gsu_point_queue u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .reserve         (reserve),
    .empty_release   (empty_release),
    .outside_release (outside_release),
    .first_valid     (first_valid),
    .first_data      (first_data),
    .second_valid    (second_valid),
    .second_data     (second_data),
    .room            (room),
    .out_valid       (point_valid),
    .out_ready       (point_ready),
    .out_data        (point)
  );

  assign point_x = point[9:0];
  assign point_y = point[19:10];
  assign point_z = point[29:20];
  assign point_patch = point[37:30];
  assign point_boundary = point[38];
  assign point_end = point[39];

endmodule
