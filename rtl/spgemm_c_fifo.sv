module spgemm_c_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [31:0] in_index,
  input  logic [31:0] in_value,
  output logic        in_credit,
  output logic        c_out_valid,
  input  logic        c_out_ready,
  output logic [63:0] c_out_data,
  output logic        c_out_last,
  output logic        empty,
  output logic        event_row_out,
  output logic        event_elem_out
);

  localparam logic [63:0] EMPTY_ROW = 64'hFFFFFFFF_00000000;

  logic         write_enable;
  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [7:0]   stored;
  logic         stored_any;
  logic         read_enable;
  logic [63:0]  read_data;
  logic [127:0] end_flags;
  logic         ram_valid;
  logic         ram_end;
  logic         hold_valid;
  logic [63:0]  hold_data;
  logic         out_valid;
  logic         out_element;
  logic [1:0]   beats;
  logic         space;
  logic         consume;
  logic         push;
  logic         pop;
  logic         hold_load;
  logic         head_load;
  logic         skid_load;
  logic [63:0]  beat_data;
  logic [63:0]  skid_data;
  logic         skid_last;
  logic         skid_element;
  logic         control_clock;
  logic         flag_clock;
  logic         hold_clock;
  logic         head_clock;
  logic         skid_clock;

  // token flow, blind to c_out_ready
  assign write_enable = in_valid & ~rst;
  assign stored_any = |stored;
  assign space = ~beats[1];
  assign consume = ram_valid & (~(ram_end | hold_valid) | space);
  assign push = consume & (ram_end | hold_valid);
  assign hold_load = consume & ~ram_end;
  assign read_enable = stored_any & (~ram_valid | consume) & ~rst;
  assign beat_data = hold_valid ? hold_data : EMPTY_ROW;

  // two-beat output buffer, head at the port
  assign c_out_valid = out_valid & ~port_reset;
  assign pop = c_out_valid & c_out_ready;
  assign head_load = (push & ~out_valid) | pop;
  assign skid_load = push & (beats == 2'd1);

  // clock gates
  spgemm_clock_gate control_gate (
    .clk_in      (clk),
    .enable      (rst | in_valid | stored_any | ram_valid | hold_valid | out_valid | in_credit | event_row_out | event_elem_out | ~empty),
    .test_enable (scan_en),
    .clk_out     (control_clock)
  );

  spgemm_clock_gate flag_gate (
    .clk_in      (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .clk_out     (flag_clock)
  );

  spgemm_clock_gate hold_gate (
    .clk_in      (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .clk_out     (hold_clock)
  );

  spgemm_clock_gate head_gate (
    .clk_in      (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .clk_out     (head_clock)
  );

  spgemm_clock_gate skid_gate (
    .clk_in      (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .clk_out     (skid_clock)
  );

  // fifo control
  always_ff @(posedge control_clock) begin
    if (rst) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      stored <= 8'd0;
      ram_valid <= 1'b0;
      hold_valid <= 1'b0;
      beats <= 2'd0;
      out_valid <= 1'b0;
      c_out_last <= 1'b0;
      in_credit <= 1'b0;
      empty <= 1'b1;
      event_row_out <= 1'b0;
      event_elem_out <= 1'b0;
    end
    else begin
      if (write_enable)
        write_pointer <= write_pointer + 7'd1;
      if (read_enable)
        read_pointer <= read_pointer + 7'd1;
      stored <= stored + {7'd0, write_enable} - {7'd0, read_enable};
      if (read_enable)
        ram_valid <= 1'b1;
      else if (consume)
        ram_valid <= 1'b0;
      if (consume)
        hold_valid <= ~ram_end;
      beats <= beats + {1'b0, push} - {1'b0, pop};
      out_valid <= (beats + {1'b0, push} - {1'b0, pop}) != 2'd0;
      if (head_load)
        c_out_last <= (beats == 2'd2) ? skid_last : ram_end;
      in_credit <= read_enable;
      empty <= ~in_valid & ~stored_any & ~ram_valid & ~hold_valid & ~out_valid;
      event_row_out <= pop & c_out_last;
      event_elem_out <= pop & out_element;
    end
  end

  always_ff @(posedge control_clock) begin
    if (read_enable)
      ram_end <= end_flags[read_pointer];
  end

  // end token flags
  always_ff @(posedge flag_clock) begin
    end_flags[write_pointer] <= in_last;
  end

  // token memory
  spgemm_cq_ram ram (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_pointer),
    .write_data    ({in_index, in_value}),
    .read_enable   (read_enable),
    .read_address  (read_pointer),
    .read_data     (read_data)
  );

  // element waiting for its successor
  always_ff @(posedge hold_clock) begin
    hold_data <= read_data;
  end

  // output buffer
  always_ff @(posedge head_clock) begin
    c_out_data <= (beats == 2'd2) ? skid_data : beat_data;
    out_element <= (beats == 2'd2) ? skid_element : hold_valid;
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= beat_data;
    skid_last <= ram_end;
    skid_element <= hold_valid;
  end

endmodule
