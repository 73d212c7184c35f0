module spgemm_leaf #(
  parameter int OUT_CREDITS = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         task_valid,
  input  logic         task_empty,
  input  logic [31:0]  task_row,
  input  logic [31:0]  task_scale,
  output logic         task_credit,

  output logic         req_valid,
  output logic [31:0]  req_row,
  output logic [31:0]  req_start,
  output logic [2:0]   req_slot,
  input  logic         req_credit,

  input  logic         fill_valid,
  input  logic [2:0]   fill_slot,
  input  logic [7:0]   fill_slot_select,
  input  logic [255:0] fill_data,
  input  logic [2:0]   fill_count,
  input  logic         fill_last,
  input  logic         fill_end,

  output logic         out_valid,
  output logic         out_last,
  output logic [31:0]  out_index,
  output logic [31:0]  out_value,
  input  logic         out_credit,

  output logic         err_stray,
  output logic         err_unsorted,
  output logic         err_short
);

  logic              active;
  logic              queue_busy;
  logic              slots_busy;
  logic              drain_busy;
  logic              credit_full;

  logic [3:0]        free_count;
  logic [2:0]        free_slot;
  logic [7:0]        free_select;
  logic [2:0]        in_flight;
  logic              allocate;
  logic [7:0]        allocate_select;
  logic [1:0]        allocate_task;
  logic [3:0]        allocate_fragment;
  logic              fill_event;
  logic [1:0]        fill_event_task;
  logic              fill_event_end;
  logic              read_task_valid;
  logic [1:0]        read_task;
  logic              read_task_empty;
  logic              read_advance;
  logic              retire;
  logic [31:0]       head_scale;

  logic [1:0]        bank_enable;
  logic [1:0]        bank_write;
  logic [1:0][5:0]   bank_address;
  logic [1:0][255:0] bank_read_data;
  logic [1:0]        buffer_count;
  logic              pending_valid;
  logic              pending_bank;
  logic              pending_data;
  logic [2:0]        pending_count;
  logic              pending_end;

  logic              select_valid;
  logic              select_last;
  logic [31:0]       select_index;
  logic [31:0]       select_value;
  logic [31:0]       select_scale;

  logic              product_valid;
  logic [31:0]       product_value;
  logic [32:0]       product_side;
  logic              product_busy;
  logic              clock_link;

  // leaf wakes on work, fill or returning credit, and stays on to end its pulses
  assign active = task_valid | fill_valid | queue_busy | slots_busy | drain_busy | pending_valid
                | product_busy | ~credit_full | out_credit | req_valid | req_credit
                | task_credit | err_stray | err_short | err_unsorted;

  spgemm_leaf_tasks tasks (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .active            (active),
    .task_valid        (task_valid),
    .task_empty        (task_empty),
    .task_row          (task_row),
    .task_scale        (task_scale),
    .task_credit       (task_credit),
    .req_valid         (req_valid),
    .req_row           (req_row),
    .req_start         (req_start),
    .req_slot          (req_slot),
    .req_credit        (req_credit),
    .free_count        (free_count),
    .free_slot         (free_slot),
    .free_select       (free_select),
    .in_flight         (in_flight),
    .allocate          (allocate),
    .allocate_select   (allocate_select),
    .allocate_task     (allocate_task),
    .allocate_fragment (allocate_fragment),
    .fill_event        (fill_event),
    .fill_event_task   (fill_event_task),
    .fill_event_end    (fill_event_end),
    .read_task_valid   (read_task_valid),
    .read_task         (read_task),
    .read_task_empty   (read_task_empty),
    .read_advance      (read_advance),
    .retire            (retire),
    .head_scale        (head_scale),
    .queue_busy        (queue_busy)
  );

  spgemm_leaf_slots slots (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .active            (active),
    .fill_valid        (fill_valid),
    .fill_slot         (fill_slot),
    .fill_slot_select  (fill_slot_select),
    .fill_count        (fill_count),
    .fill_last         (fill_last),
    .fill_end          (fill_end),
    .allocate          (allocate),
    .allocate_select   (allocate_select),
    .allocate_task     (allocate_task),
    .allocate_fragment (allocate_fragment),
    .free_count        (free_count),
    .free_slot         (free_slot),
    .free_select       (free_select),
    .in_flight         (in_flight),
    .slots_busy        (slots_busy),
    .fill_event        (fill_event),
    .fill_event_task   (fill_event_task),
    .fill_event_end    (fill_event_end),
    .read_task_valid   (read_task_valid),
    .read_task         (read_task),
    .read_task_empty   (read_task_empty),
    .read_advance      (read_advance),
    .buffer_count      (buffer_count),
    .bank_enable       (bank_enable),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .pending_valid     (pending_valid),
    .pending_bank      (pending_bank),
    .pending_data      (pending_data),
    .pending_count     (pending_count),
    .pending_end       (pending_end),
    .err_stray         (err_stray),
    .err_short         (err_short)
  );

  // banks, word w of slot s at bank w%2, address s*8+w/2
  for (genvar b = 0; b < 2; b++) begin : bank
    spgemm_bank_ram ram (
      .clk   (clk),
      .ce    (bank_enable[b]),
      .we    (bank_write[b]),
      .addr  (bank_address[b]),
      .wdata (fill_data),
      .rdata (bank_read_data[b])
    );
  end

  spgemm_leaf_drain #(
    .OUT_CREDITS (OUT_CREDITS)
  ) drain (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .active         (active),
    .pending_valid  (pending_valid),
    .pending_bank   (pending_bank),
    .pending_data   (pending_data),
    .pending_count  (pending_count),
    .pending_end    (pending_end),
    .bank_read_data (bank_read_data),
    .buffer_count   (buffer_count),
    .head_scale     (head_scale),
    .retire         (retire),
    .select_valid   (select_valid),
    .select_last    (select_last),
    .select_index   (select_index),
    .select_value   (select_value),
    .select_scale   (select_scale),
    .out_credit     (out_credit),
    .credit_full    (credit_full),
    .drain_busy     (drain_busy),
    .err_unsorted   (err_unsorted)
  );

  // scale times element, a value first
  spgemm_fp_mul #(
    .SIDE_WIDTH (33)
  ) multiply (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (select_valid),
    .a         (select_scale),
    .b         (select_value),
    .in_side   ({select_last, select_index}),
    .out_valid (product_valid),
    .result    (product_value),
    .out_side  (product_side),
    .busy      (product_busy)
  );

  // output link register
  spgemm_clock_gate gate_link (
    .clk_in      (clk),
    .enable      (product_valid | out_valid | rst),
    .test_enable (scan_en),
    .clk_out     (clock_link)
  );

  always_ff @(posedge clock_link) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid;
    end
  end

  always_ff @(posedge clock_link) begin
    if (product_valid) begin
      out_last <= product_side[32];
      out_index <= product_side[31:0];
      out_value <= product_value;
    end
  end

endmodule
