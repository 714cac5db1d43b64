// AXI4-Lite protocol engine
module axil_slave (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,
  input  logic        core_in_reset,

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

  output logic        req_toggle,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack_toggle,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state;

  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic aw_held;
  logic w_held;
  logic ar_held;
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;
  logic [11:0] aw_addr;
  logic [11:0] ar_addr;
  logic [31:0] w_data;
  logic [3:0] w_strb;

  logic ack_seen;
  logic ack_event;
  logic start_write;
  logic start_read;
  logic finish;
  logic write_done;
  logic read_done;

  logic bvalid_q;
  logic rvalid_q;
  logic [1:0] bresp_q;
  logic [1:0] rresp_q;
  logic [31:0] rdata_q;

  // The ready flags are the port readies, and the takes use the same flags, so the engine takes exactly
  // the beats that the master sees taken.
  assign aw_take = s_axil_awvalid & awready_q;
  assign w_take = s_axil_wvalid & wready_q;
  assign ar_take = s_axil_arvalid & arready_q;

  // Hold one request of each channel until its response completes. A core reset leaves the held beats
  // alone, so a write whose address came before the reset and whose data came after it is served whole.
  assign write_done = s_axil_bvalid & s_axil_bready;
  assign read_done = s_axil_rvalid & s_axil_rready;
  assign aw_held_next = aw_take | (aw_held & ~write_done);
  assign w_held_next = w_take | (w_held & ~write_done);
  assign ar_held_next = ar_take | (ar_held & ~read_done);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
    end
  end

  // The ready flags are cleared through their asynchronous clear by the synchronized reset, a register
  // output, so they fall just after the clock edge that lowers it, one edge before the held beats are
  // reset. A core reset reaches them through core_in_reset at the next edge. These three flops have no
  // scan twin and stay out of the chains.
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      awready_q <= ~aw_held_next & ~core_in_reset;
      wready_q <= ~w_held_next & ~core_in_reset;
      arready_q <= ~ar_held_next & ~core_in_reset;
    end
  end

  assign s_axil_awready = awready_q;
  assign s_axil_wready = wready_q;
  assign s_axil_arready = arready_q;

  // Capture the port while nothing is held. A take cut by a reset at an edge then sets the held
  // flag or not, but never leaves it with a stale address or data word.
  logic aw_clk;
  logic w_clk;
  logic ar_clk;

  clock_gate u_gate_aw (
    .clk     (clk),
    .en      (~aw_held),
    .test_en (scan_en),
    .gclk    (aw_clk)
  );

  clock_gate u_gate_w (
    .clk     (clk),
    .en      (~w_held),
    .test_en (scan_en),
    .gclk    (w_clk)
  );

  clock_gate u_gate_ar (
    .clk     (clk),
    .en      (~ar_held),
    .test_en (scan_en),
    .gclk    (ar_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_addr <= s_axil_awaddr;
  end

  always_ff @(posedge w_clk) begin
    w_data <= s_axil_wdata;
    w_strb <= s_axil_wstrb;
  end

  always_ff @(posedge ar_clk) begin
    ar_addr <= s_axil_araddr;
  end

  // serve one request at a time, a complete write before a read
  assign start_write = (state == IDLE) & aw_held & w_held;
  assign start_read = (state == IDLE) & ar_held & ~(aw_held & w_held);

  // The acknowledge is only taken while busy and with the core out of reset, so a toggle
  // moved by a core reset is absorbed by ack_seen and never completes a request.
  assign ack_event = (state == BUSY) & (ack_toggle != ack_seen) & ~core_in_reset;
  assign finish = (state == BUSY) & (ack_event | core_in_reset);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      state <= IDLE;
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
      rresp_q <= RESP_OKAY;
    end else begin
      case (state)
        IDLE: begin
          if (start_write || start_read) begin
            req_write <= start_write;
            if (core_in_reset) begin
              bvalid_q <= start_write;
              rvalid_q <= start_read;
              bresp_q <= RESP_SLVERR;
              rresp_q <= RESP_SLVERR;
              state <= start_write ? WRITE_RESPONSE : READ_RESPONSE;
            end else begin
              req_toggle <= ~req_toggle;
              state <= BUSY;
            end
          end
        end
        BUSY: begin
          if (finish) begin
            bvalid_q <= req_write;
            rvalid_q <= ~req_write;
            bresp_q <= (ack_event & ~ack_error) ? RESP_OKAY : RESP_SLVERR;
            rresp_q <= (ack_event & ~ack_error) ? RESP_OKAY : RESP_SLVERR;
            state <= req_write ? WRITE_RESPONSE : READ_RESPONSE;
          end
        end
        WRITE_RESPONSE: begin
          if (write_done) begin
            bvalid_q <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          if (read_done) begin
            rvalid_q <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // follow the core acknowledge, so that only a change while busy counts
  always_ff @(posedge clk) begin
    ack_seen <= ack_toggle;
  end

  // capture read data, zero unless the core answered
  logic rdata_clk;
  logic rdata_enable;

  assign rdata_enable = ~rvalid_q;

  clock_gate u_gate_rdata (
    .clk     (clk),
    .en      (rdata_enable),
    .test_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= ack_event ? ack_rdata : 32'd0;
  end

  // request to the core domain
  assign req_addr = req_write ? aw_addr : ar_addr;
  assign req_wdata = w_data;
  assign req_wstrb = w_strb;

  // responses, which fall with the synchronized reset, one edge before the engine is reset
  assign s_axil_bvalid = bvalid_q & rst_n_sync;
  assign s_axil_bresp = bresp_q;
  assign s_axil_rvalid = rvalid_q & rst_n_sync;
  assign s_axil_rresp = rresp_q;
  assign s_axil_rdata = rdata_q;

endmodule
