module gsu_slice_accum
  import gsu_pkg::ENTRY_WIDTH;
  import gsu_pkg::entry_t;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        request,
  input  logic [29:0]                 point,
  output logic                        issue,
  input  logic                        clear_start,
  input  logic                        clear_write,
  input  logic                        query_read_valid,
  input  logic [1:0]                  query_read_macro,

  output logic [7:0]                  read_select,
  output logic [7:0]                  read_address,
  input  logic [7:0][ENTRY_WIDTH-1:0] read_data,

  output logic [1:0]                  write_valid,
  output logic [1:0][2:0]             write_macro,
  output logic [1:0][7:0]             write_address,
  output logic [1:0][ENTRY_WIDTH-1:0] write_entry,

  output logic                        drained,
  output logic                        drop_conflict,
  output logic                        drop_full
);

  // point fields, bit 3 of x and y chose the slice
  // verilator lint_off UNUSEDSIGNAL
  logic [9:0]  x;
  logic [9:0]  y;
  // verilator lint_on UNUSEDSIGNAL
  logic [9:0]  z;
  logic [10:0] key;
  logic [7:0]  tag;

  assign x = point[9:0];
  assign y = point[19:10];
  assign z = point[29:20];
  assign key = {z[3], y[4], x[4], z[5:4], y[7:5], x[7:5]};
  assign tag = {z[9:6], y[9:8], x[9:8]};

  logic             stage_valid;
  logic [10:0]      stage_key;
  logic [7:0]       stage_tag;
  logic [2:0]       stage_offset_x;
  logic [2:0]       stage_offset_y;
  logic [2:0]       stage_offset_z;
  logic [7:0]       select_macro;
  logic             select_update;
  logic             select_forward;
  entry_t           forward_entry;

  logic             update_valid;
  logic [10:0]      update_key;
  entry_t           update_entry;

  logic [1:0]       buffer_valid;
  logic [1:0][10:0] buffer_key;
  entry_t [1:0]     buffer_entry;

  // three slots hold the two buffer entries, so the update register always has a free slot to move
  // into and only the slot pointers wait for this cycle's writes and forwards
  logic [2:0]       slot_oldest;
  logic [2:0]       slot_newest;
  logic [2:0]       slot_spare;
  logic [2:0]       slot_valid;
  logic [2:0][10:0] slot_key;
  entry_t [2:0]     slot_entry;

  // cycle 0 compares
  logic       match_stage;
  logic       match_update;
  logic [2:0] match_slot;
  logic [1:0] match_buffer;
  logic       hit;
  logic       forward;
  logic       stall;

  assign match_stage = stage_valid && stage_key == key;
  assign match_update = update_valid && update_key == key;

  // slots are compared where they are, keeping the slot pointers off the compare
  assign slot_valid = ({3{buffer_valid[0]}} & slot_oldest) | ({3{buffer_valid[1]}} & slot_newest);

  for (genvar s = 0; s < 3; s++) begin : gen_match
    assign match_slot[s] = slot_valid[s] && slot_key[s] == key;
  end

  assign match_buffer[0] = (match_slot & slot_oldest) != '0;
  assign match_buffer[1] = (match_slot & slot_newest) != '0;
  assign hit = match_stage || match_update || match_slot != '0;
  assign forward = !match_stage && (match_update || match_slot != '0);

  // a full buffer writes its oldest entry first when the point needs that macro
  logic oldest_waits;

  assign oldest_waits = buffer_valid[1] && buffer_key[0][10:8] == key[10:8];
  assign stall = !hit && oldest_waits;
  assign issue = request && !stall;

  logic read_valid;

  assign read_valid = request && !oldest_waits && !hit;
  assign read_select = read_valid ? 8'd1 << key[10:8] : 8'd0;
  assign read_address = key[7:0];

  // forwarded slot
  logic [ENTRY_WIDTH-1:0] slot_forward;

  always_comb begin
    slot_forward = '0;
    for (int s = 0; s < 3; s++)
      slot_forward = slot_forward | ({ENTRY_WIDTH{match_slot[s]}} & slot_entry[s]);
  end

  // cycle 1 registers
  always_ff @(posedge clk)
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= issue;

  // loaded for a held point too, which keeps issue out of the enable
  // nothing reads these without stage_valid
  always_ff @(posedge clk)
    if (request) begin
      stage_key <= key;
      stage_tag <= tag;
      stage_offset_x <= x[2:0];
      stage_offset_y <= y[2:0];
      stage_offset_z <= z[2:0];
      select_update <= match_stage;
      select_forward <= forward;
      select_macro <= hit ? 8'd0 : 8'd1 << key[10:8];
    end

  always_ff @(posedge clk)
    if (request)
      forward_entry <= match_update ? update_entry : entry_t'(slot_forward);

  // entry select
  logic [ENTRY_WIDTH-1:0] selected;
  entry_t                 current;

  always_comb begin
    selected = ({ENTRY_WIDTH{select_update}} & update_entry) | ({ENTRY_WIDTH{select_forward}} & forward_entry);
    for (int m = 0; m < 8; m++)
      selected = selected | ({ENTRY_WIDTH{select_macro[m]}} & read_data[m]);
  end

  assign current = entry_t'(selected);

  // allocate, add or drop
  logic   tag_hit;
  logic   full;
  entry_t result;

  assign tag_hit = current.tag == stage_tag;
  assign full = current.count == '1;

  always_comb begin
    result = current;
    if (!current.valid) begin
      result.valid = 1'b1;
      result.tag = stage_tag;
      result.count = 10'd1;
      result.sum_x = 13'(stage_offset_x);
      result.sum_y = 13'(stage_offset_y);
      result.sum_z = 13'(stage_offset_z);
    end else if (tag_hit && !full) begin
      result.count = current.count + 10'd1;
      result.sum_x = current.sum_x + 13'(stage_offset_x);
      result.sum_y = current.sum_y + 13'(stage_offset_y);
      result.sum_z = current.sum_z + 13'(stage_offset_z);
    end
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      drop_conflict <= 1'b0;
      drop_full <= 1'b0;
    end else begin
      drop_conflict <= stage_valid && !clear_start && current.valid && !tag_hit;
      drop_full <= stage_valid && !clear_start && current.valid && tag_hit && full;
    end

  // update register
  logic update_taken;
  logic update_move;

  always_ff @(posedge clk)
    if (!rst_n)
      update_valid <= 1'b0;
    else
      update_valid <= stage_valid && !clear_start;

  always_ff @(posedge clk)
    if (stage_valid) begin
      update_key <= stage_key;
      update_entry <= result;
    end

  // the next point supersedes the update register when it takes it
  assign update_taken = (stage_valid && select_update) || (issue && match_update && !match_stage);
  assign update_move = update_valid && !update_taken && !clear_start;

  // write buffer, oldest in entry 0
  // the banks block a write with the same terms, repeated here so that synthesis sees the whole
  // compare path in one module
  logic       same_macro;
  logic [1:0] write_held;
  logic [1:0] write_done;
  logic [1:0] leave;
  logic [1:0] keep;

  assign same_macro = buffer_key[0][10:8] == buffer_key[1][10:8];

  for (genvar i = 0; i < 2; i++) begin : gen_done
    assign write_held[i] = clear_write || (query_read_valid && query_read_macro == buffer_key[i][9:8]);
    assign write_done[i] = buffer_valid[i] && (i == 0 || !same_macro) && !write_held[i]
      && !(read_valid && key[10:8] == buffer_key[i][10:8]);
  end

  assign leave = write_done | ({2{issue}} & match_buffer);
  assign keep = buffer_valid & ~leave;

  always_ff @(posedge clk)
    if (!rst_n)
      buffer_valid <= '0;
    else begin
      buffer_valid[0] <= !clear_start && (keep != '0 || update_move);
      buffer_valid[1] <= !clear_start && (keep == 2'b11 || (keep != '0 && update_move));
    end

  // buffer slots
  for (genvar s = 0; s < 3; s++) begin : gen_slot
    always_ff @(posedge clk)
      if (update_valid && slot_spare[s]) begin
        slot_key[s] <= update_key;
        slot_entry[s] <= update_entry;
      end
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      slot_oldest <= 3'b001;
      slot_newest <= 3'b010;
      slot_spare <= 3'b100;
    end else if (!keep[0]) begin
      slot_oldest <= keep[1] ? slot_newest : slot_spare;
      slot_newest <= keep[1] ? slot_spare : slot_newest;
      slot_spare <= slot_oldest;
    end else if (!keep[1]) begin
      slot_newest <= slot_spare;
      slot_spare <= slot_newest;
    end

  always_comb begin
    buffer_key = '0;
    buffer_entry = '0;
    for (int s = 0; s < 3; s++) begin
      buffer_key[0] = buffer_key[0] | ({11{slot_oldest[s]}} & slot_key[s]);
      buffer_key[1] = buffer_key[1] | ({11{slot_newest[s]}} & slot_key[s]);
      buffer_entry[0] = buffer_entry[0] | ({ENTRY_WIDTH{slot_oldest[s]}} & slot_entry[s]);
      buffer_entry[1] = buffer_entry[1] | ({ENTRY_WIDTH{slot_newest[s]}} & slot_entry[s]);
    end
  end

  assign write_valid = buffer_valid;
  assign write_macro[0] = buffer_key[0][10:8];
  assign write_macro[1] = buffer_key[1][10:8];
  assign write_address[0] = buffer_key[0][7:0];
  assign write_address[1] = buffer_key[1][7:0];
  assign write_entry = buffer_entry;

  assign drained = !stage_valid && !update_valid && !buffer_valid[0];

  // assertions wait for a first reset, since inside the top the slice reset is a register that
  // holds any value until the top's own reset reaches it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  // pipeline invariants
  buffer_never_overflows: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(keep == 2'b11 && update_move));
  buffer_in_order: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !buffer_valid[1] || buffer_valid[0]);
  buffer_keys_differ: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !buffer_valid[1] || buffer_key[0] != buffer_key[1]);
  update_not_buffered_0: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(update_valid && buffer_valid[0]) || update_key != buffer_key[0]);
  update_not_buffered_1: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(update_valid && buffer_valid[1]) || update_key != buffer_key[1]);
  stage_not_buffered_0: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(stage_valid && buffer_valid[0]) || stage_key != buffer_key[0]);
  stage_not_buffered_1: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(stage_valid && buffer_valid[1]) || stage_key != buffer_key[1]);
  slot_match_unique: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0(match_slot));
  slots_distinct: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (slot_oldest | slot_newest | slot_spare) == 3'b111);

endmodule
