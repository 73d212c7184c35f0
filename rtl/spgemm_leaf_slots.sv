module spgemm_leaf_slots (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            active,

  input  logic            fill_valid,
  input  logic [2:0]      fill_slot,
  input  logic [7:0]      fill_slot_select,
  input  logic [2:0]      fill_count,
  input  logic            fill_last,
  input  logic            fill_end,

  input  logic            allocate,
  input  logic [7:0]      allocate_select,
  input  logic [1:0]      allocate_task,
  input  logic [3:0]      allocate_fragment,
  output logic [3:0]      free_count,
  output logic [2:0]      free_slot,
  output logic [7:0]      free_select,
  output logic [2:0]      in_flight,
  output logic            slots_busy,

  output logic            fill_event,
  output logic [1:0]      fill_event_task,
  output logic            fill_event_end,

  input  logic            read_task_valid,
  input  logic [1:0]      read_task,
  input  logic            read_task_empty,
  output logic            read_advance,
  input  logic [1:0]      buffer_count,

  output logic [1:0]      bank_enable,
  output logic [1:0]      bank_write,
  output logic [1:0][5:0] bank_address,

  output logic            pending_valid,
  output logic            pending_bank,
  output logic            pending_data,
  output logic [2:0]      pending_count,
  output logic            pending_end,

  output logic            err_stray,
  output logic            err_short
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] REQUESTED = 2'd1;
  localparam logic [1:0] FILLING = 2'd2;
  localparam logic [1:0] FULL = 2'd3;

  logic       clock_control;
  logic [1:0] state [8];
  logic [1:0] task_tag [8];
  logic [3:0] fragment_tag [8];
  logic [7:0] discard;
  logic [4:0] word_count [8];
  logic [2:0] last_count [8];
  logic [7:0] end_flag;
  logic [7:0] free;
  logic [7:0] match;
  logic [7:0] mark;
  logic [7:0] write_slot;

  logic [7:0] open;
  logic [7:0] closing_slot;
  logic       write_now;
  logic [4:0] write_word;
  logic       write_bank;
  logic [5:0] write_address;
  logic       closing;
  logic [2:0] closing_count;

  logic [3:0] read_fragment;
  logic [3:0] read_word;
  logic [4:0] read_word_next;
  logic [2:0] read_slot;
  logic [7:0] read_slot_select;
  logic [7:0] available_slot;
  logic [7:0] last_slot;
  logic       read_end;
  logic       read_hit;
  logic       lookup;
  logic       room;
  logic       available;
  logic       conflict;
  logic       issue;
  logic       last_read;
  logic       finish;
  logic       row_end;
  logic       empty_push;
  logic       short_fragment;
  logic [2:0] match_slot;

  spgemm_clock_gate gate_control (
    .clk_in      (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .clk_out     (clock_control)
  );

  // free slots
  always_comb begin
    free_count = 4'd0;
    free_slot = 3'd0;
    free_select = 8'd0;
    for (int s = 7; s >= 0; s--) begin
      free[s] = state[s] == FREE;
      free_count = free_count + {3'd0, free[s]};
      if (free[s]) begin
        free_slot = 3'(s);
        free_select = 8'd1 << s;
      end
    end
  end

  assign slots_busy = free != 8'hff;

  // fill write, slot given one-hot
  always_comb begin
    write_word = 5'd0;
    fill_event_task = 2'd0;
    for (int s = 0; s < 8; s++) begin
      open[s] = (state[s] == REQUESTED) | (state[s] == FILLING);
      write_slot[s] = fill_valid & fill_slot_select[s] & open[s];
      closing_slot[s] = write_slot[s] & (fill_last | (word_count[s] == 5'd15));
      write_word = write_word | (fill_slot_select[s] ? word_count[s] : 5'd0);
      fill_event_task = fill_event_task | (fill_slot_select[s] ? task_tag[s] : 2'd0);
    end
  end

  assign write_now = |write_slot;
  assign write_bank = write_word[0];
  assign write_address = {fill_slot, write_word[3:1]};
  assign closing = |closing_slot;
  assign closing_count = (fill_last & (fill_count < 3'd4)) ? fill_count : 3'd4;
  assign fill_event = |(closing_slot & ~discard);
  assign fill_event_end = fill_last & fill_end;

  // slot lookup
  always_comb begin
    match_slot = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      match[s] = (state[s] != FREE) & ~discard[s] & (task_tag[s] == read_task) & (fragment_tag[s] == read_fragment);
      if (match[s]) begin
        match_slot = 3'(s);
      end
    end
  end

  assign lookup = read_task_valid & ~read_task_empty & ~read_hit;

  // bank read
  assign room = ({1'b0, buffer_count} + {1'b0, pending_valid}) < 3'd3;
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      available_slot[s] = word_count[s] != {1'b0, read_word};
      last_slot[s] = (state[s] == FULL) & (word_count[s] == read_word_next);
    end
  end

  assign available = |(read_slot_select & available_slot);
  assign conflict = write_now & (write_bank == read_word[0]);
  assign issue = read_hit & available & room & ~conflict;
  assign last_read = |(read_slot_select & last_slot);
  assign finish = issue & last_read;
  assign read_end = |(read_slot_select & end_flag);
  assign row_end = finish & read_end;
  assign empty_push = read_task_valid & read_task_empty & room;
  assign read_advance = row_end | empty_push;
  assign short_fragment = (word_count[read_slot] != 5'd16) | (last_count[read_slot] != 3'd4);

  // bank ports, the fill write wins
  for (genvar b = 0; b < 2; b++) begin : port
    logic write_here;
    logic read_here;

    assign write_here = write_now & (write_bank == 1'(b));
    assign read_here = issue & (read_word[0] == 1'(b));
    assign bank_enable[b] = write_here | read_here;
    assign bank_write[b] = write_here;
    assign bank_address[b] = write_here ? write_address : {read_slot, read_word[3:1]};
  end

  // read side
  always_ff @(posedge clock_control) begin
    if (rst) begin
      read_fragment <= 4'd0;
      read_word <= 4'd0;
      read_word_next <= 5'd1;
      read_slot <= 3'd0;
      read_slot_select <= 8'd0;
      read_hit <= 1'b0;
      pending_valid <= 1'b0;
      err_stray <= 1'b0;
      err_short <= 1'b0;
    end else begin
      pending_valid <= issue | empty_push;
      err_stray <= fill_valid & ~write_now;
      err_short <= finish & ~read_end & short_fragment;

      if (lookup) begin
        read_hit <= |match;
        read_slot <= match_slot;
        read_slot_select <= match;
      end

      if (finish) begin
        read_word <= 4'd0;
        read_word_next <= 5'd1;
        read_hit <= 1'b0;
        read_fragment <= read_end ? 4'd0 : read_fragment + 4'd1;
      end else if (issue) begin
        read_word <= read_word_next[3:0];
        read_word_next <= read_word_next + 5'd1;
      end
    end
  end

  always_ff @(posedge clock_control) begin
    if (issue | empty_push) begin
      pending_bank <= read_word[0];
      pending_data <= issue;
      if (!issue) begin
        pending_count <= 3'd0;
      end else if (last_read) begin
        pending_count <= last_count[read_slot];
      end else begin
        pending_count <= 3'd4;
      end
      pending_end <= ~issue | (last_read & read_end);
    end
  end

  // slot state
  for (genvar s = 0; s < 8; s++) begin : slot
    assign mark[s] = row_end & ~read_slot_select[s] & (state[s] != FREE) & (task_tag[s] == read_task);
  end

  always_ff @(posedge clock_control) begin
    for (int s = 0; s < 8; s++) begin
      if (rst) begin
        state[s] <= FREE;
      end else if (allocate && allocate_select[s]) begin
        state[s] <= REQUESTED;
      end else if (finish && read_slot_select[s]) begin
        state[s] <= FREE;
      end else if (closing_slot[s]) begin
        state[s] <= (discard[s] | mark[s]) ? FREE : FULL;
      end else if (write_slot[s]) begin
        state[s] <= FILLING;
      end else if ((mark[s] | discard[s]) && (state[s] == FULL)) begin
        state[s] <= FREE;
      end
    end
  end

  // tags and counts are read only while the slot is in use
  always_ff @(posedge clock_control) begin
    for (int s = 0; s < 8; s++) begin
      if (allocate && allocate_select[s]) begin
        task_tag[s] <= allocate_task;
        fragment_tag[s] <= allocate_fragment;
      end

      if (allocate && allocate_select[s]) begin
        discard[s] <= 1'b0;
      end else if (mark[s]) begin
        discard[s] <= 1'b1;
      end

      if (allocate && allocate_select[s]) begin
        word_count[s] <= 5'd0;
      end else if (write_slot[s]) begin
        word_count[s] <= word_count[s] + 5'd1;
      end

      if (closing_slot[s]) begin
        last_count[s] <= closing_count;
        end_flag[s] <= fill_last & fill_end;
      end
    end
  end

  // requests in flight
  always_ff @(posedge clock_control) begin
    if (rst) begin
      in_flight <= 3'd0;
    end else if (allocate && !closing) begin
      in_flight <= in_flight + 3'd1;
    end else if (closing && !allocate) begin
      in_flight <= in_flight - 3'd1;
    end
  end

endmodule
