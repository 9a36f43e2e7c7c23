module gsu_slice_cmd_fifo (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [1:0]  cmd_op,
  input  logic [53:0] cmd_data,
  output logic        overflow,

  output logic        head_valid,
  output logic [1:0]  head_op,
  output logic [53:0] head_data,
  input  logic        pop
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][55:0] slot;
  logic [2:0]             count;
  logic [2:0]             count_next;
  logic [2:0]             tail;
  logic                   full;
  logic                   push;

  assign full = count == 3'(DEPTH);
  assign push = cmd_valid && !full;
  assign overflow = cmd_valid && full;
  assign count_next = count + 3'(push) - 3'(pop);
  assign tail = count - 3'(pop);

  always_ff @(posedge clk)
    if (!rst_n)
      count <= '0;
    else
      count <= count_next;

  // three free entries cover the commands already in flight from the distributor
  always_ff @(posedge clk)
    if (!rst_n)
      cmd_ready <= 1'b0;
    else
      cmd_ready <= count_next < 3'd2;

  // shift register, head in slot 0
  for (genvar i = 0; i < DEPTH; i++) begin : gen_slot
    logic write;

    assign write = push && tail == 3'(i);

    if (i < DEPTH - 1) begin : gen_shift
      always_ff @(posedge clk)
        if (write)
          slot[i] <= {cmd_op, cmd_data};
        else if (pop)
          slot[i] <= slot[i+1];
    end else begin : gen_last
      always_ff @(posedge clk)
        if (write)
          slot[i] <= {cmd_op, cmd_data};
    end
  end

  assign head_valid = count != '0;
  assign head_op = slot[0][55:54];
  assign head_data = slot[0][53:0];

  // assertions wait for a first reset, since inside the top the slice reset is a register that
  // holds any value until the top's own reset reaches it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  head_present: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !pop || head_valid);

endmodule
