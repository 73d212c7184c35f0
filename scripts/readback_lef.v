module spgemm_lef_top (clk, pclk);
  input clk;
  input pclk;

  wire thru_in_data_0;
  wire thru_in_data_1;
  wire thru_in_valid;
  wire thru_out_data_0;
  wire thru_out_data_1;
  wire thru_out_valid;
  wire a_in_data_0;
  wire a_in_data_1;
  wire a_in_ready;
  wire b_fill_data_0;
  wire b_req_valid;
  wire c_out_data_0;
  wire c_out_data_1;
  wire c_out_ready;
  wire psel;
  wire prdata_0;
  wire pready;
  wire [511:2] thru_in_open;
  wire [511:2] thru_out_open;
  wire [63:2] a_in_open;
  wire [255:1] b_fill_open;
  wire [63:2] c_out_open;
  wire [31:1] prdata_open;

  spgemm block (
    .clk(clk),
    .pclk(pclk),
    .thru_in_data({thru_in_open, thru_in_data_1, thru_in_data_0}),
    .thru_in_valid(thru_in_valid),
    .thru_out_data({thru_out_open, thru_out_data_1, thru_out_data_0}),
    .thru_out_valid(thru_out_valid),
    .a_in_data({a_in_open, a_in_data_1, a_in_data_0}),
    .a_in_ready(a_in_ready),
    .b_fill_data({b_fill_open, b_fill_data_0}),
    .b_req_valid(b_req_valid),
    .c_out_data({c_out_open, c_out_data_1, c_out_data_0}),
    .c_out_ready(c_out_ready),
    .psel(psel),
    .prdata({prdata_open, prdata_0}),
    .pready(pready)
  );

  // west
  DFFHQNx1_ASAP7_75t_L source_thru_in_data_0 (.CLK(clk), .D(thru_in_data_0), .QN(thru_in_data_0));
  DFFHQNx1_ASAP7_75t_L source_thru_in_data_1 (.CLK(clk), .D(thru_in_data_1), .QN(thru_in_data_1));
  DFFHQNx1_ASAP7_75t_L source_thru_in_valid (.CLK(clk), .D(thru_in_valid), .QN(thru_in_valid));

  // east
  DFFHQNx1_ASAP7_75t_L sink_thru_out_data_0 (.CLK(clk), .D(thru_out_data_0), .QN());
  DFFHQNx1_ASAP7_75t_L sink_thru_out_data_1 (.CLK(clk), .D(thru_out_data_1), .QN());
  DFFHQNx1_ASAP7_75t_L sink_thru_out_valid (.CLK(clk), .D(thru_out_valid), .QN());

  // north
  DFFHQNx1_ASAP7_75t_L source_a_in_data_0 (.CLK(clk), .D(a_in_data_0), .QN(a_in_data_0));
  DFFHQNx1_ASAP7_75t_L source_a_in_data_1 (.CLK(clk), .D(a_in_data_1), .QN(a_in_data_1));
  DFFHQNx1_ASAP7_75t_L sink_a_in_ready (.CLK(clk), .D(a_in_ready), .QN());
  DFFHQNx1_ASAP7_75t_L source_b_fill_data_0 (.CLK(clk), .D(b_fill_data_0), .QN(b_fill_data_0));
  DFFHQNx1_ASAP7_75t_L sink_b_req_valid (.CLK(clk), .D(b_req_valid), .QN());

  // south
  DFFHQNx1_ASAP7_75t_L sink_c_out_data_0 (.CLK(clk), .D(c_out_data_0), .QN());
  DFFHQNx1_ASAP7_75t_L sink_c_out_data_1 (.CLK(clk), .D(c_out_data_1), .QN());
  DFFHQNx1_ASAP7_75t_L source_c_out_ready (.CLK(clk), .D(c_out_ready), .QN(c_out_ready));
  DFFHQNx1_ASAP7_75t_L source_psel (.CLK(pclk), .D(psel), .QN(psel));
  DFFHQNx1_ASAP7_75t_L sink_prdata_0 (.CLK(pclk), .D(prdata_0), .QN());
  DFFHQNx1_ASAP7_75t_L sink_pready (.CLK(pclk), .D(pready), .QN());
endmodule
