module spgemm_a_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_reset,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic        empty,
  output logic        event_row_in
);

  logic        ready_register;
  logic        accept;
  logic        input_valid;
  logic [63:0] input_data;
  logic        input_last;
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [6:0]  stored;
  logic [6:0]  stored_next;
  logic        stored_any;
  logic        read_enable;
  logic        ram_valid;
  logic        ram_last;
  logic        ram_advance;
  logic [63:0] read_data;
  logic [63:0] last_flags;
  logic        control_clock;
  logic        input_clock;
  logic        flag_clock;
  logic        output_clock;

  // handshake
  assign in_ready = ready_register & ~port_reset & enable;
  assign accept = in_valid & in_ready;
  assign stored_any = |stored;
  assign read_enable = stored_any & (~ram_valid | ram_advance) & ~rst;
  assign ram_advance = ram_valid & (~out_valid | out_ready);
  assign stored_next = stored + {6'd0, input_valid} - {6'd0, read_enable};

  // clock gates
  spgemm_clock_gate control_gate (
    .clk_in      (clk),
    .enable      (rst | in_valid | input_valid | stored_any | ram_valid | out_valid | event_row_in | ~empty),
    .test_enable (scan_en),
    .clk_out     (control_clock)
  );

  spgemm_clock_gate input_gate (
    .clk_in      (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .clk_out     (input_clock)
  );

  spgemm_clock_gate flag_gate (
    .clk_in      (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .clk_out     (flag_clock)
  );

  spgemm_clock_gate output_gate (
    .clk_in      (clk),
    .enable      (ram_advance),
    .test_enable (scan_en),
    .clk_out     (output_clock)
  );

  // queue control
  always_ff @(posedge control_clock) begin
    if (rst) begin
      ready_register <= 1'b1;
      input_valid <= 1'b0;
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      stored <= 7'd0;
      ram_valid <= 1'b0;
      out_valid <= 1'b0;
      empty <= 1'b1;
      event_row_in <= 1'b0;
    end
    else begin
      if (accept)
        ready_register <= stored_next < 7'd63;
      else
        ready_register <= stored_next < 7'd64;
      input_valid <= accept;
      if (input_valid)
        write_pointer <= write_pointer + 6'd1;
      if (read_enable)
        read_pointer <= read_pointer + 6'd1;
      stored <= stored_next;
      if (read_enable)
        ram_valid <= 1'b1;
      else if (ram_advance)
        ram_valid <= 1'b0;
      if (ram_advance)
        out_valid <= 1'b1;
      else if (out_ready)
        out_valid <= 1'b0;
      empty <= ~stored_any & ~input_valid & ~ram_valid & ~out_valid;
      event_row_in <= accept & in_last;
    end
  end

  always_ff @(posedge control_clock) begin
    if (read_enable)
      ram_last <= last_flags[read_pointer];
  end

  // input register
  always_ff @(posedge input_clock) begin
    input_data <= in_data;
    input_last <= in_last;
  end

  // row end flags
  always_ff @(posedge flag_clock) begin
    last_flags[write_pointer] <= input_last;
  end

  // queue memory
  spgemm_aq_ram ram (
    .clk           (clk),
    .write_enable  (input_valid),
    .write_address (write_pointer),
    .write_data    (input_data),
    .read_enable   (read_enable),
    .read_address  (read_pointer),
    .read_data     (read_data)
  );

  // output register
  always_ff @(posedge output_clock) begin
    out_data <= read_data;
    out_last <= ram_last;
  end

endmodule
