module spgemm_regs #(
  parameter int LEAVES = 8
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            request,
  input  logic [3:0]      request_address,
  input  logic            request_write,
  input  logic [4:0]      request_data,
  input  logic            request_strobe,
  output logic            acknowledge,
  output logic [31:0]     response_data,
  input  logic            event_row_in,
  input  logic            event_row_out,
  input  logic            event_elem_out,
  input  logic            event_long_row,
  input  logic            event_reserved_index,
  input  logic [LEAVES:0] event_stray,
  input  logic            event_unsorted,
  input  logic            event_short,
  input  logic            aq_empty,
  input  logic            cq_empty,
  output logic            enable
);

  localparam logic [31:0] IDENTITY = {16'h5347, 8'h01, 8'(LEAVES)};

  logic        request_sync;
  logic        armed;
  logic        perform;
  logic        write_access;
  logic        control_write;
  logic        clear;
  logic        error_write;
  logic [4:0]  error_flags;
  logic [4:0]  new_errors;
  logic [3:0]  stray_events;
  logic [15:0] outstanding;
  logic        busy;
  logic [31:0] rows_in;
  logic [31:0] rows_out;
  logic [31:0] elements_out;
  logic [31:0] long_count;
  logic [31:0] stray_count;
  logic [31:0] read_value;
  logic        control_clock;
  logic        response_clock;
  logic        rows_in_clock;
  logic        rows_out_clock;
  logic        elements_out_clock;
  logic        long_clock;
  logic        stray_clock;

  spgemm_sync request_synchronizer (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // access decode
  assign perform = request_sync & armed & ~acknowledge;
  assign write_access = perform & request_write;
  assign control_write = write_access & (request_address == 4'd1) & request_strobe;
  assign clear = write_access & (request_address == 4'd2) & request_strobe & request_data[0];
  assign error_write = write_access & (request_address == 4'd4) & request_strobe;

  // event sources
  assign new_errors = {event_short, event_unsorted, |event_stray, event_reserved_index, event_long_row};
  assign busy = outstanding != 16'd0;

  always_comb begin
    stray_events = 4'd0;
    for (int i = 0; i <= LEAVES; i++) begin
      stray_events = stray_events + {3'd0, event_stray[i]};
    end
  end

  // read mux
  always_comb begin
    case (request_address)
      4'd0: read_value = IDENTITY;
      4'd1: read_value = {31'd0, enable};
      4'd3: read_value = {29'd0, cq_empty, aq_empty, busy};
      4'd4: read_value = {27'd0, error_flags};
      4'd5: read_value = rows_in;
      4'd6: read_value = rows_out;
      4'd7: read_value = elements_out;
      4'd8: read_value = long_count;
      4'd9: read_value = stray_count;
      default: read_value = 32'd0;
    endcase
  end

  // clock gates
  spgemm_clock_gate control_gate (
    .clk_in      (clk),
    .enable      (rst | request_sync | acknowledge | ~armed | (|new_errors) | event_row_in | event_row_out),
    .test_enable (scan_en),
    .clk_out     (control_clock)
  );

  spgemm_clock_gate response_gate (
    .clk_in      (clk),
    .enable      (perform & ~request_write),
    .test_enable (scan_en),
    .clk_out     (response_clock)
  );

  spgemm_clock_gate rows_in_gate (
    .clk_in      (clk),
    .enable      (rst | clear | event_row_in),
    .test_enable (scan_en),
    .clk_out     (rows_in_clock)
  );

  spgemm_clock_gate rows_out_gate (
    .clk_in      (clk),
    .enable      (rst | clear | event_row_out),
    .test_enable (scan_en),
    .clk_out     (rows_out_clock)
  );

  spgemm_clock_gate elements_out_gate (
    .clk_in      (clk),
    .enable      (rst | clear | event_elem_out),
    .test_enable (scan_en),
    .clk_out     (elements_out_clock)
  );

  spgemm_clock_gate long_gate (
    .clk_in      (clk),
    .enable      (rst | clear | event_long_row),
    .test_enable (scan_en),
    .clk_out     (long_clock)
  );

  spgemm_clock_gate stray_gate (
    .clk_in      (clk),
    .enable      (rst | clear | (|event_stray)),
    .test_enable (scan_en),
    .clk_out     (stray_clock)
  );

  // handshake, configuration and errors
  always_ff @(posedge control_clock) begin
    if (rst) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
      enable <= 1'b0;
      error_flags <= 5'd0;
      outstanding <= 16'd0;
    end
    else begin
      if (~request_sync)
        armed <= 1'b1;
      if (perform)
        acknowledge <= 1'b1;
      else if (~request_sync)
        acknowledge <= 1'b0;
      if (control_write)
        enable <= request_data[0];
      if (error_write)
        error_flags <= (error_flags & ~request_data[4:0]) | new_errors;
      else
        error_flags <= error_flags | new_errors;
      outstanding <= outstanding + {15'd0, event_row_in} - {15'd0, event_row_out};
    end
  end

  always_ff @(posedge response_clock) begin
    response_data <= read_value;
  end

  // counters, clear wins over a count
  always_ff @(posedge rows_in_clock) begin
    if (rst | clear)
      rows_in <= 32'd0;
    else
      rows_in <= rows_in + 32'd1;
  end

  always_ff @(posedge rows_out_clock) begin
    if (rst | clear)
      rows_out <= 32'd0;
    else
      rows_out <= rows_out + 32'd1;
  end

  always_ff @(posedge elements_out_clock) begin
    if (rst | clear)
      elements_out <= 32'd0;
    else
      elements_out <= elements_out + 32'd1;
  end

  always_ff @(posedge long_clock) begin
    if (rst | clear)
      long_count <= 32'd0;
    else
      long_count <= long_count + 32'd1;
  end

  always_ff @(posedge stray_clock) begin
    if (rst | clear)
      stray_count <= 32'd0;
    else
      stray_count <= stray_count + {28'd0, stray_events};
  end

endmodule
