module spgemm_leaf_tasks (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        active,

  input  logic        task_valid,
  input  logic        task_empty,
  input  logic [31:0] task_row,
  input  logic [31:0] task_scale,
  output logic        task_credit,

  output logic        req_valid,
  output logic [31:0] req_row,
  output logic [31:0] req_start,
  output logic [2:0]  req_slot,
  input  logic        req_credit,

  input  logic [3:0]  free_count,
  input  logic [2:0]  free_slot,
  input  logic [7:0]  free_select,
  input  logic [2:0]  in_flight,
  output logic        allocate,
  output logic [7:0]  allocate_select,
  output logic [1:0]  allocate_task,
  output logic [3:0]  allocate_fragment,

  input  logic        fill_event,
  input  logic [1:0]  fill_event_task,
  input  logic        fill_event_end,

  output logic        read_task_valid,
  output logic [1:0]  read_task,
  output logic        read_task_empty,
  input  logic        read_advance,

  input  logic        retire,
  output logic [31:0] head_scale,
  output logic        queue_busy
);

  localparam int MAX_IN_FLIGHT = 4;

  logic        clock_control;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  head_pointer;
  logic [2:0]  open_count;
  logic [31:0] row [4];
  logic [31:0] scale [4];
  logic [3:0]  empty;
  logic [3:0]  started;
  logic [3:0]  continued;
  logic [3:0]  ended;
  logic [12:0] fragment_low [4];
  logic [12:0] fragment_high [4];
  logic [12:0] fragment_high_next [4];
  logic [3:0]  fragment_carry;
  logic        request_credit;
  logic [3:0]  wants;
  logic        pick_valid;
  logic [1:0]  pick_task;
  logic [1:0]  offset_task;
  logic        candidate_valid;
  logic [1:0]  candidate_task;
  logic [2:0]  candidate_slot;
  logic [7:0]  candidate_select;
  logic [3:0]  candidate_task_select;

  spgemm_clock_gate gate_control (
    .clk_in      (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .clk_out     (clock_control)
  );

  // task entries
  for (genvar i = 0; i < 4; i++) begin : entry
    logic        clock_entry;
    logic [31:0] entry_row;
    logic [31:0] entry_scale;
    logic        entry_empty;

    spgemm_clock_gate gate_entry (
      .clk_in      (clk),
      .enable      ((task_valid & (write_pointer[1:0] == 2'(i))) | rst),
      .test_enable (scan_en),
      .clk_out     (clock_entry)
    );

    always_ff @(posedge clock_entry) begin
      entry_row <= task_row;
      entry_scale <= task_scale;
      entry_empty <= task_empty;
    end

    assign row[i] = entry_row;
    assign scale[i] = entry_scale;
    assign empty[i] = entry_empty;

    assign wants[i] = ~empty[i] & ~ended[i] & (~started[i] | continued[i]);
  end

  assign open_count = write_pointer - read_pointer;
  assign queue_busy = write_pointer != head_pointer;
  assign read_task_valid = open_count != 3'd0;
  assign read_task = read_pointer[1:0];
  assign read_task_empty = empty[read_pointer[1:0]];
  assign head_scale = scale[head_pointer[1:0]];

  // request pick, oldest open task first
  always_comb begin
    pick_valid = 1'b0;
    pick_task = read_pointer[1:0];
    for (int i = 3; i >= 0; i--) begin
      offset_task = read_pointer[1:0] + 2'(i);
      if ((3'(i) < open_count) && wants[offset_task]) begin
        // a later task must leave two slots free for the draining one
        if ((i == 0) ? (free_count != 4'd0) : (free_count >= 4'd3)) begin
          pick_valid = 1'b1;
          pick_task = offset_task;
        end
      end
    end
  end

  // the pick is registered and the request goes out one cycle later; the
  // request credit keeps two requests from ever using one stale pick
  always_ff @(posedge clock_control) begin
    if (rst) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= pick_valid;
    end
  end

  always_ff @(posedge clock_control) begin
    candidate_task <= pick_task;
    candidate_task_select <= 4'd1 << pick_task;
    candidate_slot <= free_slot;
    candidate_select <= free_select;
  end

  assign allocate = candidate_valid & ~|(candidate_task_select & ended) & request_credit & (in_flight < 3'(MAX_IN_FLIGHT));
  assign allocate_select = candidate_select;
  assign allocate_task = candidate_task;
  assign allocate_fragment = fragment_low[candidate_task][3:0];

  // queue control
  always_ff @(posedge clock_control) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      head_pointer <= 3'd0;
      request_credit <= 1'b1;
      req_valid <= 1'b0;
      task_credit <= 1'b0;
      started <= 4'd0;
      continued <= 4'd0;
      ended <= 4'd0;
    end else begin
      req_valid <= allocate;
      task_credit <= retire;

      if (task_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (read_advance) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (retire) begin
        head_pointer <= head_pointer + 3'd1;
      end

      if (req_credit) begin
        request_credit <= 1'b1;
      end else if (allocate) begin
        request_credit <= 1'b0;
      end

      for (int i = 0; i < 4; i++) begin
        if (task_valid && (write_pointer[1:0] == 2'(i))) begin
          started[i] <= 1'b0;
          continued[i] <= 1'b0;
          ended[i] <= 1'b0;
        end else begin
          if (allocate && candidate_task_select[i]) begin
            started[i] <= 1'b1;
          end
          if (fill_event && (fill_event_task == 2'(i)) && fill_event_end) begin
            ended[i] <= 1'b1;
          end
          if (fill_event && (fill_event_task == 2'(i)) && !fill_event_end) begin
            continued[i] <= 1'b1;
          end
        end
      end
    end
  end

  // fragment counters, split so that no carry runs through 26 bits in one cycle
  always_ff @(posedge clock_control) begin
    for (int i = 0; i < 4; i++) begin
      fragment_high_next[i] <= fragment_high[i] + 13'd1;
      fragment_carry[i] <= &fragment_low[i];
      if (task_valid && (write_pointer[1:0] == 2'(i))) begin
        fragment_low[i] <= 13'd0;
        fragment_high[i] <= 13'd0;
      end else if (allocate && candidate_task_select[i]) begin
        fragment_low[i] <= fragment_low[i] + 13'd1;
        if (fragment_carry[i]) begin
          fragment_high[i] <= fragment_high_next[i];
        end
      end
    end
  end

  // request register
  always_ff @(posedge clock_control) begin
    if (allocate) begin
      req_row <= row[candidate_task];
      req_start <= {fragment_high[candidate_task], fragment_low[candidate_task], 6'd0};
      req_slot <= candidate_slot;
    end
  end

endmodule
