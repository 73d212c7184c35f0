module spgemm_request #(
  parameter int LEAVES = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   port_reset,
  input  logic                   scan_en,
  input  logic [LEAVES-1:0]      req_valid,
  input  logic [LEAVES-1:0][31:0] req_row,
  input  logic [LEAVES-1:0][31:0] req_start,
  input  logic [LEAVES-1:0][2:0] req_slot,
  output logic [LEAVES-1:0]      req_credit,
  output logic                   b_req_valid,
  input  logic                   b_req_ready,
  output logic [31:0]            b_req_row,
  output logic [31:0]            b_req_start,
  output logic [2:0]             b_req_leaf,
  output logic [2:0]             b_req_slot
);

  logic [LEAVES-1:0]       buffer_valid;
  logic [LEAVES-1:0][31:0] buffer_row;
  logic [LEAVES-1:0][31:0] buffer_start;
  logic [LEAVES-1:0][2:0]  buffer_slot;
  logic                    output_valid;
  logic [1:0]              beats;
  logic                    space;
  logic                    load;
  logic                    pop;
  logic                    head_load;
  logic                    skid_load;
  logic [31:0]             skid_row;
  logic [31:0]             skid_start;
  logic [2:0]              skid_leaf;
  logic [2:0]              skid_slot;
  logic [2:0]              last_grant;
  logic [2:0]              grant;
  logic                    grant_found;
  logic [LEAVES-1:0]       after_last;
  logic [LEAVES-1:0]       waiting_after;
  logic [LEAVES-1:0]       grant_mask;
  logic                    control_clock;
  logic                    head_clock;
  logic                    skid_clock;
  logic [LEAVES-1:0]       buffer_clock;

  // round robin from the leaf after the last grant
  always_comb begin
    for (int i = 0; i < LEAVES; i++) begin
      after_last[i] = 3'(i) > last_grant;
    end
  end

  assign waiting_after = buffer_valid & after_last;
  assign grant_found = |buffer_valid;

  always_comb begin
    grant = 3'd0;
    for (int i = LEAVES - 1; i >= 0; i--) begin
      if (waiting_after != '0) begin
        if (waiting_after[i])
          grant = 3'(i);
      end
      else if (buffer_valid[i]) begin
        grant = 3'(i);
      end
    end
  end

  // two-request output buffer, so the grant never waits on b_req_ready
  assign space = ~beats[1];
  assign load = grant_found & space;
  assign b_req_valid = output_valid & ~port_reset;
  assign pop = b_req_valid & b_req_ready;
  assign head_load = (load & ~output_valid) | pop;
  assign skid_load = load & (beats == 2'd1);

  always_comb begin
    for (int i = 0; i < LEAVES; i++) begin
      grant_mask[i] = load & (grant == 3'(i));
    end
  end

  // clock gates
  spgemm_clock_gate control_gate (
    .clk_in      (clk),
    .enable      (rst | (|req_valid) | (|buffer_valid) | (|req_credit) | output_valid),
    .test_enable (scan_en),
    .clk_out     (control_clock)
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

  for (genvar i = 0; i < LEAVES; i++) begin : buffers
    spgemm_clock_gate buffer_gate (
      .clk_in      (clk),
      .enable      (req_valid[i]),
      .test_enable (scan_en),
      .clk_out     (buffer_clock[i])
    );

    logic [31:0] row;
    logic [31:0] start;
    logic [2:0]  slot;

    always_ff @(posedge buffer_clock[i]) begin
      row <= req_row[i];
      start <= req_start[i];
      slot <= req_slot[i];
    end

    assign buffer_row[i] = row;
    assign buffer_start[i] = start;
    assign buffer_slot[i] = slot;
  end

  // buffer and output control
  always_ff @(posedge control_clock) begin
    if (rst) begin
      buffer_valid <= '0;
      req_credit <= '0;
      beats <= 2'd0;
      output_valid <= 1'b0;
      last_grant <= 3'(LEAVES - 1);
    end
    else begin
      buffer_valid <= (buffer_valid & ~grant_mask) | req_valid;
      req_credit <= grant_mask;
      beats <= beats + {1'b0, load} - {1'b0, pop};
      output_valid <= (beats + {1'b0, load} - {1'b0, pop}) != 2'd0;
      if (load)
        last_grant <= grant;
    end
  end

  // request registers
  always_ff @(posedge head_clock) begin
    if (beats == 2'd2) begin
      b_req_row <= skid_row;
      b_req_start <= skid_start;
      b_req_leaf <= skid_leaf;
      b_req_slot <= skid_slot;
    end
    else begin
      b_req_row <= buffer_row[grant];
      b_req_start <= buffer_start[grant];
      b_req_leaf <= grant;
      b_req_slot <= buffer_slot[grant];
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_row <= buffer_row[grant];
    skid_start <= buffer_start[grant];
    skid_leaf <= grant;
    skid_slot <= buffer_slot[grant];
  end

endmodule
