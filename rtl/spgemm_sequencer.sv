module spgemm_sequencer #(
  parameter int LEAVES = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              aq_valid,
  output logic              aq_ready,
  input  logic [63:0]       aq_data,
  input  logic              aq_last,
  output logic [LEAVES-1:0] task_valid,
  output logic [LEAVES-1:0] task_empty,
  output logic [31:0]       task_row,
  output logic [31:0]       task_scale,
  input  logic [LEAVES-1:0] task_credit,
  output logic              event_long_row,
  output logic              event_reserved_index
);

  logic [3:0]        position;
  logic              long_row;
  logic [2:0]        credit [LEAVES];
  logic [LEAVES-1:0] has_credit;
  logic [LEAVES-1:0] need;
  logic [LEAVES-1:0] empty_mask;
  logic              reserved;
  logic              full;
  logic              deal;
  logic              take;
  logic              control_clock;
  logic              task_clock;

  // beat decode
  assign reserved = &aq_data[63:32];
  assign full = position == 4'(LEAVES);
  assign deal = ~reserved & ~full;

  always_comb begin
    for (int i = 0; i < LEAVES; i++) begin
      has_credit[i] = credit[i] != 3'd0;
      empty_mask[i] = aq_last & ((4'(i) > position) | ((4'(i) == position) & ~deal));
      need[i] = (deal & (4'(i) == position)) | empty_mask[i];
    end
  end

  assign aq_ready = &(~need | has_credit);
  assign take = aq_valid & aq_ready;

  // clock gates
  spgemm_clock_gate control_gate (
    .clk_in      (clk),
    .enable      (rst | aq_valid | (|task_valid) | (|task_credit) | event_long_row | event_reserved_index),
    .test_enable (scan_en),
    .clk_out     (control_clock)
  );

  spgemm_clock_gate task_gate (
    .clk_in      (clk),
    .enable      (take & deal),
    .test_enable (scan_en),
    .clk_out     (task_clock)
  );

  // row position and errors
  always_ff @(posedge control_clock) begin
    if (rst) begin
      position <= 4'd0;
      long_row <= 1'b0;
      task_valid <= '0;
      task_empty <= '0;
      event_long_row <= 1'b0;
      event_reserved_index <= 1'b0;
    end
    else begin
      if (take & aq_last)
        position <= 4'd0;
      else if (take & deal)
        position <= position + 4'd1;
      if (take & aq_last)
        long_row <= 1'b0;
      else if (take & ~reserved & full)
        long_row <= 1'b1;
      task_valid <= take ? need : '0;
      task_empty <= take ? empty_mask : '0;
      event_long_row <= take & ~reserved & full & ~long_row;
      event_reserved_index <= take & reserved & ~aq_last;
    end
  end

  // task credits
  always_ff @(posedge control_clock) begin
    for (int i = 0; i < LEAVES; i++) begin
      if (rst)
        credit[i] <= 3'd4;
      else
        credit[i] <= credit[i] - {2'd0, take & need[i]} + {2'd0, task_credit[i]};
    end
  end

  // task operands
  always_ff @(posedge task_clock) begin
    task_row <= aq_data[63:32];
    task_scale <= aq_data[31:0];
  end

endmodule
