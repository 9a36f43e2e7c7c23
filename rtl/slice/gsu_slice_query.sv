module gsu_slice_query
  import gsu_pkg::ENTRY_WIDTH;
  import gsu_pkg::command_t;
  import gsu_pkg::entry_t;
#(
  parameter int DIVIDERS = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        request,
  input  logic                        drained,
  input  command_t                    command,
  output logic                        issue,

  output logic [1:0]                  read_macro,
  output logic [1:0][7:0]             read_address,
  input  logic [7:0][ENTRY_WIDTH-1:0] read_data,

  output logic                        rsp_valid,
  output logic [43:0]                 rsp_data
);

  // cycle of the centroid select, one later when each divider takes both cells
  localparam int TAIL = DIVIDERS == 3 ? 10 : 9;
  localparam int LAST = TAIL + 3;

  logic [LAST:1] valid;
  command_t      side [1:TAIL];

  // cycle 0: even z cell from bank 0, odd z cell from bank 1
  logic [1:0] even_z;

  if (DIVIDERS == 3) begin : gen_every_other
    assign issue = request && drained && !valid[1];
  end else begin : gen_every
    assign issue = request && drained;
  end

  assign even_z = command.qz[2:1] + 2'(command.qz[0]);
  assign read_macro = {command.qy[1], command.qx[1]};
  assign read_address[0] = {even_z, command.qy[4:2], command.qx[4:2]};
  assign read_address[1] = {command.qz[2:1], command.qy[4:2], command.qx[4:2]};

  always_ff @(posedge clk)
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[LAST-1:1], issue};

  always_ff @(posedge clk)
    if (issue)
      side[1] <= command;

  for (genvar k = 2; k <= TAIL; k++) begin : gen_side
    always_ff @(posedge clk)
      if (valid[k-1])
        side[k] <= side[k-1];
  end

  // cycle 1: cell qz in entry 0, cell qz + 1 in entry 1
  logic [1:0][ENTRY_WIDTH-1:0] bank_entry;
  entry_t [1:0]                cell_entry;

  assign bank_entry[0] = read_data[{1'b0, side[1].qy[1], side[1].qx[1]}];
  assign bank_entry[1] = read_data[{1'b1, side[1].qy[1], side[1].qx[1]}];

  always_ff @(posedge clk)
    if (valid[1]) begin
      cell_entry[0] <= side[1].qz[0] ? bank_entry[1] : bank_entry[0];
      cell_entry[1] <= side[1].qz[0] ? bank_entry[0] : bank_entry[1];
    end

  // cycle 2: valid, tag and count checks
  logic [3:0]      next_z_high;
  logic [1:0][7:0] expected_tag;
  logic [1:0]      found [3:TAIL];

  assign next_z_high = side[2].qz[6:3] + 4'(side[2].qz[2:0] == 3'b111);
  assign expected_tag[0] = {side[2].qz[6:3], side[2].qy[6:5], side[2].qx[6:5]};
  assign expected_tag[1] = {next_z_high, side[2].qy[6:5], side[2].qx[6:5]};

  always_ff @(posedge clk)
    if (valid[2]) begin
      found[3][0] <= cell_entry[0].valid && cell_entry[0].tag == expected_tag[0] && cell_entry[0].count != '0;
      found[3][1] <= cell_entry[1].valid && cell_entry[1].tag == expected_tag[1] && cell_entry[1].count != '0;
    end

  for (genvar k = 4; k <= TAIL; k++) begin : gen_found
    always_ff @(posedge clk)
      if (valid[k-1])
        found[k] <= found[k-1];
  end

  // cycles 2 to TAIL - 1: centroid divisions, quotient[c][axis]
  logic [1:0][2:0][12:0] sums;
  logic [1:0][2:0][6:0]  quotient;

  assign sums[0] = {cell_entry[0].sum_z, cell_entry[0].sum_y, cell_entry[0].sum_x};
  assign sums[1] = {cell_entry[1].sum_z, cell_entry[1].sum_y, cell_entry[1].sum_x};

  if (DIVIDERS == 3) begin : gen_shared
    // the second cell enters one cycle after the first, while the read register still holds it
    logic                 second;
    logic [2:0][6:0]      first_quotient;
    logic [2:0][6:0]      divided;

    assign second = valid[3];

    for (genvar axis = 0; axis < 3; axis++) begin : gen_axis
      gsu_slice_divider u_divider (
        .clk      (clk),
        .sum      (second ? sums[1][axis] : sums[0][axis]),
        .count    (second ? cell_entry[1].count : cell_entry[0].count),
        .quotient (divided[axis])
      );
    end

    always_ff @(posedge clk)
      if (valid[TAIL-1])
        first_quotient <= divided;

    assign quotient[0] = first_quotient;
    assign quotient[1] = divided;
  end else begin : gen_own
    for (genvar c = 0; c < 2; c++) begin : gen_cell
      for (genvar axis = 0; axis < 3; axis++) begin : gen_axis
        gsu_slice_divider u_divider (
          .clk      (clk),
          .sum      (sums[c][axis]),
          .count    (cell_entry[c].count),
          .quotient (quotient[c][axis])
        );
      end
    end
  end

  // centroid or own position, in 1/16 voxel
  command_t              last;
  logic [6:0]            last_next_z;
  logic [1:0][2:0][6:0]  coordinate;
  logic [2:0][9:0]       position;
  logic [1:0][2:0][13:0] centroid;
  logic [1:0][2:0][13:0] value;
  logic [2:0]            weight [TAIL+1:TAIL+2];
  logic [1:0]            flags [TAIL+1:LAST];

  assign last = side[TAIL];
  assign last_next_z = last.qz + 7'd1;
  assign coordinate[0] = {last.qz, last.qy, last.qx};
  assign coordinate[1] = {last_next_z, last.qy, last.qx};
  assign position = {last.z, last.y, last.x};

  for (genvar c = 0; c < 2; c++) begin : gen_centroid
    for (genvar axis = 0; axis < 3; axis++) begin : gen_axis
      assign centroid[c][axis] = found[TAIL][c] ? {coordinate[c][axis], quotient[c][axis]} : {position[axis], 4'b0000};
    end
  end

  always_ff @(posedge clk)
    if (valid[TAIL]) begin
      value <= centroid;
      weight[TAIL+1] <= last.wz;
      flags[TAIL+1] <= {found[TAIL][1] && last.wz != '0, found[TAIL][0]};
    end

  // z interpolation, floor(((8 - wz) C0 + wz C1) / 8) = C0 + floor(wz (C1 - C0) / 8)
  logic [2:0][13:0] base [TAIL+2:LAST];
  logic [2:0][14:0] difference;
  logic [2:0][13:0] step;
  logic [2:0][13:0] interpolated;

  always_ff @(posedge clk)
    if (valid[TAIL+1]) begin
      base[TAIL+2] <= value[0];
      weight[TAIL+2] <= weight[TAIL+1];
      flags[TAIL+2] <= flags[TAIL+1];
      for (int axis = 0; axis < 3; axis++)
        difference[axis] <= {1'b0, value[1][axis]} - {1'b0, value[0][axis]};
    end

  // the product is taken modulo 2^17 and its upper 14 bits add modulo 2^14, which
  // is exact because the interpolated value lies between C0 and C1
  always_ff @(posedge clk)
    if (valid[TAIL+2]) begin
      base[LAST] <= base[TAIL+2];
      flags[LAST] <= flags[TAIL+2];
      for (int axis = 0; axis < 3; axis++)
        step[axis] <= 14'((17'(weight[TAIL+2]) * {{2{difference[axis][14]}}, difference[axis]}) >> 3);
    end

  for (genvar axis = 0; axis < 3; axis++) begin : gen_interpolate
    assign interpolated[axis] = base[LAST][axis] + step[axis];
  end

  // response
  always_ff @(posedge clk)
    if (!rst_n)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= valid[LAST];

  always_ff @(posedge clk)
    if (!rst_n || valid[LAST])
      rsp_data <= rst_n ? {flags[LAST], interpolated} : '0;

  // assertions wait for a first reset, since inside the top the slice reset is a register that
  // holds any value until the top's own reset reaches it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  issue_drained: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !issue || drained);

endmodule
