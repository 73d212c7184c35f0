module spgemm_leaf_drain #(
  parameter int OUT_CREDITS = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              active,

  input  logic              pending_valid,
  input  logic              pending_bank,
  input  logic              pending_data,
  input  logic [2:0]        pending_count,
  input  logic              pending_end,
  input  logic [1:0][255:0] bank_read_data,
  output logic [1:0]        buffer_count,

  input  logic [31:0]       head_scale,
  output logic              retire,

  output logic              select_valid,
  output logic              select_last,
  output logic [31:0]       select_index,
  output logic [31:0]       select_value,
  output logic [31:0]       select_scale,
  input  logic              out_credit,
  output logic              credit_full,
  output logic              drain_busy,

  output logic              err_unsorted
);

  logic              clock_control;
  logic              clock_select;
  logic [2:0]        entry_valid;
  logic [2:0][255:0] entry_data;
  logic [2:0]        entry_count [3];
  logic [2:0]        entry_end;
  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic [2:0]        element;
  logic              have_previous;
  logic [31:0]       previous_index;
  logic [3:0]        credit_count;

  logic              head_valid;
  logic [255:0]      head_data;
  logic [2:0]        head_count;
  logic              head_end;
  logic [63:0]       head_element;
  logic [31:0]       index;
  logic [31:0]       value;
  logic              element_available;
  logic              reserved;
  logic              unsorted;
  logic              keep;
  logic              credit_ok;
  logic              take_element;
  logic              emit_element;
  logic              word_last;
  logic              end_phase;
  logic              emit_end;
  logic              skip;
  logic              pop;

  spgemm_clock_gate gate_control (
    .clk_in      (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .clk_out     (clock_control)
  );

  spgemm_clock_gate gate_select (
    .clk_in      (clk),
    .enable      ((|entry_valid) | rst),
    .test_enable (scan_en),
    .clk_out     (clock_select)
  );

  // read buffer
  // three words let a read wait six cycles for a bank that fill writes hold,
  // because fragments interleaved in step can hold one bank three cycles or more
  for (genvar i = 0; i < 3; i++) begin : entry
    logic         clock_entry;
    logic [255:0] data;

    spgemm_clock_gate gate_entry (
      .clk_in      (clk),
      .enable      ((pending_valid & pending_data & (write_pointer == 2'(i))) | rst),
      .test_enable (scan_en),
      .clk_out     (clock_entry)
    );

    always_ff @(posedge clock_entry) begin
      data <= bank_read_data[pending_bank];
    end

    assign entry_data[i] = data;
  end

  assign buffer_count = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]} + {1'b0, entry_valid[2]};
  assign drain_busy = (|entry_valid) | select_valid;
  assign credit_full = credit_count == 4'(OUT_CREDITS);

  // element select
  assign head_valid = read_pointer[1] ? entry_valid[2] : entry_valid[read_pointer[0]];
  assign head_data = read_pointer[1] ? entry_data[2] : entry_data[read_pointer[0]];
  assign head_count = read_pointer[1] ? entry_count[2] : entry_count[read_pointer[0]];
  assign head_end = read_pointer[1] ? entry_end[2] : entry_end[read_pointer[0]];
  assign head_element = head_data[element[1:0]*64 +: 64];
  assign index = head_element[63:32];
  assign value = head_element[31:0];

  assign element_available = head_valid & (element < head_count);
  assign reserved = index == 32'hffffffff;
  assign unsorted = have_previous & (index <= previous_index);
  assign keep = ~reserved & ~unsorted;
  assign credit_ok = (credit_count != 4'd0) | out_credit;
  assign take_element = element_available & (~keep | credit_ok);
  assign emit_element = element_available & keep & credit_ok;
  assign word_last = (element + 3'd1) == head_count;
  assign end_phase = head_valid & (element >= head_count) & head_end;
  assign emit_end = end_phase & credit_ok;
  assign skip = head_valid & (element >= head_count) & ~head_end;
  assign pop = (take_element & word_last & ~head_end) | skip | emit_end;
  assign retire = emit_end;

  // buffer control
  always_ff @(posedge clock_control) begin
    if (rst) begin
      entry_valid <= 3'b000;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      element <= 3'd0;
      have_previous <= 1'b0;
      select_valid <= 1'b0;
      select_last <= 1'b0;
      err_unsorted <= 1'b0;
      credit_count <= 4'(OUT_CREDITS);
    end else begin
      select_valid <= emit_element | emit_end;
      select_last <= emit_end;
      err_unsorted <= element_available & ~reserved & unsorted;

      if (pending_valid) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      for (int i = 0; i < 3; i++) begin
        if (pending_valid && (write_pointer == 2'(i))) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && (read_pointer == 2'(i))) begin
          entry_valid[i] <= 1'b0;
        end
      end

      if (pop) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
        element <= 3'd0;
      end else if (take_element) begin
        element <= element + 3'd1;
      end

      if (emit_element) begin
        have_previous <= 1'b1;
      end else if (emit_end) begin
        have_previous <= 1'b0;
      end

      if ((emit_element | emit_end) && !out_credit) begin
        credit_count <= credit_count - 4'd1;
      end else if (out_credit && !(emit_element | emit_end)) begin
        credit_count <= credit_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clock_control) begin
    if (pending_valid) begin
      entry_count[write_pointer] <= pending_count;
      entry_end[write_pointer] <= pending_end;
    end
    if (emit_element) begin
      previous_index <= index;
    end
  end

  // select register, operands held while idle
  always_ff @(posedge clock_select) begin
    if (emit_element) begin
      select_index <= index;
      select_value <= value;
      select_scale <= head_scale;
    end
  end

endmodule
