// Two-port register file delay line
module fft_delay_sram #(
  parameter int WORDS = 127
) (
  input  logic        clk,
  input  logic        gclk,
  input  logic        scan_en,
  input  logic        rst_n_sync,
  input  logic        run,
  input  logic [31:0] feed,
  output logic [31:0] delayed
);

  localparam int ADDRESS_BITS = (WORDS > 63) ? 7 : 6;

  logic                    word_phase;
  logic [ADDRESS_BITS-1:0] address;
  logic                    read_enable;
  logic                    write_enable;
  logic [31:0]             pipe_feed_hold;
  logic [63:0]             read_word;

  // Words hold two samples. A word is written at the end of a low phase and read at the end of a
  // high phase, so the ports alternate and a word is read one cycle before it is overwritten.
  always_ff @(posedge gclk) begin
    if (!rst_n_sync) begin
      word_phase <= 1'b0;
    end else begin
      word_phase <= ~word_phase;
    end
  end

  // step the shared address after each write
  always_ff @(posedge gclk) begin
    if (!rst_n_sync) begin
      address <= '0;
    end else if (!word_phase) begin
      if (address == ADDRESS_BITS'(WORDS - 1)) begin
        address <= '0;
      end else begin
        address <= address + 1'b1;
      end
    end
  end

  // pair the older sample with the newer
  always_ff @(posedge gclk) begin
    pipe_feed_hold <= feed;
  end

  assign read_enable = run & word_phase;
  assign write_enable = run & ~word_phase;

  generate
    if (ADDRESS_BITS == 7) begin : gen_128
      regfile_2p_128x64 u_regfile (
        .scan_en (scan_en),
        .rclk  (clk),
        .ren   (read_enable),
        .raddr (address),
        .wclk  (clk),
        .wen   (write_enable),
        .waddr (address),
        .wdata ({feed, pipe_feed_hold}),
        .rdata (read_word)
      );
    end else begin : gen_64
      regfile_2p_64x64 u_regfile (
        .scan_en (scan_en),
        .rclk  (clk),
        .ren   (read_enable),
        .raddr (address),
        .wclk  (clk),
        .wen   (write_enable),
        .waddr (address),
        .wdata ({feed, pipe_feed_hold}),
        .rdata (read_word)
      );
    end
  endgenerate

  // older sample first, straight from the macro pins
  assign delayed = word_phase ? read_word[63:32] : read_word[31:0];

endmodule
