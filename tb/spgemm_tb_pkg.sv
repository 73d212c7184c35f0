`timescale 1ns / 1ps

package spgemm_tb_pkg;

  localparam bit [31:0] CANONICAL_NAN = 32'h7FC00000;
  localparam bit [31:0] RESERVED_INDEX = 32'hFFFFFFFF;

  function automatic bit is_nan(bit [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] != 0;
  endfunction

  function automatic bit is_infinity(bit [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] == 0;
  endfunction

  // subnormal operands read as zero
  function automatic bit is_zero(bit [31:0] x);
    return x[30:23] == 8'h00;
  endfunction

  // value = magnitude * 2^exponent, rounded to nearest even with an unbounded
  // exponent, then flushed below 2^-126 and saturated to infinity
  function automatic bit [31:0] pack(bit sign, bit [63:0] magnitude, int exponent);
    int lead;
    int drop;
    int biased;
    bit [63:0] significand;
    bit [63:0] remainder;
    bit [63:0] half;

    if (magnitude == 0)
      return {sign, 31'd0};
    lead = 63;
    while (!magnitude[lead])
      lead--;
    biased = lead + exponent + 127;
    if (lead > 23) begin
      drop = lead - 23;
      significand = magnitude >> drop;
      remainder = magnitude & ((64'd1 << drop) - 64'd1);
      half = 64'd1 << (drop - 1);
      if (remainder > half || (remainder == half && significand[0]))
        significand++;
      if (significand == (64'd1 << 24)) begin
        significand = significand >> 1;
        biased++;
      end
    end else begin
      significand = magnitude << (23 - lead);
    end

    if (biased >= 255)
      return {sign, 8'hFF, 23'd0};
    if (biased <= 0)
      return {sign, 31'd0};
    return {sign, biased[7:0], significand[22:0]};
  endfunction

  function automatic bit [31:0] fp_mul(bit [31:0] a, bit [31:0] b);
    bit sign;
    bit [63:0] product;

    sign = a[31] ^ b[31];
    if (is_nan(a) || is_nan(b))
      return CANONICAL_NAN;
    if (is_infinity(a) || is_infinity(b)) begin
      if (is_zero(a) || is_zero(b))
        return CANONICAL_NAN;
      return {sign, 8'hFF, 23'd0};
    end
    if (is_zero(a) || is_zero(b))
      return {sign, 31'd0};
    product = {40'd0, 1'b1, a[22:0]} * {40'd0, 1'b1, b[22:0]};
    return pack(sign, product, int'(a[30:23]) + int'(b[30:23]) - 300);
  endfunction

  function automatic bit [31:0] fp_add(bit [31:0] a, bit [31:0] b);
    bit [31:0] larger;
    bit [31:0] smaller;
    int distance;
    bit [63:0] larger_bits;
    bit [63:0] smaller_bits;
    bit [63:0] lost;
    bit [63:0] magnitude;

    if (is_nan(a) || is_nan(b))
      return CANONICAL_NAN;
    if (is_infinity(a) && is_infinity(b))
      return (a[31] == b[31]) ? a : CANONICAL_NAN;
    if (is_infinity(a))
      return a;
    if (is_infinity(b))
      return b;
    if (is_zero(a) && is_zero(b))
      return {a[31] & b[31], 31'd0};
    if (is_zero(a))
      return b;
    if (is_zero(b))
      return a;

    // order by magnitude
    if (a[30:0] >= b[30:0]) begin
      larger = a;
      smaller = b;
    end else begin
      larger = b;
      smaller = a;
    end
    distance = int'(larger[30:23]) - int'(smaller[30:23]);
    larger_bits = {40'd0, 1'b1, larger[22:0]} << 39;
    smaller_bits = {40'd0, 1'b1, smaller[22:0]} << 39;
    // bits shifted out of the smaller operand become a sticky bit
    if (distance > 63) begin
      lost = smaller_bits;
      smaller_bits = 0;
    end else begin
      lost = smaller_bits & ((64'd1 << distance) - 64'd1);
      smaller_bits = smaller_bits >> distance;
    end
    if (lost != 0)
      smaller_bits[0] = 1'b1;

    if (larger[31] == smaller[31])
      magnitude = larger_bits + smaller_bits;
    else
      magnitude = larger_bits - smaller_bits;
    if (magnitude == 0)
      return 32'h00000000;
    return pack(larger[31], magnitude, int'(larger[30:23]) - 150 - 39);
  endfunction

endpackage
