module spgemm_thru (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  logic         valid_first;
  logic         valid_second;
  logic [511:0] data_first;
  logic [511:0] data_second;
  logic         valid_clock;
  logic         first_clock;
  logic         second_clock;
  logic         third_clock;

  // clock gates
  spgemm_clock_gate valid_gate (
    .clk_in      (clk),
    .enable      (in_valid | valid_first | valid_second | out_valid | rst),
    .test_enable (scan_en),
    .clk_out     (valid_clock)
  );

  spgemm_clock_gate first_gate (
    .clk_in      (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .clk_out     (first_clock)
  );

  spgemm_clock_gate second_gate (
    .clk_in      (clk),
    .enable      (valid_first),
    .test_enable (scan_en),
    .clk_out     (second_clock)
  );

  spgemm_clock_gate third_gate (
    .clk_in      (clk),
    .enable      (valid_second),
    .test_enable (scan_en),
    .clk_out     (third_clock)
  );

  // valid chain
  always_ff @(posedge valid_clock) begin
    valid_first <= in_valid;
    valid_second <= valid_first;
    out_valid <= valid_second;
  end

  // data stages
  always_ff @(posedge first_clock) begin
    data_first <= in_data;
  end

  always_ff @(posedge second_clock) begin
    data_second <= data_first;
  end

  always_ff @(posedge third_clock) begin
    out_data <= data_second;
  end

endmodule
