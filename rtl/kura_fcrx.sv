// kura-fcrx top
module kura_fcrx #(
  parameter int NUM_CONTEXTS = 16
) (
  input  logic        core_clk,
  input  logic        axil_clk,
  input  logic        core_rst_n,
  input  logic        axil_rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [6:0]  m_axis_tuser,
  input  logic        m_axis_tready,

  input  logic [23:0] err_data,
  input  logic        err_valid,
  output logic        err_ready,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // The flow stitches the scan chains, so the RTL leaves them open.
  logic [15:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 16'd0;

  // resets: each port output falls with its domain's synchronized reset, so the
  // synchronizers' asynchronous outputs drive nothing
  logic core_rst_n_sync;
  logic axil_rst_n_sync;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .rst_n_async (),
    .rst_n_sync  (core_rst_n_sync)
  );

  reset_sync u_axil_reset (
    .clk         (axil_clk),
    .rst_n       (axil_rst_n),
    .test_mode   (test_mode),
    .rst_n_async (),
    .rst_n_sync  (axil_rst_n_sync)
  );

  // datapath stall from the egress
  logic run;

  // framer to long FFT
  logic fin_valid;
  logic [31:0] fin_data;
  logic fin_first;
  logic [10:0] fin_tag;
  logic tlast_error;

  framer u_framer (
    .clk           (core_clk),
    .rst_n_sync    (core_rst_n_sync),
    .scan_en       (scan_en),
    .run           (run),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .fin_valid     (fin_valid),
    .fin_data      (fin_data),
    .fin_first     (fin_first),
    .fin_tag       (fin_tag),
    .tlast_error   (tlast_error)
  );

  // long FFT to bin buffer
  logic fout_valid;
  logic [31:0] fout_data;
  logic [8:0] fout_index;
  logic [10:0] fout_tag;

  fft512 u_fft (
    .clk        (core_clk),
    .rst_n_sync (core_rst_n_sync),
    .scan_en    (scan_en),
    .run        (run),
    .fin_valid  (fin_valid),
    .fin_data   (fin_data),
    .fin_first  (fin_first),
    .fin_tag    (fin_tag),
    .fout_valid (fout_valid),
    .fout_data  (fout_data),
    .fout_index (fout_index),
    .fout_tag   (fout_tag)
  );

  // bin buffer and extractor
  logic rd_en;
  logic [8:0] rd_bin;
  logic [31:0] rd_data;
  logic block_ready;
  logic [10:0] block_tag;
  logic block_release;

  bin_buffer u_bins (
    .clk           (core_clk),
    .rst_n_sync    (core_rst_n_sync),
    .scan_en       (scan_en),
    .run           (run),
    .fout_valid    (fout_valid),
    .fout_data     (fout_data),
    .fout_index    (fout_index),
    .fout_tag      (fout_tag),
    .rd_en         (rd_en),
    .rd_bin        (rd_bin),
    .rd_data       (rd_data),
    .block_ready   (block_ready),
    .block_tag     (block_tag),
    .block_release (block_release)
  );

  logic [NUM_CONTEXTS*18-1:0] ctx_active;
  logic [4*32*12-1:0] window_table;
  logic [NUM_CONTEXTS*13-1:0] delay_all;
  logic blk_sync;
  logic extractor_idle;
  logic block_done;
  logic x_valid;
  logic [31:0] x_data;
  logic x_first;
  logic x_last;
  logic x_size32;
  logic [1:0] x_antenna;
  logic [4:0] x_context;
  logic [8:0] x_k0;
  logic [12:0] x_delay;
  logic [8:0] x_start;

  extractor #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_extractor (
    .clk            (core_clk),
    .rst_n_sync     (core_rst_n_sync),
    .scan_en        (scan_en),
    .run            (run),
    .rd_en          (rd_en),
    .rd_bin         (rd_bin),
    .rd_data        (rd_data),
    .block_ready    (block_ready),
    .block_tag      (block_tag),
    .block_release  (block_release),
    .ctx_active     (ctx_active),
    .window_table   (window_table),
    .delay_all      (delay_all),
    .blk_sync       (blk_sync),
    .extractor_idle (extractor_idle),
    .block_done     (block_done),
    .x_valid        (x_valid),
    .x_data         (x_data),
    .x_first        (x_first),
    .x_last         (x_last),
    .x_size32       (x_size32),
    .x_antenna      (x_antenna),
    .x_context      (x_context),
    .x_k0           (x_k0),
    .x_delay        (x_delay),
    .x_start        (x_start)
  );

  // rotator
  logic r_valid;
  logic [31:0] r_data;
  logic r_first;
  logic r_last;
  logic r_size32;
  logic [1:0] r_antenna;
  logic [4:0] r_context;

  rotator u_rotator (
    .clk        (core_clk),
    .rst_n_sync (core_rst_n_sync),
    .scan_en    (scan_en),
    .run        (run),
    .x_valid    (x_valid),
    .x_data     (x_data),
    .x_first    (x_first),
    .x_last     (x_last),
    .x_size32   (x_size32),
    .x_antenna  (x_antenna),
    .x_context  (x_context),
    .x_k0       (x_k0),
    .x_delay    (x_delay),
    .x_start    (x_start),
    .r_valid    (r_valid),
    .r_data     (r_data),
    .r_first    (r_first),
    .r_last     (r_last),
    .r_size32   (r_size32),
    .r_antenna  (r_antenna),
    .r_context  (r_context)
  );

  // short IFFT and egress
  logic y_valid;
  logic [31:0] y_data;
  logic y_last;
  logic [1:0] y_antenna;
  logic [4:0] y_context;

  ifft32 u_ifft (
    .clk        (core_clk),
    .rst_n_sync (core_rst_n_sync),
    .scan_en    (scan_en),
    .run        (run),
    .r_valid    (r_valid),
    .r_data     (r_data),
    .r_first    (r_first),
    .r_last     (r_last),
    .r_size32   (r_size32),
    .r_antenna  (r_antenna),
    .r_context  (r_context),
    .y_valid    (y_valid),
    .y_data     (y_data),
    .y_last     (y_last),
    .y_antenna  (y_antenna),
    .y_context  (y_context)
  );

  egress u_egress (
    .clk           (core_clk),
    .rst_n_sync    (core_rst_n_sync),
    .scan_en       (scan_en),
    .y_valid       (y_valid),
    .y_data        (y_data),
    .y_last        (y_last),
    .y_antenna     (y_antenna),
    .y_context     (y_context),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .run           (run)
  );

  // timing loops
  logic [3:0] kp_shift;
  logic [3:0] ki_shift;
  logic set_valid;
  logic [4:0] set_user;
  logic [12:0] set_delay;
  logic [4:0] rd_user;
  logic [12:0] rd_delay;
  logic [23:0] rd_freq;
  logic err_dropped;

  timing_loops #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_loops (
    .clk         (core_clk),
    .rst_n_sync  (core_rst_n_sync),
    .scan_en     (scan_en),
    .err_data    (err_data),
    .err_valid   (err_valid),
    .err_ready   (err_ready),
    .kp_shift    (kp_shift),
    .ki_shift    (ki_shift),
    .set_valid   (set_valid),
    .set_user    (set_user),
    .set_delay   (set_delay),
    .rd_user     (rd_user),
    .rd_delay    (rd_delay),
    .rd_freq     (rd_freq),
    .delay_all   (delay_all),
    .err_dropped (err_dropped)
  );

  // registers and the AXI4-Lite engine
  logic req_toggle;
  logic req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0] req_wstrb;
  logic ack_toggle;
  logic ack_error;
  logic [31:0] ack_rdata;

  reg_file #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_regs (
    .clk            (core_clk),
    .rst_n_sync     (core_rst_n_sync),
    .scan_en        (scan_en),
    .axil_in_reset  (~axil_rst_n_sync),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .ack_toggle     (ack_toggle),
    .ack_error      (ack_error),
    .ack_rdata      (ack_rdata),
    .ctx_active     (ctx_active),
    .window_table   (window_table),
    .kp_shift       (kp_shift),
    .ki_shift       (ki_shift),
    .set_valid      (set_valid),
    .set_user       (set_user),
    .set_delay      (set_delay),
    .rd_user        (rd_user),
    .rd_delay       (rd_delay),
    .rd_freq        (rd_freq),
    .tlast_error    (tlast_error),
    .err_dropped    (err_dropped),
    .block_done     (block_done),
    .run            (run),
    .blk_sync       (blk_sync),
    .extractor_idle (extractor_idle)
  );

  axil_slave u_axil (
    .clk              (axil_clk),
    .rst_n_sync       (axil_rst_n_sync),
    .scan_en          (scan_en),
    .core_in_reset    (~core_rst_n_sync),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .req_toggle       (req_toggle),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .req_wstrb        (req_wstrb),
    .ack_toggle       (ack_toggle),
    .ack_error        (ack_error),
    .ack_rdata        (ack_rdata)
  );

endmodule
