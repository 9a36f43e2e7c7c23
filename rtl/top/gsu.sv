module gsu
  import gsu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out,

  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [63:0] pix_data,

  input  logic        occ_valid,
  output logic        occ_ready,
  input  logic [31:0] occ_data,

  input  logic        patch_valid,
  output logic        patch_ready,
  input  logic [63:0] patch_data,

  output logic        pt_valid,
  input  logic        pt_ready,
  output logic [63:0] pt_data,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  // the query round trip from credit to credit is 18 cycles
  localparam int RESPONSE_DEPTH = 18;

  logic                      core_rst_n;
  logic                      apb_rst_n;
  logic [3:0]                slice_rst_n;
  logic [4:0]                unused_scan_in;

  logic                      request_valid;
  logic [1:0]                request_command;
  logic [11:0]               request_width;
  logic [11:0]               request_height;
  logic [15:0]               request_threshold;
  logic [8:0]                request_npatch;

  logic                      load_open;
  logic                      window_clear;
  logic                      pass_start;
  logic                      pixels_open;
  logic [11:0]               frame_width;
  logic [11:0]               frame_height;
  logic [15:0]               threshold;
  logic                      accumulate;
  logic                      smooth;
  logic                      clear_start;
  logic [1:0]                status_state;
  logic                      status_done;
  logic                      status_rejected;
  logic                      status_patch_error;
  logic [31:0]               status_points;
  logic [31:0]               status_outside;

  logic [8:0]                records;
  logic                      patch_open_ready;
  logic                      patch_taken;
  logic                      patch_error;
  logic [1:0]                outside;
  logic                      point_valid;
  logic                      point_ready;
  logic                      point_end;
  logic [9:0]                point_x;
  logic [9:0]                point_y;
  logic [9:0]                point_z;
  logic [7:0]                point_patch;
  logic                      point_boundary;
  logic                      point_taken;
  logic                      accumulate_end;
  logic                      smooth_end;

  logic [3:0]                cmd_valid;
  logic [3:0]                cmd_ready;
  logic [3:0][1:0]           cmd_op;
  logic [3:0][CMD_WIDTH-1:0] cmd_data;
  logic [3:0]                rsp_valid;
  logic [3:0][RSP_WIDTH-1:0] rsp_data;
  logic [3:0][31:0]          sts_drop;
  logic [3:0][7:0]           sts_flags;
  logic [3:0][31:0]          slice_drop;
  logic [3:0][7:0]           slice_flags;

  logic                      order_push;
  logic [39:0]               order_data;
  logic                      order_full;
  logic [3:0]                response_taken;
  logic                      result_valid;
  logic                      result_ready;
  logic [40:0]               result;

  // resets
  gsu_reset_sync u_core_reset (
    .clk         (clk),
    .test_mode   (test_mode),
    .reset_in_n  (rst_n),
    .reset_out_n (core_rst_n)
  );

  gsu_reset_sync u_apb_reset (
    .clk         (pclk),
    .test_mode   (test_mode),
    .reset_in_n  (presetn),
    .reset_out_n (apb_rst_n)
  );

  // one register for each slice, kept so that synthesis does not merge the four and each can sit by its slice
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice_reset
    (* keep *)
    always_ff @(posedge clk)
      slice_rst_n[slice] <= core_rst_n;
  end

  // registers and crossings
  gsu_regs u_regs (
    .pclk               (pclk),
    .preset_n           (apb_rst_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .request_valid      (request_valid),
    .request_command    (request_command),
    .request_width      (request_width),
    .request_height     (request_height),
    .request_threshold  (request_threshold),
    .request_npatch     (request_npatch),
    .status_state       (status_state),
    .status_done        (status_done),
    .status_rejected    (status_rejected),
    .status_patch_error (status_patch_error),
    .status_records     (records),
    .status_points      (status_points),
    .status_outside     (status_outside),
    .slice_drop0        (slice_drop[0]),
    .slice_drop1        (slice_drop[1]),
    .slice_drop2        (slice_drop[2]),
    .slice_drop3        (slice_drop[3]),
    .slice_flags0       (slice_flags[0]),
    .slice_flags1       (slice_flags[1]),
    .slice_flags2       (slice_flags[2]),
    .slice_flags3       (slice_flags[3])
  );

  // pass control
  gsu_pass_ctrl u_pass_ctrl (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .request_valid      (request_valid),
    .request_command    (request_command),
    .request_width      (request_width),
    .request_height     (request_height),
    .request_threshold  (request_threshold),
    .request_npatch     (request_npatch),
    .patch_taken        (patch_taken),
    .patch_index        (patch_data[7:0]),
    .records            (records),
    .patch_error        (patch_error),
    .outside            (outside),
    .point_taken        (point_taken),
    .accumulate_end     (accumulate_end),
    .smooth_end         (smooth_end),
    .load_open          (load_open),
    .window_clear       (window_clear),
    .pass_start         (pass_start),
    .pixels_open        (pixels_open),
    .frame_width        (frame_width),
    .frame_height       (frame_height),
    .threshold          (threshold),
    .accumulate         (accumulate),
    .smooth             (smooth),
    .clear_start        (clear_start),
    .status_state       (status_state),
    .status_done        (status_done),
    .status_rejected    (status_rejected),
    .status_patch_error (status_patch_error),
    .status_points      (status_points),
    .status_outside     (status_outside)
  );

  // the frontend closes its own ready a cycle after load_open falls, so the port is gated here
  assign patch_ready = patch_open_ready && load_open;
  assign patch_taken = patch_valid && patch_ready;

  // input ports, upsampler and reconstructor
  gsu_frontend u_frontend (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .occ_valid      (occ_valid),
    .occ_ready      (occ_ready),
    .occ_data       (occ_data),
    .patch_valid    (patch_valid && load_open),
    .patch_ready    (patch_open_ready),
    .patch_data     (patch_data),
    .load_open      (load_open),
    .window_clear   (window_clear),
    .pass_start     (pass_start),
    .cfg_width      (frame_width),
    .cfg_height     (frame_height),
    .pixels_open    (pixels_open),
    .records        (records),
    .patch_error    (patch_error),
    .outside        (outside),
    .point_valid    (point_valid),
    .point_ready    (point_ready),
    .point_end      (point_end),
    .point_x        (point_x),
    .point_y        (point_y),
    .point_z        (point_z),
    .point_patch    (point_patch),
    .point_boundary (point_boundary)
  );

  // query distributor
  gsu_distributor #(
    .CREDITS (RESPONSE_DEPTH)
  ) u_distributor (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .accumulate     (accumulate),
    .smooth         (smooth),
    .clear_start    (clear_start),
    .point_taken    (point_taken),
    .accumulate_end (accumulate_end),
    .point_valid    (point_valid),
    .point_ready    (point_ready),
    .point_end      (point_end),
    .point_x        (point_x),
    .point_y        (point_y),
    .point_z        (point_z),
    .point_patch    (point_patch),
    .point_boundary (point_boundary),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_op         (cmd_op),
    .cmd_data       (cmd_data),
    .order_push     (order_push),
    .order_data     (order_data),
    .order_full     (order_full),
    .response_taken (response_taken)
  );

  // slices
  gsu_slice u_slice_nw (
    .clk       (clk),
    .rst_n     (slice_rst_n[0]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0]),
    .cmd_valid (cmd_valid[0]),
    .cmd_ready (cmd_ready[0]),
    .cmd_op    (cmd_op[0]),
    .cmd_data  (cmd_data[0]),
    .rsp_valid (rsp_valid[0]),
    .rsp_data  (rsp_data[0]),
    .sts_drop  (sts_drop[0]),
    .sts_flags (sts_flags[0])
  );

  gsu_slice u_slice_ne (
    .clk       (clk),
    .rst_n     (slice_rst_n[1]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4]),
    .cmd_valid (cmd_valid[1]),
    .cmd_ready (cmd_ready[1]),
    .cmd_op    (cmd_op[1]),
    .cmd_data  (cmd_data[1]),
    .rsp_valid (rsp_valid[1]),
    .rsp_data  (rsp_data[1]),
    .sts_drop  (sts_drop[1]),
    .sts_flags (sts_flags[1])
  );

  gsu_slice u_slice_sw (
    .clk       (clk),
    .rst_n     (slice_rst_n[2]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8]),
    .cmd_valid (cmd_valid[2]),
    .cmd_ready (cmd_ready[2]),
    .cmd_op    (cmd_op[2]),
    .cmd_data  (cmd_data[2]),
    .rsp_valid (rsp_valid[2]),
    .rsp_data  (rsp_data[2]),
    .sts_drop  (sts_drop[2]),
    .sts_flags (sts_flags[2])
  );

  gsu_slice u_slice_se (
    .clk       (clk),
    .rst_n     (slice_rst_n[3]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12]),
    .cmd_valid (cmd_valid[3]),
    .cmd_ready (cmd_ready[3]),
    .cmd_op    (cmd_op[3]),
    .cmd_data  (cmd_data[3]),
    .rsp_valid (rsp_valid[3]),
    .rsp_data  (rsp_data[3]),
    .sts_drop  (sts_drop[3]),
    .sts_flags (sts_flags[3])
  );

  // the top's own chains are stitched in layout
  assign scan_out[20:16] = '0;
  assign unused_scan_in = scan_in[20:16];

  // slice status, registered at the boundary
  always_ff @(posedge clk) begin
    slice_drop <= sts_drop;
    slice_flags <= sts_flags;
  end

  // gather, blend and move threshold
  gsu_gather #(
    .ORDER_DEPTH    (RESPONSE_DEPTH),
    .RESPONSE_DEPTH (RESPONSE_DEPTH)
  ) u_gather (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .threshold      (threshold),
    .order_push     (order_push),
    .order_data     (order_data),
    .order_full     (order_full),
    .response_taken (response_taken),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .out_valid      (result_valid),
    .out_ready      (result_ready),
    .out_item       (result)
  );

  // point output
  gsu_output u_output (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .item_valid (result_valid),
    .item_ready (result_ready),
    .item       (result),
    .pt_valid   (pt_valid),
    .pt_ready   (pt_ready),
    .pt_data    (pt_data),
    .pass_end   (smooth_end)
  );

endmodule
