// Overlap-save framer
module framer (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,
  input  logic        run,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic        fin_valid,
  output logic [31:0] fin_data,
  output logic        fin_first,
  output logic [10:0] fin_tag,
  output logic        tlast_error
);

  localparam logic READ_SLOT = 1'b0;
  localparam logic WRITE_SLOT = 1'b1;

  // A block fills the whole 512-sample buffer, so occupancy counts samples from the block start.
  localparam logic signed [10:0] BLOCK_SAMPLES = 11'sd512;
  localparam logic signed [10:0] BLOCK_ADVANCE = 11'sd384;

  // Three words cover the two cycles between a pop and the landing of the word that replaces it.
  localparam logic [2:0] FIFO_DEPTH = 3'd3;

  // first word of block j of antenna a, (96a - 128 + 384j) mod 512 halved
  function automatic logic [7:0] start_word(input logic [1:0] antenna, input logic [1:0] block);
    logic [7:0] antenna_part;
    logic [7:0] block_part;
    antenna_part = {1'b0, antenna, 5'd0} + {2'b0, antenna, 4'd0};
    block_part = {block[0], 7'd0} + {block, 6'd0};
    return antenna_part + block_part + 8'd192;
  endfunction

  // samples before sample 0 in an antenna's first block, read as zero
  function automatic logic [8:0] zero_samples(input logic [1:0] antenna);
    case (antenna)
      2'd0:    return 9'd128;
      2'd1:    return 9'd32;
      default: return 9'd0;
    endcase
  endfunction

  logic slot;

  logic aligned;
  logic [1:0] ingress_antenna;
  logic ingress_odd;
  logic tready_q;
  logic accept;
  logic sample_accept;
  logic [1:0] next_antenna;

  logic signed [10:0] occupancy [4];
  logic signed [10:0] occupancy_next [4];
  logic [3:0] headroom_ok;
  logic [3:0] headroom_next;
  logic [3:0] block_ready;
  logic [3:0] first_done;

  logic [31:0] even_sample [4];
  logic [31:0] odd_sample [4];
  logic [3:0] write_pending;
  logic [7:0] write_word [4];
  logic [3:0] write_now;

  logic [3:0] sram_ce;
  logic [3:0] sram_we;
  logic [7:0] sram_addr [4];
  logic [63:0] sram_rdata [4];

  logic [1:0] read_antenna;
  logic [1:0] read_block;
  logic first_round;
  logic [7:0] read_word;
  logic [1:0] next_read_antenna;
  logic [1:0] next_read_block;
  logic [7:0] read_addr;
  logic word_written;
  logic issue_next;
  logic issue_ok;
  logic read_zero;
  logic issue;
  logic issue_last;

  logic land_valid;
  logic land_zero;
  logic [1:0] land_antenna;
  logic [63:0] land_word;

  logic [63:0] fifo_word [3];
  logic [1:0] fifo_head;
  logic [1:0] fifo_tail;
  logic [1:0] fifo_count;
  logic [2:0] fifo_committed;

  logic [8:0] out_sample;
  logic [1:0] out_antenna;
  logic [1:0] out_block;
  logic take;
  logic pop;
  logic [63:0] head_word;

  // alternate read and write slots
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      slot <= READ_SLOT;
    end else begin
      slot <= ~slot;
    end
  end

  // Accept ingress beats. The port falls with the synchronized reset, just after the clock edge that
  // lowers it and one edge before the logic behind it is reset, and the accept term uses the port as
  // it is shown.
  assign s_axis_tready = tready_q & rst_n_sync;
  assign accept = s_axis_tvalid & s_axis_tready;
  assign sample_accept = accept & aligned;
  assign next_antenna = sample_accept ? ingress_antenna + 2'd1 : ingress_antenna;

  logic ingress_clk;
  logic ingress_enable;

  assign ingress_enable = accept | ~rst_n_sync;

  clock_gate u_gate_ingress (
    .clk     (clk),
    .en      (ingress_enable),
    .test_en (scan_en),
    .gclk    (ingress_clk)
  );

  // track alignment, antenna and sample parity
  always_ff @(posedge ingress_clk) begin
    if (!rst_n_sync) begin
      aligned <= 1'b0;
      ingress_antenna <= 2'd0;
      ingress_odd <= 1'b0;
    end else if (!aligned) begin
      aligned <= s_axis_tlast;
    end else begin
      ingress_antenna <= ingress_antenna + 2'd1;
      if (ingress_antenna == 2'd3) begin
        ingress_odd <= ~ingress_odd;
      end
    end
  end

  // The ready flag of an antenna is at most two cycles old when it is used, and the antenna
  // takes no other sample in that time, so the flag never lets a slot be overwritten.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= headroom_ok[next_antenna];
    end
  end

  // flag tlast on the wrong antenna
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      tlast_error <= 1'b0;
    end else begin
      tlast_error <= sample_accept & (s_axis_tlast != (ingress_antenna == 2'd3));
    end
  end

  // mark the antennas whose first block has been read
  assign first_done = (4'd1 << read_antenna) - 4'd1;

  // count the samples held for each antenna's oldest unread block
  generate
    for (genvar a = 0; a < 4; a++) begin : g_antenna
      logic taken;
      logic released;
      logic [8:0] progress;
      logic [8:0] freed;
      logic signed [10:0] unread;
      logic even_enable;
      logic odd_enable;
      logic even_clk;
      logic odd_clk;
      logic word_enable;
      logic word_clk;

      assign taken = sample_accept & (ingress_antenna == a);
      assign released = issue_last & (read_antenna == a);

      always_comb begin
        occupancy_next[a] = occupancy[a];
        if (taken) begin
          occupancy_next[a] = occupancy_next[a] + 11'sd1;
        end
        if (released) begin
          occupancy_next[a] = occupancy_next[a] - BLOCK_ADVANCE;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
          occupancy[a] <= 11'sd128 - 11'sd96 * a;
        end else begin
          occupancy[a] <= occupancy_next[a];
        end
      end

      assign block_ready[a] = ~occupancy[a][10] & occupancy[a][9];

      // free the slots that the block has read, and those of the next block's overlap
      always_comb begin
        progress = 9'd0;
        if (read_antenna == a) begin
          progress = {read_word, 1'b0};
        end
        if (first_round && !first_done[a] && progress < zero_samples(a)) begin
          progress = zero_samples(a);
        end
        freed = progress;
        if (progress > 9'd384) begin
          freed = 9'd384;
        end
      end

      assign unread = occupancy[a] - $signed({2'b00, freed});
      assign headroom_next[a] = (unread < BLOCK_SAMPLES);

      always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
          headroom_ok[a] <= 1'b1;
        end else begin
          headroom_ok[a] <= headroom_next[a];
        end
      end

      // pair the samples before writing
      assign even_enable = taken & ~ingress_odd;
      assign odd_enable = taken & ingress_odd;

      clock_gate u_gate_even (
        .clk     (clk),
        .en      (even_enable),
        .test_en (scan_en),
        .gclk    (even_clk)
      );

      clock_gate u_gate_odd (
        .clk     (clk),
        .en      (odd_enable),
        .test_en (scan_en),
        .gclk    (odd_clk)
      );

      logic [31:0] even_q;
      logic [31:0] odd_q;

      always_ff @(posedge even_clk) begin
        even_q <= s_axis_tdata;
      end

      always_ff @(posedge odd_clk) begin
        odd_q <= s_axis_tdata;
      end

      assign even_sample[a] = even_q;
      assign odd_sample[a] = odd_q;

      always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
          write_pending[a] <= 1'b0;
        end else if (odd_enable) begin
          write_pending[a] <= 1'b1;
        end else if (write_now[a]) begin
          write_pending[a] <= 1'b0;
        end
      end

      assign write_now[a] = write_pending[a] & (slot == WRITE_SLOT);
      assign word_enable = write_now[a] | ~rst_n_sync;

      clock_gate u_gate_word (
        .clk     (clk),
        .en      (word_enable),
        .test_en (scan_en),
        .gclk    (word_clk)
      );

      logic [7:0] word_q;

      always_ff @(posedge word_clk) begin
        if (!rst_n_sync) begin
          word_q <= 8'd0;
        end else begin
          word_q <= word_q + 8'd1;
        end
      end

      assign write_word[a] = word_q;

      // share the port between ingress writes and block reads
      assign sram_we[a] = write_now[a];
      assign sram_ce[a] = write_now[a] | (issue & ~read_zero & (read_antenna == a));
      assign sram_addr[a] = (slot == WRITE_SLOT) ? write_word[a] : read_addr;

      sram_sp_256x64 u_buffer (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (sram_ce[a]),
        .we    (sram_we[a]),
        .addr  (sram_addr[a]),
        .wdata ({odd_sample[a], even_sample[a]}),
        .rdata (sram_rdata[a])
      );
    end
  endgenerate

  // Reads run ahead of the block start by up to three words, once a word is safely written,
  // so that the slots of the first samples are free when the block becomes ready. The decision
  // is registered in the write slot before each read slot, where nothing it uses can shrink.
  // Reads do not wait for run, because a stall that only leaves write slots would starve the
  // stream, and the full FIFO stops them during a stall.
  assign fifo_committed = {1'b0, fifo_count} + {2'b00, land_valid};
  assign word_written = occupancy[read_antenna] > $signed({2'b00, read_word, 1'b0} + 11'sd2);
  assign issue_next = (block_ready[read_antenna] | word_written) & (fifo_committed < FIFO_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      issue_ok <= 1'b0;
    end else begin
      issue_ok <= issue_next;
    end
  end

  assign issue = (slot == READ_SLOT) & issue_ok;
  assign issue_last = issue & (read_word == 8'd255);
  assign read_zero = first_round & (((read_antenna == 2'd0) & (read_word < 8'd64)) | ((read_antenna == 2'd1) & (read_word < 8'd16)));
  assign next_read_antenna = read_antenna + 2'd1;
  assign next_read_block = (read_antenna == 2'd3) ? read_block + 2'd1 : read_block;

  logic issue_clk;
  logic issue_enable;

  assign issue_enable = issue | ~rst_n_sync;

  clock_gate u_gate_issue (
    .clk     (clk),
    .en      (issue_enable),
    .test_en (scan_en),
    .gclk    (issue_clk)
  );

  // step through the block, then move to the next antenna's block
  always_ff @(posedge issue_clk) begin
    if (!rst_n_sync) begin
      read_antenna <= 2'd0;
      read_block <= 2'd0;
      first_round <= 1'b1;
      read_word <= 8'd0;
      read_addr <= start_word(2'd0, 2'd0);
    end else begin
      read_word <= read_word + 8'd1;
      read_addr <= read_addr + 8'd1;
      if (issue_last) begin
        read_antenna <= next_read_antenna;
        read_block <= next_read_block;
        read_addr <= start_word(next_read_antenna, next_read_block);
        if (read_antenna == 2'd3) begin
          first_round <= 1'b0;
        end
      end
    end
  end

  // land the read word one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    land_zero <= read_zero;
    land_antenna <= read_antenna;
  end

  assign land_word = land_zero ? 64'd0 : sram_rdata[land_antenna];

  // hold landed words until the block stream takes them
  generate
    for (genvar i = 0; i < 3; i++) begin : g_fifo
      logic entry_enable;
      logic entry_clk;

      assign entry_enable = land_valid & (fifo_tail == i);

      clock_gate u_gate_entry (
        .clk     (clk),
        .en      (entry_enable),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      logic [63:0] entry_q;

      always_ff @(posedge entry_clk) begin
        entry_q <= land_word;
      end

      assign fifo_word[i] = entry_q;
    end
  endgenerate

  // start a block only when all of its samples have arrived
  assign take = run & (fifo_count != 2'd0) & ((out_sample != 9'd0) | block_ready[out_antenna]);
  assign pop = take & out_sample[0];
  assign head_word = fifo_word[fifo_head];

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      fifo_head <= 2'd0;
      fifo_tail <= 2'd0;
      fifo_count <= 2'd0;
    end else begin
      if (land_valid) begin
        fifo_tail <= (fifo_tail == 2'd2) ? 2'd0 : fifo_tail + 2'd1;
      end
      if (pop) begin
        fifo_head <= (fifo_head == 2'd2) ? 2'd0 : fifo_head + 2'd1;
      end
      fifo_count <= fifo_count + {1'b0, land_valid} - {1'b0, pop};
    end
  end

  // stream blocks to the FFT while run is high
  logic out_clk;
  logic out_enable;
  logic stream_clk;
  logic stream_enable;

  assign out_enable = take | ~rst_n_sync;
  assign stream_enable = run | ~rst_n_sync;

  clock_gate u_gate_out (
    .clk     (clk),
    .en      (out_enable),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  clock_gate u_gate_stream (
    .clk     (clk),
    .en      (stream_enable),
    .test_en (scan_en),
    .gclk    (stream_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n_sync) begin
      out_sample <= 9'd0;
      out_antenna <= 2'd0;
      out_block <= 2'd0;
    end else begin
      out_sample <= out_sample + 9'd1;
      if (out_sample == 9'd511) begin
        out_antenna <= out_antenna + 2'd1;
        if (out_antenna == 2'd3) begin
          out_block <= out_block + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge stream_clk) begin
    if (!rst_n_sync) begin
      fin_valid <= 1'b0;
    end else begin
      fin_valid <= take;
    end
  end

  always_ff @(posedge stream_clk) begin
    fin_data <= out_sample[0] ? head_word[63:32] : head_word[31:0];
    fin_first <= (out_sample == 9'd0);
    fin_tag <= {out_antenna, start_word(out_antenna, out_block), 1'b0};
  end

endmodule
