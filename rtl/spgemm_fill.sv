module spgemm_fill #(
  parameter int LEAVES = 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     b_fill_valid,
  output logic                     b_fill_ready,
  input  logic [255:0]             b_fill_data,
  input  logic [2:0]               b_fill_leaf,
  input  logic [2:0]               b_fill_slot,
  input  logic [2:0]               b_fill_count,
  input  logic                     b_fill_last,
  input  logic                     b_fill_end,

  output logic [LEAVES-1:0]        fill_valid,
  output logic [LEAVES-1:0][2:0]   fill_slot,
  output logic [LEAVES-1:0][7:0]   fill_slot_select,
  output logic [LEAVES-1:0][255:0] fill_data,
  output logic [LEAVES-1:0][2:0]   fill_count,
  output logic [LEAVES-1:0]        fill_last,
  output logic [LEAVES-1:0]        fill_end,

  output logic                     stray_bad_leaf
);

  logic         ready;
  logic         accept;
  logic         north_valid;
  logic [255:0] north_data;
  logic [2:0]   north_leaf;
  logic [2:0]   north_slot;
  logic [2:0]   north_count;
  logic         north_last;
  logic         north_end;
  logic         north_bad_leaf;
  logic [7:0]   north_slot_select;
  logic         clock_north_control;
  logic         clock_north_data;
  logic         clock_leaf_control;

  // ready stays high outside reset
  always_ff @(posedge clk) begin
    ready <= ~rst;
  end

  assign b_fill_ready = ready & ~rst;
  assign accept = b_fill_valid & b_fill_ready;

  // north register
  spgemm_clock_gate gate_north_control (
    .clk_in      (clk),
    .enable      (b_fill_valid | north_valid | rst),
    .test_enable (scan_en),
    .clk_out     (clock_north_control)
  );

  spgemm_clock_gate gate_north_data (
    .clk_in      (clk),
    .enable      (b_fill_valid | rst),
    .test_enable (scan_en),
    .clk_out     (clock_north_data)
  );

  always_ff @(posedge clock_north_control) begin
    if (rst) begin
      north_valid <= 1'b0;
    end else begin
      north_valid <= accept;
    end
  end

  always_ff @(posedge clock_north_data) begin
    north_data <= b_fill_data;
    north_leaf <= b_fill_leaf;
    north_slot <= b_fill_slot;
    north_count <= b_fill_count;
    north_last <= b_fill_last;
    north_end <= b_fill_end;
  end

  assign north_bad_leaf = {1'b0, north_leaf} >= 4'(LEAVES);

  // slot decoded ahead of the channel register
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      north_slot_select[s] = north_slot == 3'(s);
    end
  end

  // channel valids and stray pulse
  spgemm_clock_gate gate_leaf_control (
    .clk_in      (clk),
    .enable      (north_valid | (|fill_valid) | stray_bad_leaf | rst),
    .test_enable (scan_en),
    .clk_out     (clock_leaf_control)
  );

  always_ff @(posedge clock_leaf_control) begin
    if (rst) begin
      fill_valid <= '0;
      stray_bad_leaf <= 1'b0;
    end else begin
      for (int i = 0; i < LEAVES; i++) begin
        fill_valid[i] <= north_valid & (north_leaf == 3'(i));
      end
      stray_bad_leaf <= north_valid & north_bad_leaf;
    end
  end

  // channel registers
  for (genvar i = 0; i < LEAVES; i++) begin : channel
    logic         clock_channel;
    logic [255:0] data;
    logic [2:0]   slot;
    logic [7:0]   slot_select;
    logic [2:0]   count;
    logic         last;
    logic         row_end;

    spgemm_clock_gate gate_channel (
      .clk_in      (clk),
      .enable      ((north_valid & (north_leaf == 3'(i))) | rst),
      .test_enable (scan_en),
      .clk_out     (clock_channel)
    );

    always_ff @(posedge clock_channel) begin
      data <= north_data;
      slot <= north_slot;
      slot_select <= north_slot_select;
      count <= north_count;
      last <= north_last;
      row_end <= north_end;
    end

    assign fill_data[i] = data;
    assign fill_slot[i] = slot;
    assign fill_slot_select[i] = slot_select;
    assign fill_count[i] = count;
    assign fill_last[i] = last;
    assign fill_end[i] = row_end;
  end

endmodule
