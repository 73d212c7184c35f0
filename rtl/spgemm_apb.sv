module spgemm_apb (
  input  logic        pclk,
  input  logic        preset,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic        pready,
  output logic [31:0] prdata,
  output logic        pslverr,
  output logic        request,
  output logic [3:0]  request_address,
  output logic        request_write,
  output logic [4:0]  request_data,
  output logic        request_strobe,
  input  logic        acknowledge,
  input  logic [31:0] response_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE,
    RELEASE
  } state_type;

  state_type state;
  logic      acknowledge_sync;
  logic      mapped;
  logic      start;
  logic      start_error;
  logic      start_request;
  logic      answer;
  logic      abort;
  logic      control_clock;
  logic      hold_clock;
  logic      read_clock;

  spgemm_sync acknowledge_synchronizer (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // access decode
  assign mapped = (paddr[11:6] == 6'd0) & (paddr[5:2] <= 4'd9);
  assign start = (state == IDLE) & psel & penable & ~acknowledge_sync;
  assign start_error = start & (core_reset | ~mapped);
  assign start_request = start & ~core_reset & mapped;
  assign answer = (state == WAIT) & ~core_reset & acknowledge_sync;
  assign abort = (state == WAIT) & core_reset;

  // clock gates
  spgemm_clock_gate control_gate (
    .clk_in      (pclk),
    .enable      (preset | psel | (state != IDLE)),
    .test_enable (scan_en),
    .clk_out     (control_clock)
  );

  spgemm_clock_gate hold_gate (
    .clk_in      (pclk),
    .enable      (start_request),
    .test_enable (scan_en),
    .clk_out     (hold_clock)
  );

  spgemm_clock_gate read_gate (
    .clk_in      (pclk),
    .enable      (preset | start_error | answer | abort),
    .test_enable (scan_en),
    .clk_out     (read_clock)
  );

  // access state
  always_ff @(posedge control_clock) begin
    if (preset) begin
      state <= IDLE;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (start_request) begin
            state <= WAIT;
            request <= 1'b1;
          end
          else if (start_error) begin
            state <= DONE;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end
        end
        WAIT: begin
          if (answer | abort) begin
            state <= DONE;
            request <= 1'b0;
            pready <= 1'b1;
            pslverr <= abort;
          end
        end
        DONE: begin
          state <= RELEASE;
          pready <= 1'b0;
          pslverr <= 1'b0;
        end
        RELEASE: begin
          if (~acknowledge_sync)
            state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // access held for the core side
  always_ff @(posedge hold_clock) begin
    request_address <= paddr[5:2];
    request_write <= pwrite;
    request_data <= pwdata[4:0];
    request_strobe <= pstrb[0];
  end

  // read data
  always_ff @(posedge read_clock) begin
    if (answer & ~request_write)
      prdata <= response_data;
    else
      prdata <= 32'd0;
  end

endmodule
