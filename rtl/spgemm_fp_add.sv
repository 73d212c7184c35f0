module spgemm_fp_add #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [31:0]           a,
  input  logic [31:0]           b,
  input  logic [SIDE_WIDTH-1:0] in_side,
  output logic                  out_valid,
  output logic [31:0]           result,
  output logic [SIDE_WIDTH-1:0] out_side,
  output logic                  busy
);

  logic                  a_infinity;
  logic                  b_infinity;
  logic                  a_nan;
  logic                  b_nan;
  logic                  swap;
  logic [31:0]           larger;
  logic [31:0]           smaller;
  logic [7:0]            difference_ab;
  logic [7:0]            difference_ba;

  logic                  clock_control;
  logic                  clock_first;
  logic                  clock_second;
  logic                  clock_third;

  logic                  first_valid;
  logic                  first_sign;
  logic                  first_subtract;
  logic                  first_nan;
  logic                  first_infinity;
  logic                  first_infinity_sign;
  logic                  first_zero_sign;
  logic [7:0]            first_exponent;
  logic [7:0]            first_difference;
  logic [23:0]           first_larger;
  logic [23:0]           first_smaller;
  logic [SIDE_WIDTH-1:0] first_side;

  logic [4:0]            shift;
  logic [50:0]           shifted;
  logic [26:0]           aligned;
  logic [27:0]           addend;
  logic [27:0]           sum;

  logic                  second_valid;
  logic                  second_sign;
  logic                  second_nan;
  logic                  second_infinity;
  logic                  second_infinity_sign;
  logic                  second_zero_sign;
  logic [7:0]            second_exponent;
  logic [27:0]           second_sum;
  logic [SIDE_WIDTH-1:0] second_side;

  logic [4:0]            leading;
  logic [27:0]           normalized;
  logic [23:0]           mantissa;
  logic                  guard;
  logic                  sticky;
  logic                  round_up;
  logic [24:0]           rounded;
  logic [9:0]            exponent;
  logic [9:0]            exponent_final;
  logic                  flush;
  logic                  overflow;
  logic [31:0]           packed_result;

  logic                  third_valid;
  logic [31:0]           third_result;
  logic [SIDE_WIDTH-1:0] third_side;

  // operand decode
  assign a_infinity = (a[30:23] == 8'hff) & (a[22:0] == 23'd0);
  assign b_infinity = (b[30:23] == 8'hff) & (b[22:0] == 23'd0);
  assign a_nan = (a[30:23] == 8'hff) & (a[22:0] != 23'd0);
  assign b_nan = (b[30:23] == 8'hff) & (b[22:0] != 23'd0);

  // order by magnitude
  assign swap = a[30:0] < b[30:0];
  assign larger = swap ? b : a;
  assign smaller = swap ? a : b;
  assign difference_ab = a[30:23] - b[30:23];
  assign difference_ba = b[30:23] - a[30:23];

  // clock gates
  // each stage loads only behind a valid element, so idle stages hold their operands
  spgemm_clock_gate gate_control (
    .clk_in      (clk),
    .enable      (in_valid | busy | rst),
    .test_enable (scan_en),
    .clk_out     (clock_control)
  );

  spgemm_clock_gate gate_first (
    .clk_in      (clk),
    .enable      (in_valid | rst),
    .test_enable (scan_en),
    .clk_out     (clock_first)
  );

  spgemm_clock_gate gate_second (
    .clk_in      (clk),
    .enable      (first_valid | rst),
    .test_enable (scan_en),
    .clk_out     (clock_second)
  );

  spgemm_clock_gate gate_third (
    .clk_in      (clk),
    .enable      (second_valid | rst),
    .test_enable (scan_en),
    .clk_out     (clock_third)
  );

  // stage 1: compare and swap
  always_ff @(posedge clock_control) begin
    if (rst) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= in_valid;
    end
  end

  always_ff @(posedge clock_first) begin
    first_sign <= larger[31];
    first_subtract <= a[31] ^ b[31];
    first_nan <= a_nan | b_nan | (a_infinity & b_infinity & (a[31] ^ b[31]));
    first_infinity <= a_infinity | b_infinity;
    first_infinity_sign <= a_infinity ? a[31] : b[31];
    first_zero_sign <= a[31] & b[31];
    first_exponent <= larger[30:23];
    first_difference <= swap ? difference_ba : difference_ab;
    first_larger <= (larger[30:23] == 8'd0) ? 24'd0 : {1'b1, larger[22:0]};
    first_smaller <= (smaller[30:23] == 8'd0) ? 24'd0 : {1'b1, smaller[22:0]};
    first_side <= in_side;
  end

  // stage 2: align and add
  assign shift = (first_difference > 8'd27) ? 5'd27 : first_difference[4:0];
  assign shifted = {first_smaller, 27'd0} >> shift;
  assign aligned = {shifted[50:25], shifted[24:0] != 25'd0};
  assign addend = first_subtract ? ~{1'b0, aligned} : {1'b0, aligned};
  assign sum = {1'b0, first_larger, 3'b000} + addend + {27'd0, first_subtract};

  always_ff @(posedge clock_control) begin
    if (rst) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clock_second) begin
    second_sign <= first_sign;
    second_nan <= first_nan;
    second_infinity <= first_infinity;
    second_infinity_sign <= first_infinity_sign;
    second_zero_sign <= first_zero_sign;
    second_exponent <= first_exponent;
    second_sum <= sum;
    second_side <= first_side;
  end

  // stage 3: normalize and round
  always_comb begin
    leading = 5'd27;
    for (int i = 0; i < 28; i++) begin
      if (second_sum[i]) begin
        leading = 5'(27 - i);
      end
    end
  end

  assign normalized = second_sum << leading;
  assign mantissa = normalized[27:4];
  assign guard = normalized[3];
  assign sticky = normalized[2:0] != 3'd0;
  assign round_up = guard & (sticky | mantissa[0]);
  assign rounded = {1'b0, mantissa} + {24'd0, round_up};
  assign exponent = {2'b00, second_exponent} + 10'd1 - {5'd0, leading};
  assign exponent_final = exponent + {9'd0, rounded[24]};

  // a sum below 2^-126 is exact, so flushing before or after rounding agree here
  assign flush = exponent_final[9] | (exponent_final == 10'd0);
  assign overflow = ~exponent_final[9] & (exponent_final[8:0] >= 9'd255);

  always_comb begin
    if (second_nan) begin
      packed_result = 32'h7fc00000;
    end else if (second_infinity) begin
      packed_result = {second_infinity_sign, 8'hff, 23'd0};
    end else if (second_sum == 28'd0) begin
      packed_result = {second_zero_sign, 31'd0};
    end else if (overflow) begin
      packed_result = {second_sign, 8'hff, 23'd0};
    end else if (flush) begin
      packed_result = {second_sign, 31'd0};
    end else begin
      packed_result = {second_sign, exponent_final[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clock_control) begin
    if (rst) begin
      third_valid <= 1'b0;
    end else begin
      third_valid <= second_valid;
    end
  end

  always_ff @(posedge clock_third) begin
    third_result <= packed_result;
    third_side <= second_side;
  end

  assign out_valid = third_valid;
  assign result = third_result;
  assign out_side = third_side;
  assign busy = first_valid | second_valid | third_valid;

endmodule
