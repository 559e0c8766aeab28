// Array processing element

module chol_pe #(
  parameter int LOOP_STAGES = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        enable,
  input  logic [31:0] a_next,
  input  logic [31:0] b_next,
  input  logic [31:0] c_next,
  input  logic        b_own_next,
  input  logic        b_neighbour_next,
  input  logic        c_own_next,
  input  logic [31:0] neighbour_result,
  output logic [31:0] result
);

  // hold the operands while the element idles
  logic gated_clk;

  chol_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  logic [31:0] a_operand;
  logic [31:0] b_operand;
  logic [31:0] c_operand;

  always_ff @(posedge gated_clk) begin
    a_operand <= a_next;
    b_operand <= b_next;
    c_operand <= c_next;
  end

  // operand selects
  logic b_own;
  logic b_neighbour;
  logic c_own;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_own <= 1'b0;
      b_neighbour <= 1'b0;
      c_own <= 1'b0;
    end else begin
      b_own <= b_own_next;
      b_neighbour <= b_neighbour_next;
      c_own <= c_own_next;
    end
  end

  // With one loop stage the running value waits a cycle, so the ring has one slot more than
  // the multiply-add latency and each column of a tile keeps its own slot.
  logic [31:0] running;

  if (LOOP_STAGES == 1) begin : g_loop_stage
    logic [31:0] held;

    always_ff @(posedge clk) begin
      held <= result;
    end

    assign running = held;
  end else begin : g_no_loop_stage
    assign running = result;
  end

  // Take the running value straight from its register, one AO222 level ahead of the
  // multiplier, because the accumulator loop has no spare cycle.
  logic        b_held;
  logic [31:0] b_input;
  logic [31:0] c_input;

  assign b_held = ~b_own & ~b_neighbour;
  assign b_input = ({32{b_own}} & running) | ({32{b_neighbour}} & neighbour_result) | ({32{b_held}} & b_operand);
  assign c_input = ({32{c_own}} & running) | ({32{~c_own}} & c_operand);

  chol_fp_fma u_fma (
    .clk    (clk),
    .a      (a_operand),
    .b      (b_input),
    .c      (c_input),
    .result (result)
  );

endmodule
