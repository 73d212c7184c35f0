module spgemm_timing_top (clk, pclk, a_in_data, a_in_ready, b_fill_data, b_req_valid, thru_in_data, thru_out_data,
    c_out_data, c_out_ready, psel, prdata, pready);
  input clk;
  input pclk;
  input [63:0] a_in_data;
  output a_in_ready;
  input [255:0] b_fill_data;
  output b_req_valid;
  input [511:0] thru_in_data;
  output [511:0] thru_out_data;
  output [63:0] c_out_data;
  input c_out_ready;
  input psel;
  output [31:0] prdata;
  output pready;

  spgemm block (
    .clk(clk),
    .pclk(pclk),
    .a_in_data(a_in_data),
    .a_in_ready(a_in_ready),
    .b_fill_data(b_fill_data),
    .b_req_valid(b_req_valid),
    .thru_in_data(thru_in_data),
    .thru_out_data(thru_out_data),
    .c_out_data(c_out_data),
    .c_out_ready(c_out_ready),
    .psel(psel),
    .prdata(prdata),
    .pready(pready)
  );
endmodule
