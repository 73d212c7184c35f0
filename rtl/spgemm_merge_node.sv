module spgemm_merge_node #(
  parameter int LINK_DEPTH = 8,
  parameter int OUT_CREDITS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        left_valid,
  input  logic        left_last,
  input  logic [31:0] left_index,
  input  logic [31:0] left_value,
  output logic        left_credit,

  input  logic        right_valid,
  input  logic        right_last,
  input  logic [31:0] right_index,
  input  logic [31:0] right_value,
  output logic        right_credit,

  output logic        out_valid,
  output logic        out_last,
  output logic [31:0] out_index,
  output logic [31:0] out_value,
  input  logic        out_credit
);

  localparam int CREDIT_WIDTH = $clog2(OUT_CREDITS + 1);

  logic                    clock_node;
  logic                    clock_select;
  logic                    node_enable;

  logic                    left_head_valid;
  logic                    left_head_last;
  logic [31:0]             left_head_index;
  logic [31:0]             left_head_value;
  logic                    right_head_valid;
  logic                    right_head_last;
  logic [31:0]             right_head_index;
  logic [31:0]             right_head_value;

  logic [CREDIT_WIDTH-1:0] credit_count;
  logic                    credit_available;
  logic [CREDIT_WIDTH-1:0] credit_next;

  logic                    index_less;
  logic                    index_greater;
  logic                    index_equal;
  logic                    both_last;
  logic                    left_first;
  logic                    right_first;
  logic                    keys_equal;
  logic                    fire;
  logic                    left_pop;
  logic                    right_pop;

  logic                    select_valid;
  logic                    select_last;
  logic [31:0]             select_index;
  logic [31:0]             select_a;
  logic [31:0]             select_b;

  // clock gates
  assign node_enable = left_head_valid | right_head_valid | select_valid | out_credit | rst;

  spgemm_clock_gate gate_node (
    .clk_in      (clk),
    .enable      (node_enable),
    .test_enable (scan_en),
    .clk_out     (clock_node)
  );

  spgemm_clock_gate gate_select (
    .clk_in      (clk),
    .enable      (fire | rst),
    .test_enable (scan_en),
    .clk_out     (clock_select)
  );

  // input links
  spgemm_link_fifo #(
    .DEPTH (LINK_DEPTH)
  ) left_fifo (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (left_valid),
    .in_last     (left_last),
    .in_index    (left_index),
    .in_value    (left_value),
    .pop         (left_pop),
    .head_valid  (left_head_valid),
    .head_last   (left_head_last),
    .head_index  (left_head_index),
    .head_value  (left_head_value),
    .credit      (left_credit)
  );

  spgemm_link_fifo #(
    .DEPTH (LINK_DEPTH)
  ) right_fifo (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (right_valid),
    .in_last     (right_last),
    .in_index    (right_index),
    .in_value    (right_value),
    .pop         (right_pop),
    .head_valid  (right_head_valid),
    .head_last   (right_head_last),
    .head_index  (right_head_index),
    .head_value  (right_head_value),
    .credit      (right_credit)
  );

  // compare heads
  assign index_less = left_head_index < right_head_index;
  assign index_greater = left_head_index > right_head_index;
  assign index_equal = left_head_index == right_head_index;
  assign both_last = left_head_last & right_head_last;
  assign left_first = ~left_head_last & (right_head_last | index_less);
  assign right_first = ~right_head_last & (left_head_last | index_greater);
  assign keys_equal = both_last | (~left_head_last & ~right_head_last & index_equal);

  assign fire = left_head_valid & right_head_valid & credit_available;
  assign left_pop = fire & ~right_first;
  assign right_pop = fire & ~left_first;

  // parent credits
  assign credit_next = credit_count - CREDIT_WIDTH'(fire) + CREDIT_WIDTH'(out_credit);

  always_ff @(posedge clock_node) begin
    if (rst) begin
      credit_count <= CREDIT_WIDTH'(OUT_CREDITS);
      credit_available <= 1'b1;
    end else begin
      credit_count <= credit_next;
      credit_available <= credit_next != CREDIT_WIDTH'(0);
    end
  end

  // select register
  // an unpaired element is added to -0 so that it takes the same three stages as a sum; every
  // value that reaches a node (flushed, canonical NaN, either zero) comes back unchanged
  always_ff @(posedge clock_node) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= fire;
    end
  end

  always_ff @(posedge clock_select) begin
    select_last <= both_last;
    select_index <= right_first ? right_head_index : left_head_index;
    select_a <= right_first ? right_head_value : left_head_value;
    select_b <= keys_equal ? right_head_value : 32'h80000000;
  end

  // adder and output link
  spgemm_fp_add #(
    .SIDE_WIDTH (33)
  ) adder (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (select_valid),
    .a         (select_a),
    .b         (select_b),
    .in_side   ({select_last, select_index}),
    .out_valid (out_valid),
    .result    (out_value),
    .out_side  ({out_last, out_index}),
    .busy      ()
  );

endmodule
