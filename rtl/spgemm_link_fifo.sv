module spgemm_link_fifo #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [31:0] in_index,
  input  logic [31:0] in_value,
  input  logic        pop,
  output logic        head_valid,
  output logic        head_last,
  output logic [31:0] head_index,
  output logic [31:0] head_value,
  output logic        credit
);

  localparam int STORE = DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(STORE);
  localparam int COUNT_WIDTH = $clog2(STORE + 1);

  logic                     clock_control;
  logic [STORE-1:0]         clock_entry;
  logic [64:0]              storage [STORE];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   stored;
  logic                     stored_empty;
  logic                     head_load;
  logic                     take_stored;
  logic                     bypass;
  logic                     write_stored;
  logic [64:0]              incoming;
  logic [64:0]              stored_head;

  assign incoming = {in_last, in_index, in_value};
  assign stored_empty = stored == COUNT_WIDTH'(0);

  // read mux
  always_comb begin
    stored_head = storage[0];
    for (int i = 1; i < STORE; i++) begin
      if (read_pointer == POINTER_WIDTH'(i)) begin
        stored_head = storage[i];
      end
    end
  end

  // the head takes the next element when it is empty or popped
  assign head_load = ~head_valid | pop;
  assign take_stored = head_load & ~stored_empty;
  assign bypass = head_load & stored_empty;
  assign write_stored = in_valid & ~bypass;

  // clock gates
  spgemm_clock_gate gate_control (
    .clk_in      (clk),
    .enable      (head_valid | in_valid | credit | rst),
    .test_enable (scan_en),
    .clk_out     (clock_control)
  );

  // storage entries
  // every incoming element is written at the write pointer, which is a free entry, so the entry
  // gates do not wait for the pop decision; the pointer moves only when the entry is kept
  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic [64:0] entry;

    spgemm_clock_gate gate_entry (
      .clk_in      (clk),
      .enable      ((in_valid & (write_pointer == POINTER_WIDTH'(i))) | rst),
      .test_enable (scan_en),
      .clk_out     (clock_entry[i])
    );

    always_ff @(posedge clock_entry[i]) begin
      entry <= incoming;
    end

    assign storage[i] = entry;
  end

  // pointers and count
  always_ff @(posedge clock_control) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (write_stored) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (take_stored) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + COUNT_WIDTH'(write_stored) - COUNT_WIDTH'(take_stored);
    end
  end

  // head register
  always_ff @(posedge clock_control) begin
    if (rst) begin
      head_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= ~stored_empty | in_valid;
      end
      credit <= pop;
    end
  end

  always_ff @(posedge clock_control) begin
    if (take_stored) begin
      {head_last, head_index, head_value} <= stored_head;
    end else if (bypass && in_valid) begin
      {head_last, head_index, head_value} <= incoming;
    end
  end

endmodule
