module gate_duty_monitor (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic clock_enable,
  input logic ce
);

  logic   reset_seen = 1'b0;
  longint cycles = 0;
  longint open_cycles = 0;
  longint ce_cycles = 0;
  longint uncovered = 0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (reset_seen) begin
      cycles <= cycles + 1;
      if (clock_enable || scan_en)
        open_cycles <= open_cycles + 1;
      if (ce)
        ce_cycles <= ce_cycles + 1;
      if (ce && !(clock_enable || scan_en))
        uncovered <= uncovered + 1;
    end
  end

  final
    $display("GATE DUTY %m cycles=%0d open=%0d ce=%0d uncovered=%0d", cycles, open_cycles, ce_cycles, uncovered);

endmodule

bind gsu_sram_256x64 gate_duty_monitor u_duty (
  .clk          (clk),
  .rst_n        (rst_n),
  .scan_en      (scan_en),
  .clock_enable (clock_enable),
  .ce           (ce)
);

bind gsu_sram_256x32 gate_duty_monitor u_duty (
  .clk          (clk),
  .rst_n        (rst_n),
  .scan_en      (scan_en),
  .clock_enable (clock_enable),
  .ce           (ce)
);

// Idle cycles of an open gate by the enable term that opened it. Each cycle with the gate open
// and ce low is charged once, to the first term of the list that holds, or to none.
module gate_term_counter #(
  parameter int TERMS = 4
) (
  input logic             clk,
  input logic             rst_n,
  input logic             enable,
  input logic             ce,
  input logic [TERMS-1:0] terms
);

  logic   reset_seen = 1'b0;
  longint idle [TERMS+1] = '{default: 0};

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (reset_seen && enable && !ce) begin
      if (terms == '0)
        idle[TERMS] <= idle[TERMS] + 1;
      for (int t = 0; t < TERMS; t++)
        if (terms[t] && (terms & ((TERMS)'(1) << t) - 1) == '0)
          idle[t] <= idle[t] + 1;
    end
  end

endmodule

// slice: terms write buffer, CLR, accumulate head, query head
module gate_slice_terms (
  input logic            clk,
  input logic            rst_n,
  input logic [1:0][3:0] enable,
  input logic [1:0][3:0] ce,
  input logic            clear_ahead,
  input logic            head_acc,
  input logic            head_qry,
  input logic [2:0]      acc_macro,
  input logic [1:0]      qry_macro,
  input logic [1:0]      write_valid,
  input logic [1:0][2:0] write_macro
);

  for (genvar i = 0; i < 8; i++) begin : gen_macro
    logic [3:0] terms;

    assign terms = {head_qry && qry_macro == 2'(i % 4),
                    head_acc && acc_macro == 3'(i),
                    clear_ahead,
                    (write_valid[0] && write_macro[0] == 3'(i)) || (write_valid[1] && write_macro[1] == 3'(i))};

    gate_term_counter #(.TERMS(4)) u_count (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (enable[i / 4][i % 4]),
      .ce     (ce[i / 4][i % 4]),
      .terms  (terms)
    );

    final
      $display("GATE TERMS %m wrapper=u_bank%0d_mem%0d write=%0d clear=%0d accumulate=%0d query=%0d none=%0d",
               i / 4, i % 4, u_count.idle[0], u_count.idle[1], u_count.idle[2], u_count.idle[3], u_count.idle[4]);
  end

endmodule

// line buffers: terms read request, occupancy beat held back
module gate_linebuf_terms (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] enable,
  input logic [3:0] ce,
  input logic [3:0] request,
  input logic       occ_valid,
  input logic       write_allowed,
  input logic       write_done,
  input logic [1:0] write_row
);

  for (genvar i = 0; i < 4; i++) begin : gen_buffer
    logic [2:0] terms;

    assign terms = {occ_valid && !write_done && write_row == 2'(i) && write_allowed,
                    occ_valid && !write_done && write_row == 2'(i) && !write_allowed,
                    request[i]};

    gate_term_counter #(.TERMS(3)) u_count (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (enable[i]),
      .ce     (ce[i]),
      .terms  (terms)
    );

    final
      $display("GATE TERMS %m wrapper=u_linebuf%0d request=%0d beat_held=%0d beat_written=%0d none=%0d",
               i, u_count.idle[0], u_count.idle[1], u_count.idle[2], u_count.idle[3]);
  end

endmodule

// patch table: terms lookup taken, lookup waiting for its take, high beat held by a lookup, high beat
// discarded for a record mismatch, high beat written
module gate_patch_terms (
  input logic clk,
  input logic rst_n,
  input logic enable,
  input logic ce,
  input logic lookup_request,
  input logic lookup_valid,
  input logic lookup_pending,
  input logic patch_valid,
  input logic second,
  input logic match
);

  logic [4:0] terms;

  assign terms = {patch_valid && second && !lookup_pending && match,
                  patch_valid && second && !lookup_pending && !match,
                  patch_valid && second && lookup_pending,
                  lookup_request && !lookup_valid,
                  lookup_request && lookup_valid};

  gate_term_counter #(.TERMS(5)) u_count (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (enable),
    .ce     (ce),
    .terms  (terms)
  );

  final
    for (int w = 0; w < 2; w++)
      $display("GATE TERMS %m wrapper=u_patch_%s lookup_taken=%0d lookup_waiting=%0d beat_held=%0d beat_discarded=%0d beat_written=%0d none=%0d",
               w == 0 ? "lo" : "hi", u_count.idle[0], u_count.idle[1], u_count.idle[2], u_count.idle[3],
               u_count.idle[4], u_count.idle[5]);

endmodule

bind gsu_slice gate_slice_terms u_gate_terms (
  .clk         (clk),
  .rst_n       (rst_n),
  .enable      (clock_enable),
  .ce          (mem_ce),
  .clear_ahead (clear_ahead),
  .head_acc    (head_acc),
  .head_qry    (head_qry),
  .acc_macro   ({head.z[3], head.y[4], head.x[4]}),
  .qry_macro   ({head.qy[1], head.qx[1]}),
  .write_valid (write_valid),
  .write_macro (write_macro)
);

bind gsu_linebuf gate_linebuf_terms u_gate_terms (
  .clk           (clk),
  .rst_n         (rst_n),
  .enable        (clock_enable),
  .ce            (buffer_enable),
  .request       (request_enable),
  .occ_valid     (occ_valid),
  .write_allowed (write_allowed),
  .write_done    (write_done),
  .write_row     (write_row[1:0])
);

bind gsu_patch_table gate_patch_terms u_gate_terms (
  .clk            (clk),
  .rst_n          (rst_n),
  .enable         (clock_enable),
  .ce             (table_enable),
  .lookup_request (lookup_request),
  .lookup_valid   (lookup_valid),
  .lookup_pending (lookup_pending),
  .patch_valid    (patch_valid),
  .second         (second),
  .match          (match)
);
