// Subband extractor
module extractor #(
  parameter int NUM_CONTEXTS = 16
) (
  input  logic                       clk,
  input  logic                       rst_n_sync,
  input  logic                       scan_en,
  input  logic                       run,
  output logic                       rd_en,
  output logic [8:0]                 rd_bin,
  input  logic [31:0]                rd_data,
  input  logic                       block_ready,
  input  logic [10:0]                block_tag,
  output logic                       block_release,
  input  logic [NUM_CONTEXTS*18-1:0] ctx_active,
  input  logic [4*32*12-1:0]         window_table,
  input  logic [NUM_CONTEXTS*13-1:0] delay_all,
  output logic                       blk_sync,
  output logic                       extractor_idle,
  output logic                       block_done,
  output logic                       x_valid,
  output logic [31:0]                x_data,
  output logic                       x_first,
  output logic                       x_last,
  output logic                       x_size32,
  output logic [1:0]                 x_antenna,
  output logic [4:0]                 x_context,
  output logic [8:0]                 x_k0,
  output logic [12:0]                x_delay,
  output logic [8:0]                 x_start
);

  localparam int N = NUM_CONTEXTS;

  logic              control_clk;
  logic              fetch_tag_clk;
  logic              select_clk;
  logic              next_clk;
  logic              read_record_clk;
  logic              read_tag_clk;
  logic              record_clk;

  logic              start_block;
  logic              claimed;
  logic              fetch_busy;
  logic              fetch_first;
  logic [N-1:0]      remaining;
  logic [10:0]       fetch_tag;

  logic [N-1:0]      enables;
  logic [N-1:0]      masked;
  logic [N-1:0]      below;
  logic [N-1:0]      lowest;
  logic              found;
  logic              search_go;
  logic              mark_last;

  logic              sel_valid;
  logic              sel_first;
  logic              sel_empty;
  logic [N-1:0]      sel_onehot;
  logic              sel_moving;
  logic [17:0]       sel_word;
  logic [4:0]        sel_index;

  logic              next_valid;
  logic              next_first;
  logic              next_last;
  logic              next_empty;
  logic              next_taken;
  logic [8:0]        next_k0;
  logic              next_size32;
  logic [1:0]        next_shape;
  logic [4:0]        next_user;
  logic [4:0]        next_context;

  logic              read_active;
  logic [4:0]        read_l;
  logic              read_len32;
  logic              read_last;
  logic [8:0]        read_bin;
  logic              read_at_last;
  logic              read_first;
  logic              empty_slot;
  logic [8:0]        read_k0;
  logic [1:0]        read_shape;
  logic [4:0]        read_user;
  logic [4:0]        read_context;
  logic [10:0]       read_tag;
  logic [12:0]       user_delay;

  logic              stage1_valid;
  logic              stage1_first;
  logic              stage1_last;
  logic              stage1_load;
  logic [1:0]        stage1_group;
  logic              stage2_valid;
  logic              stage2_first;
  logic              stage2_last;
  logic              stage3_valid;
  logic              stage3_first;
  logic              stage3_last;
  logic              stage4_valid;
  logic              stage4_first;
  logic              stage4_last;

  // gate the control flops and every loaded record
  clock_gate u_control_gate (
    .clk     (clk),
    .en      (run || !rst_n_sync),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  clock_gate u_fetch_tag_gate (
    .clk     (clk),
    .en      (run && start_block),
    .test_en (scan_en),
    .gclk    (fetch_tag_clk)
  );

  clock_gate u_select_gate (
    .clk     (clk),
    .en      (run && search_go && found),
    .test_en (scan_en),
    .gclk    (select_clk)
  );

  clock_gate u_next_gate (
    .clk     (clk),
    .en      (run && sel_moving),
    .test_en (scan_en),
    .gclk    (next_clk)
  );

  clock_gate u_read_record_gate (
    .clk     (clk),
    .en      (run && next_taken),
    .test_en (scan_en),
    .gclk    (read_record_clk)
  );

  clock_gate u_read_tag_gate (
    .clk     (clk),
    .en      (run && next_taken && next_first),
    .test_en (scan_en),
    .gclk    (read_tag_clk)
  );

  clock_gate u_record_gate (
    .clk     (clk),
    .en      (run && stage4_valid && stage4_first),
    .test_en (scan_en),
    .gclk    (record_clk)
  );

  // Claim a block as soon as it is announced, three cycles before its last write. By then the
  // previous block's contexts are all fetched and its last window loads are done, so blk_sync
  // lets the register file swap the contexts and the window table on this edge.
  assign start_block = block_ready && !claimed;
  assign blk_sync = run && start_block;

  always_ff @(posedge fetch_tag_clk) begin
    fetch_tag <= block_tag;
  end

  // find the lowest enabled context not yet visited
  always_comb begin
    for (int c = 0; c < N; c++) begin
      enables[c] = ctx_active[18 * c];
    end
  end

  assign masked = enables & remaining;

  always_comb begin
    below = masked << 1;
    for (int shift = 1; shift < N; shift = shift * 2) begin
      below = below | (below << shift);
    end
  end

  assign lowest = masked & ~below;
  assign found = |masked;
  assign search_go = fetch_busy && (!sel_valid || sel_moving);

  // A failed search after the first one marks the entry that is moving on as the block's last.
  assign mark_last = search_go && !found && !fetch_first;

  always_ff @(posedge control_clk) begin
    if (!rst_n_sync) begin
      claimed <= 1'b0;
      fetch_busy <= 1'b0;
      fetch_first <= 1'b0;
      remaining <= '0;
    end else if (start_block) begin
      claimed <= 1'b1;
      fetch_busy <= 1'b1;
      fetch_first <= 1'b1;
      remaining <= '1;
    end else begin
      if (next_taken && next_first)
        claimed <= 1'b0;
      if (search_go) begin
        fetch_first <= 1'b0;
        fetch_busy <= found;
        remaining <= masked & ~lowest;
      end
    end
  end

  // hold the selected context
  always_ff @(posedge control_clk) begin
    if (!rst_n_sync) begin
      sel_valid <= 1'b0;
      sel_first <= 1'b0;
      sel_empty <= 1'b0;
    end else if (search_go) begin
      sel_valid <= found || fetch_first;
      sel_first <= fetch_first;
      sel_empty <= !found;
    end else if (sel_moving) begin
      sel_valid <= 1'b0;
    end
  end

  always_ff @(posedge select_clk) begin
    sel_onehot <= lowest;
  end

  // multiplex the selected context
  always_comb begin
    sel_word = 18'd0;
    sel_index = 5'd0;
    for (int c = 0; c < N; c++) begin
      sel_word = sel_word | ({18{sel_onehot[c]}} & ctx_active[18 * c +: 18]);
      sel_index = sel_index | ({5{sel_onehot[c]}} & 5'(c));
    end
  end

  assign sel_moving = sel_valid && (!next_valid || next_taken);

  // queue the next context
  always_ff @(posedge control_clk) begin
    if (!rst_n_sync) begin
      next_valid <= 1'b0;
      next_first <= 1'b0;
      next_last <= 1'b0;
      next_empty <= 1'b0;
    end else if (sel_moving) begin
      next_valid <= 1'b1;
      next_first <= sel_first;
      next_last <= sel_empty || mark_last;
      next_empty <= sel_empty;
    end else if (next_taken) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge next_clk) begin
    next_k0 <= sel_word[17:9];
    next_size32 <= sel_word[1];
    next_shape <= sel_word[3:2];
    next_user <= sel_word[8:4];
    next_context <= sel_index;
  end

  // read one bin per cycle
  assign read_at_last = read_active && (read_l == {read_len32, 4'b1111});
  assign read_first = read_active && (read_l == 5'd0);
  assign next_taken = next_valid && (!read_active || read_at_last);

  always_ff @(posedge control_clk) begin
    if (!rst_n_sync) begin
      read_active <= 1'b0;
      read_l <= 5'd0;
      read_len32 <= 1'b0;
      read_last <= 1'b0;
      read_bin <= 9'd0;
      empty_slot <= 1'b0;
    end else if (next_taken) begin
      read_active <= !next_empty;
      read_l <= 5'd0;
      read_len32 <= next_size32;
      read_last <= next_last;
      read_bin <= next_k0;
      empty_slot <= next_empty;
    end else begin
      empty_slot <= 1'b0;
      if (read_active) begin
        read_l <= read_l + 5'd1;
        read_bin <= read_bin + 9'd1;
        read_active <= !read_at_last;
      end
    end
  end

  always_ff @(posedge read_record_clk) begin
    read_k0 <= next_k0;
    read_shape <= next_shape;
    read_user <= next_user;
    read_context <= next_context;
  end

  always_ff @(posedge read_tag_clk) begin
    read_tag <= fetch_tag;
  end

  assign rd_en = read_active;
  assign rd_bin = read_bin;
  assign block_release = run && next_taken && next_first;
  assign block_done = run && ((read_at_last && read_last) || empty_slot);
  assign extractor_idle = !block_ready && !claimed && !fetch_busy && !sel_valid && !next_valid && !read_active && !empty_slot;

  // select the user's delay
  always_comb begin
    user_delay = 13'd0;
    for (int u = 0; u < N; u++) begin
      if (read_user == 5'(u))
        user_delay = delay_all[13 * u +: 13];
    end
  end

  // follow each bin through the read and the multiply
  always_ff @(posedge control_clk) begin
    if (!rst_n_sync) begin
      stage1_valid <= 1'b0;
      stage1_first <= 1'b0;
      stage1_last <= 1'b0;
      stage1_load <= 1'b0;
      stage1_group <= 2'd0;
      stage2_valid <= 1'b0;
      stage2_first <= 1'b0;
      stage2_last <= 1'b0;
      stage3_valid <= 1'b0;
      stage3_first <= 1'b0;
      stage3_last <= 1'b0;
      stage4_valid <= 1'b0;
      stage4_first <= 1'b0;
      stage4_last <= 1'b0;
      x_valid <= 1'b0;
      x_first <= 1'b0;
      x_last <= 1'b0;
    end else begin
      stage1_valid <= read_active;
      stage1_first <= read_first;
      stage1_last <= read_at_last;
      stage1_load <= read_active && (read_l[2:0] == 3'd0);
      stage1_group <= read_l[4:3];
      stage2_valid <= stage1_valid;
      stage2_first <= stage1_first;
      stage2_last <= stage1_last;
      stage3_valid <= stage2_valid;
      stage3_first <= stage2_first;
      stage3_last <= stage2_last;
      stage4_valid <= stage3_valid;
      stage4_first <= stage3_first;
      stage4_last <= stage3_last;
      x_valid <= stage4_valid;
      x_first <= stage4_first;
      x_last <= stage4_last;
    end
  end

  // weight the bins
  window_mult u_window (
    .clk          (clk),
    .scan_en      (scan_en),
    .run          (run),
    .bin          (rd_data),
    .shape_load   (read_first),
    .shape        (read_shape),
    .weight_load  (stage1_load),
    .weight_group (stage1_group),
    .window_table (window_table),
    .window_out   (x_data)
  );

  // Copy the subband record as its first sample leaves. The read stage keeps the record for at
  // least 16 cycles, so it still holds this subband four cycles after the first read.
  // The user's delay is sampled here as well, not at the first read, because the error timing
  // counts from EXTRACT_TO_EGRESS (82) cycles before the first egress beat, and this edge is that
  // point. Move the sample if a stage is added or removed behind the read.
  always_ff @(posedge record_clk) begin
    x_size32 <= read_len32;
    x_antenna <= read_tag[10:9];
    x_context <= read_context;
    x_k0 <= read_k0;
    x_delay <= user_delay;
    x_start <= read_tag[8:0];
  end

endmodule
