// Ping-pong bin buffer
module bin_buffer (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,
  input  logic        run,
  input  logic        fout_valid,
  input  logic [31:0] fout_data,
  input  logic [8:0]  fout_index,
  input  logic [10:0] fout_tag,
  input  logic        rd_en,
  input  logic [8:0]  rd_bin,
  output logic [31:0] rd_data,
  output logic        block_ready,
  output logic [10:0] block_tag,
  input  logic        block_release
);

  // Position of the FFT output that announces a block. block_ready then rises three cycles before
  // the block's last write (position 511), which is what the extractor needs to fetch its first
  // context and still issue the first bin read in the cycle after that write.
  localparam logic [8:0] ANNOUNCE_INDEX = 9'd507;

  logic        control_clk;
  logic        even_clk;
  logic        tag0_clk;
  logic        tag1_clk;
  logic        select_clk;
  logic        take_output;
  logic        take_even;
  logic        take_first;
  logic        take_last;
  logic        take_announce;
  logic        release_now;
  logic        read_now;
  logic        write_strobe;
  logic [7:0]  write_word;
  logic [63:0] write_data;
  logic        write_half;
  logic        read_half;
  logic [1:0]  pending;
  logic [31:0] even_bin;
  logic [10:0] tag_half0;
  logic [10:0] tag_half1;
  logic        select_half;
  logic        select_high;
  logic        ce_half0;
  logic        ce_half1;
  logic        we_half0;
  logic        we_half1;
  logic [7:0]  addr_half0;
  logic [7:0]  addr_half1;
  logic [63:0] rdata_half0;
  logic [63:0] rdata_half1;
  logic [63:0] read_word;

  // decode the FFT output
  assign take_output = run && fout_valid;
  assign take_even = take_output && !fout_index[0];
  assign take_first = take_output && (fout_index == 9'd0);
  assign take_last = take_output && (fout_index == 9'd511);
  assign take_announce = take_output && (fout_index == ANNOUNCE_INDEX);
  assign release_now = run && block_release;
  assign read_now = run && rd_en;

  // gate the register banks
  clock_gate u_control_gate (
    .clk     (clk),
    .en      (run || !rst_n_sync),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  clock_gate u_even_gate (
    .clk     (clk),
    .en      (take_even),
    .test_en (scan_en),
    .gclk    (even_clk)
  );

  clock_gate u_tag0_gate (
    .clk     (clk),
    .en      (take_first && !write_half),
    .test_en (scan_en),
    .gclk    (tag0_clk)
  );

  clock_gate u_tag1_gate (
    .clk     (clk),
    .en      (take_first && write_half),
    .test_en (scan_en),
    .gclk    (tag1_clk)
  );

  clock_gate u_select_gate (
    .clk     (clk),
    .en      (read_now),
    .test_en (scan_en),
    .gclk    (select_clk)
  );

  // hold the even position until its odd partner arrives
  always_ff @(posedge even_clk) begin
    even_bin <= fout_data;
  end

  // keep each half's block tag
  always_ff @(posedge tag0_clk) begin
    tag_half0 <= fout_tag;
  end

  always_ff @(posedge tag1_clk) begin
    tag_half1 <= fout_tag;
  end

  // swap the write half after position 511
  always_ff @(posedge control_clk) begin
    if (!rst_n_sync)
      write_half <= 1'b0;
    else if (take_last)
      write_half <= !write_half;
  end

  // Swap the read half on a release, which comes in the cycle before a block's first read.
  // The reset value points at half 1, so that the first release selects half 0.
  always_ff @(posedge control_clk) begin
    if (!rst_n_sync)
      read_half <= 1'b1;
    else if (release_now)
      read_half <= !read_half;
  end

  // count announced blocks not yet released
  always_ff @(posedge control_clk) begin
    if (!rst_n_sync)
      pending <= 2'd0;
    else if (take_announce && !release_now)
      pending <= pending + 2'd1;
    else if (release_now && !take_announce)
      pending <= pending - 2'd1;
  end

  assign block_ready = (pending != 2'd0);
  assign block_tag = read_half ? tag_half0 : tag_half1;

  // write a word on every odd position
  assign write_strobe = fout_valid && fout_index[0];
  assign write_word = {fout_index[1], fout_index[2], fout_index[3], fout_index[4],
                       fout_index[5], fout_index[6], fout_index[7], fout_index[8]};
  assign write_data = {fout_data, even_bin};

  // steer each half to the writer or the reader
  assign we_half0 = write_strobe && !write_half;
  assign we_half1 = write_strobe && write_half;
  assign ce_half0 = run && (we_half0 || (rd_en && !read_half));
  assign ce_half1 = run && (we_half1 || (rd_en && read_half));
  assign addr_half0 = we_half0 ? write_word : rd_bin[7:0];
  assign addr_half1 = we_half1 ? write_word : rd_bin[7:0];

  sram_sp_256x64 u_half0 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (ce_half0),
    .we    (we_half0),
    .addr  (addr_half0),
    .wdata (write_data),
    .rdata (rdata_half0)
  );

  sram_sp_256x64 u_half1 (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (ce_half1),
    .we    (we_half1),
    .addr  (addr_half1),
    .wdata (write_data),
    .rdata (rdata_half1)
  );

  // remember which half and which bin of the word each read wants
  always_ff @(posedge select_clk) begin
    select_half <= read_half;
    select_high <= rd_bin[8];
  end

  // pick the bin from the word, one cycle after the read
  assign read_word = select_half ? rdata_half1 : rdata_half0;
  assign rd_data = select_high ? read_word[63:32] : read_word[31:0];

endmodule
