// IFFT output reorder and quarter drop
module ifft_reorder (
  input  logic        clk,
  input  logic        stage_clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,
  input  logic        run,
  input  logic [31:0] in_data,
  input  logic        next_valid,
  input  logic        next_first,
  input  logic        push,
  input  logic        push_size32,
  input  logic [1:0]  push_antenna,
  input  logic [4:0]  push_context,
  output logic        y_valid,
  output logic [31:0] y_data,
  output logic        y_last,
  output logic [1:0]  y_antenna,
  output logic [4:0]  y_context
);

  // Kept sample n of a subband is read FIRE_AGE + 1 + (n - L/4) cycles after its position 0 is
  // written. The bound comes from the 32-point sample n = 15, written at position 30 and read
  // as the eighth kept sample. The 16-point mode uses the same age, so both sizes leave with
  // one latency.
  localparam logic [4:0] FIRE_AGE = 5'd23;
  localparam int SLOTS = 24;
  localparam int QUEUE = 8;

  logic [4:0]  write_count;
  logic [4:0]  write_position;
  logic        write_valid;
  logic        write_first;
  logic        write_bank;
  logic [4:0]  write_slot;
  logic [31:0] slot_data [2][32];
  logic        timer_pending [2];
  logic [4:0]  timer_count [2];
  logic        fire [2];
  logic        fire_any;
  logic [7:0]  queue_word [QUEUE];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [7:0]  queue_head;
  logic        record_clk;
  logic        read_active;
  logic        read_bank;
  logic        read_size32;
  logic [1:0]  read_antenna;
  logic [4:0]  read_context;
  logic [4:0]  read_index;
  logic [4:0]  read_position;
  logic [4:0]  read_slot;
  logic        read_last;
  logic [31:0] pipe_output;

  // slot of a kept position: lane p[1:0] - 1, row p[4:2]
  function automatic logic [4:0] slot_of(input logic [4:0] position);
    return {position[1:0] - 2'd1, position[4:2]};
  endfunction

  // position of the sample that arrives next
  assign write_position = next_first ? 5'd0 : write_count;

  always_ff @(posedge stage_clk) begin
    if (!rst_n_sync)
      write_count <= 5'd0;
    else
      write_count <= write_position + 5'd1;
  end

  // decode the write one cycle ahead; positions with p[1:0] = 0 hold the dropped quarter
  always_ff @(posedge stage_clk) begin
    if (!rst_n_sync) begin
      write_valid <= 1'b0;
      write_first <= 1'b0;
      write_bank <= 1'b1;
    end else begin
      write_valid <= next_valid && write_position[1:0] != 2'd0;
      write_first <= next_valid && next_first;
      if (next_valid && next_first)
        write_bank <= !write_bank;
    end
  end

  always_ff @(posedge stage_clk) begin
    write_slot <= slot_of(write_position);
  end

  // store kept samples, one clock gate per slot
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic        slot_clk;
      logic [31:0] pipe_reorder;

      clock_gate u_gate (
        .clk     (clk),
        .en      (run && write_valid && write_bank == bank && write_slot == slot),
        .test_en (scan_en),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        pipe_reorder <= in_data;
      end

      assign slot_data[bank][slot] = pipe_reorder;
    end

    // lane 3 holds no sample; its slots read as zero
    for (genvar slot = SLOTS; slot < 32; slot++) begin : g_empty
      assign slot_data[bank][slot] = 32'd0;
    end
  end

  // age each bank from its position 0 and fire the read at FIRE_AGE
  for (genvar bank = 0; bank < 2; bank++) begin : g_timer
    assign fire[bank] = timer_pending[bank] && timer_count[bank] == FIRE_AGE;

    always_ff @(posedge stage_clk) begin
      if (!rst_n_sync) begin
        timer_pending[bank] <= 1'b0;
        timer_count[bank] <= 5'd0;
      end else if (write_first && write_bank == bank) begin
        timer_pending[bank] <= 1'b1;
        timer_count[bank] <= 5'd1;
      end else begin
        if (fire[bank])
          timer_pending[bank] <= 1'b0;
        timer_count[bank] <= timer_count[bank] + 5'd1;
      end
    end
  end

  assign fire_any = fire[0] || fire[1];

  // queue the size and stream of each subband from the IFFT input to its read
  for (genvar entry = 0; entry < QUEUE; entry++) begin : g_queue
    logic       entry_clk;
    logic [7:0] word;

    clock_gate u_gate (
      .clk     (clk),
      .en      (run && push && queue_write == entry),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {push_size32, push_antenna, push_context};
    end

    assign queue_word[entry] = word;
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n_sync) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
    end else begin
      queue_write <= queue_write + {2'd0, push};
      queue_read <= queue_read + {2'd0, fire_any};
    end
  end

  assign queue_head = queue_word[queue_read];

  // read kept samples in natural order
  assign read_last = read_index == (read_size32 ? 5'd31 : 5'd15);

  always_ff @(posedge stage_clk) begin
    if (!rst_n_sync)
      read_active <= 1'b0;
    else if (fire_any)
      read_active <= 1'b1;
    else if (read_last)
      read_active <= 1'b0;
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n_sync)
      read_index <= 5'd0;
    else if (fire_any)
      read_index <= queue_head[7] ? 5'd8 : 5'd4;
    else
      read_index <= read_index + 5'd1;
  end

  // take the subband's record at the start of its read
  clock_gate u_record_gate (
    .clk     (clk),
    .en      (run && fire_any),
    .test_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    read_bank <= fire[1];
    read_size32 <= queue_head[7];
    read_antenna <= queue_head[6:5];
    read_context <= queue_head[4:0];
  end

  // bit-reverse the time index into the IFFT output position
  always_comb begin
    if (read_size32)
      read_position = {read_index[0], read_index[1], read_index[2], read_index[3], read_index[4]};
    else
      read_position = {1'b0, read_index[0], read_index[1], read_index[2], read_index[3]};
  end

  assign read_slot = slot_of(read_position);

  // register the outputs
  always_ff @(posedge stage_clk) begin
    if (!rst_n_sync) begin
      y_valid <= 1'b0;
      y_last <= 1'b0;
    end else begin
      y_valid <= read_active;
      y_last <= read_active && read_last;
    end
  end

  always_ff @(posedge stage_clk) begin
    pipe_output <= slot_data[read_bank][read_slot];
    y_antenna <= read_antenna;
    y_context <= read_context;
  end

  assign y_data = pipe_output;

endmodule
