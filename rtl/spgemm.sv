module spgemm #(
  parameter int LEAVES = 7
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         a_in_valid,
  output logic         a_in_ready,
  input  logic [63:0]  a_in_data,
  input  logic         a_in_last,

  output logic         b_req_valid,
  input  logic         b_req_ready,
  output logic [31:0]  b_req_row,
  output logic [31:0]  b_req_start,
  output logic [2:0]   b_req_leaf,
  output logic [2:0]   b_req_slot,

  input  logic         b_fill_valid,
  output logic         b_fill_ready,
  input  logic [255:0] b_fill_data,
  input  logic [2:0]   b_fill_leaf,
  input  logic [2:0]   b_fill_slot,
  input  logic [2:0]   b_fill_count,
  input  logic         b_fill_last,
  input  logic         b_fill_end,

  output logic         c_out_valid,
  input  logic         c_out_ready,
  output logic [63:0]  c_out_data,
  output logic         c_out_last,

  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  input  logic [2:0]   pprot,
  output logic         pready,
  output logic [31:0]  prdata,
  output logic         pslverr,

  input  logic         thru_in_valid,
  input  logic [511:0] thru_in_data,
  output logic         thru_out_valid,
  output logic [511:0] thru_out_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int NODES = LEAVES - 1;
  localparam int POSITIONS = 2 * LEAVES - 1;
  localparam int ROOT_CREDITS = 128;

  logic rst;
  logic a_port_reset;
  logic b_port_reset;
  logic c_port_reset;
  logic preset;
  logic core_reset_pclk;

  // a queue to sequencer
  logic        enable;
  logic        aq_valid;
  logic        aq_ready;
  logic [63:0] aq_data;
  logic        aq_last;
  logic        aq_empty;

  // sequencer to leaves
  logic [LEAVES-1:0] task_valid;
  logic [LEAVES-1:0] task_empty;
  logic [31:0]       task_row;
  logic [31:0]       task_scale;
  logic [LEAVES-1:0] task_credit;

  // leaves to request arbiter
  logic [LEAVES-1:0]       req_valid;
  logic [LEAVES-1:0][31:0] req_row;
  logic [LEAVES-1:0][31:0] req_start;
  logic [LEAVES-1:0][2:0]  req_slot;
  logic [LEAVES-1:0]       req_credit;

  // fill router to leaves
  logic [LEAVES-1:0]        fill_valid;
  logic [LEAVES-1:0][2:0]   fill_slot;
  logic [LEAVES-1:0][7:0]   fill_slot_select;
  logic [LEAVES-1:0][255:0] fill_data;
  logic [LEAVES-1:0][2:0]   fill_count;
  logic [LEAVES-1:0]        fill_last;
  logic [LEAVES-1:0]        fill_end;

  // tree links by heap position
  logic [POSITIONS-1:0]       link_valid;
  logic [POSITIONS-1:0]       link_last;
  logic [POSITIONS-1:0][31:0] link_index;
  logic [POSITIONS-1:0][31:0] link_value;
  logic [POSITIONS-1:0]       link_credit;

  // register block
  logic        request;
  logic [3:0]  request_address;
  logic        request_write;
  logic [4:0]  request_data;
  logic        request_strobe;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        event_row_in;
  logic        event_row_out;
  logic        event_elem_out;
  logic        event_long_row;
  logic        event_reserved_index;
  logic [LEAVES:0]   event_stray;
  logic [LEAVES-1:0] leaf_stray;
  logic [LEAVES-1:0] leaf_unsorted;
  logic [LEAVES-1:0] leaf_short;
  logic        stray_bad_leaf;
  logic        cq_empty;

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  spgemm_reset resets (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .rst             (rst),
    .a_port_reset    (a_port_reset),
    .b_port_reset    (b_port_reset),
    .c_port_reset    (c_port_reset),
    .preset          (preset),
    .core_reset_pclk (core_reset_pclk)
  );

  spgemm_a_queue a_queue (
    .clk          (clk),
    .rst          (rst),
    .port_reset   (a_port_reset),
    .scan_en      (scan_en),
    .enable       (enable),
    .in_valid     (a_in_valid),
    .in_ready     (a_in_ready),
    .in_data      (a_in_data),
    .in_last      (a_in_last),
    .out_valid    (aq_valid),
    .out_ready    (aq_ready),
    .out_data     (aq_data),
    .out_last     (aq_last),
    .empty        (aq_empty),
    .event_row_in (event_row_in)
  );

  spgemm_sequencer #(
    .LEAVES (LEAVES)
  ) sequencer (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .aq_valid             (aq_valid),
    .aq_ready             (aq_ready),
    .aq_data              (aq_data),
    .aq_last              (aq_last),
    .task_valid           (task_valid),
    .task_empty           (task_empty),
    .task_row             (task_row),
    .task_scale           (task_scale),
    .task_credit          (task_credit),
    .event_long_row       (event_long_row),
    .event_reserved_index (event_reserved_index)
  );

  spgemm_request #(
    .LEAVES (LEAVES)
  ) request_arbiter (
    .clk         (clk),
    .rst         (rst),
    .port_reset  (b_port_reset),
    .scan_en     (scan_en),
    .req_valid   (req_valid),
    .req_row     (req_row),
    .req_start   (req_start),
    .req_slot    (req_slot),
    .req_credit  (req_credit),
    .b_req_valid (b_req_valid),
    .b_req_ready (b_req_ready),
    .b_req_row   (b_req_row),
    .b_req_start (b_req_start),
    .b_req_leaf  (b_req_leaf),
    .b_req_slot  (b_req_slot)
  );

  spgemm_fill #(
    .LEAVES (LEAVES)
  ) fill (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .b_fill_valid     (b_fill_valid),
    .b_fill_ready     (b_fill_ready),
    .b_fill_data      (b_fill_data),
    .b_fill_leaf      (b_fill_leaf),
    .b_fill_slot      (b_fill_slot),
    .b_fill_count     (b_fill_count),
    .b_fill_last      (b_fill_last),
    .b_fill_end       (b_fill_end),
    .fill_valid       (fill_valid),
    .fill_slot        (fill_slot),
    .fill_slot_select (fill_slot_select),
    .fill_data        (fill_data),
    .fill_count       (fill_count),
    .fill_last        (fill_last),
    .fill_end         (fill_end),
    .stray_bad_leaf   (stray_bad_leaf)
  );

  // leaf i sits at heap position NODES + i
  for (genvar i = 0; i < LEAVES; i++) begin : leaves
    spgemm_leaf leaf (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .task_valid       (task_valid[i]),
      .task_empty       (task_empty[i]),
      .task_row         (task_row),
      .task_scale       (task_scale),
      .task_credit      (task_credit[i]),
      .req_valid        (req_valid[i]),
      .req_row          (req_row[i]),
      .req_start        (req_start[i]),
      .req_slot         (req_slot[i]),
      .req_credit       (req_credit[i]),
      .fill_valid       (fill_valid[i]),
      .fill_slot        (fill_slot[i]),
      .fill_slot_select (fill_slot_select[i]),
      .fill_data        (fill_data[i]),
      .fill_count       (fill_count[i]),
      .fill_last        (fill_last[i]),
      .fill_end         (fill_end[i]),
      .out_valid        (link_valid[NODES + i]),
      .out_last         (link_last[NODES + i]),
      .out_index        (link_index[NODES + i]),
      .out_value        (link_value[NODES + i]),
      .out_credit       (link_credit[NODES + i]),
      .err_stray        (leaf_stray[i]),
      .err_unsorted     (leaf_unsorted[i]),
      .err_short        (leaf_short[i])
    );
  end

  // node n merges heap positions 2n+1 (left) and 2n+2 (right)
  for (genvar n = 0; n < NODES; n++) begin : nodes
    spgemm_merge_node #(
      .LINK_DEPTH  (8),
      .OUT_CREDITS (n == 0 ? ROOT_CREDITS : 8)
    ) node (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .left_valid   (link_valid[2 * n + 1]),
      .left_last    (link_last[2 * n + 1]),
      .left_index   (link_index[2 * n + 1]),
      .left_value   (link_value[2 * n + 1]),
      .left_credit  (link_credit[2 * n + 1]),
      .right_valid  (link_valid[2 * n + 2]),
      .right_last   (link_last[2 * n + 2]),
      .right_index  (link_index[2 * n + 2]),
      .right_value  (link_value[2 * n + 2]),
      .right_credit (link_credit[2 * n + 2]),
      .out_valid    (link_valid[n]),
      .out_last     (link_last[n]),
      .out_index    (link_index[n]),
      .out_value    (link_value[n]),
      .out_credit   (link_credit[n])
    );
  end

  spgemm_c_fifo c_fifo (
    .clk            (clk),
    .rst            (rst),
    .port_reset     (c_port_reset),
    .scan_en        (scan_en),
    .in_valid       (link_valid[0]),
    .in_last        (link_last[0]),
    .in_index       (link_index[0]),
    .in_value       (link_value[0]),
    .in_credit      (link_credit[0]),
    .c_out_valid    (c_out_valid),
    .c_out_ready    (c_out_ready),
    .c_out_data     (c_out_data),
    .c_out_last     (c_out_last),
    .empty          (cq_empty),
    .event_row_out  (event_row_out),
    .event_elem_out (event_elem_out)
  );

  // register block across the two clocks
  spgemm_apb apb (
    .pclk            (pclk),
    .preset          (preset),
    .core_reset      (core_reset_pclk),
    .scan_en         (scan_en),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .pstrb           (pstrb),
    .pready          (pready),
    .prdata          (prdata),
    .pslverr         (pslverr),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .acknowledge     (acknowledge),
    .response_data   (response_data)
  );

  assign event_stray = {stray_bad_leaf, leaf_stray};

  spgemm_regs #(
    .LEAVES (LEAVES)
  ) regs (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .request              (request),
    .request_address      (request_address),
    .request_write        (request_write),
    .request_data         (request_data),
    .request_strobe       (request_strobe),
    .acknowledge          (acknowledge),
    .response_data        (response_data),
    .event_row_in         (event_row_in),
    .event_row_out        (event_row_out),
    .event_elem_out       (event_elem_out),
    .event_long_row       (event_long_row),
    .event_reserved_index (event_reserved_index),
    .event_stray          (event_stray),
    .event_unsorted       (|leaf_unsorted),
    .event_short          (|leaf_short),
    .aq_empty             (aq_empty),
    .cq_empty             (cq_empty),
    .enable               (enable)
  );

  spgemm_thru thru (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (thru_in_valid),
    .in_data   (thru_in_data),
    .out_valid (thru_out_valid),
    .out_data  (thru_out_data)
  );

endmodule
