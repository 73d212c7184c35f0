module spgemm_fp_mul #(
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

  logic                  a_zero;
  logic                  b_zero;
  logic                  a_infinity;
  logic                  b_infinity;
  logic                  a_nan;
  logic                  b_nan;
  logic [23:0]           a_mantissa;
  logic [23:0]           b_mantissa;
  logic [9:0]            exponent_sum;

  logic                  clock_control;
  logic                  clock_first;
  logic                  clock_second;
  logic                  clock_third;

  logic                  first_valid;
  logic                  first_sign;
  logic                  first_nan;
  logic                  first_infinity;
  logic                  first_zero;
  logic [9:0]            first_exponent;
  logic [31:0]           first_low;
  logic [31:0]           first_middle;
  logic [31:0]           first_high;
  logic [SIDE_WIDTH-1:0] first_side;

  logic [47:0]           product;
  logic                  product_high;
  logic [23:0]           mantissa;
  logic                  guard;
  logic                  sticky;

  logic                  second_valid;
  logic                  second_sign;
  logic                  second_nan;
  logic                  second_infinity;
  logic                  second_zero;
  logic [9:0]            second_exponent;
  logic [23:0]           second_mantissa;
  logic                  second_guard;
  logic                  second_sticky;
  logic [SIDE_WIDTH-1:0] second_side;

  logic                  round_up;
  logic [24:0]           rounded;
  logic [9:0]            exponent_final;
  logic                  flush;
  logic                  overflow;
  logic [31:0]           packed_result;

  logic                  third_valid;
  logic [31:0]           third_result;
  logic [SIDE_WIDTH-1:0] third_side;

  // operand decode
  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_infinity = (a[30:23] == 8'hff) & (a[22:0] == 23'd0);
  assign b_infinity = (b[30:23] == 8'hff) & (b[22:0] == 23'd0);
  assign a_nan = (a[30:23] == 8'hff) & (a[22:0] != 23'd0);
  assign b_nan = (b[30:23] == 8'hff) & (b[22:0] != 23'd0);
  assign a_mantissa = {1'b1, a[22:0]};
  assign b_mantissa = {1'b1, b[22:0]};
  assign exponent_sum = {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;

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

  // stage 1: three partial products of 24 x 8 bits
  always_ff @(posedge clock_control) begin
    if (rst) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= in_valid;
    end
  end

  always_ff @(posedge clock_first) begin
    first_sign <= a[31] ^ b[31];
    first_nan <= a_nan | b_nan | (a_infinity & b_zero) | (b_infinity & a_zero);
    first_infinity <= a_infinity | b_infinity;
    first_zero <= a_zero | b_zero;
    first_exponent <= exponent_sum;
    first_low <= a_mantissa * b_mantissa[7:0];
    first_middle <= a_mantissa * b_mantissa[15:8];
    first_high <= a_mantissa * b_mantissa[23:16];
    first_side <= in_side;
  end

  // stage 2: product sum and normalize
  assign product = {16'd0, first_low} + {8'd0, first_middle, 8'd0} + {first_high, 16'd0};
  assign product_high = product[47];
  assign mantissa = product_high ? product[47:24] : product[46:23];
  assign guard = product_high ? product[23] : product[22];
  assign sticky = product_high ? (product[22:0] != 23'd0) : (product[21:0] != 22'd0);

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
    second_zero <= first_zero;
    second_exponent <= first_exponent + {9'd0, product_high};
    second_mantissa <= mantissa;
    second_guard <= guard;
    second_sticky <= sticky;
    second_side <= first_side;
  end

  // stage 3: round
  assign round_up = second_guard & (second_sticky | second_mantissa[0]);
  assign rounded = {1'b0, second_mantissa} + {24'd0, round_up};
  assign exponent_final = second_exponent + {9'd0, rounded[24]};

  // tininess is judged on the rounded exponent, so a product that rounds up to 2^-126 stays normal
  assign flush = exponent_final[9] | (exponent_final == 10'd0);
  assign overflow = ~exponent_final[9] & (exponent_final[8:0] >= 9'd255);

  always_comb begin
    if (second_nan) begin
      packed_result = 32'h7fc00000;
    end else if (second_infinity | (overflow & ~second_zero)) begin
      packed_result = {second_sign, 8'hff, 23'd0};
    end else if (second_zero | flush) begin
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
