// Egress stream and stall
module egress (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,
  input  logic        y_valid,
  input  logic [31:0] y_data,
  input  logic        y_last,
  input  logic [1:0]  y_antenna,
  input  logic [4:0]  y_context,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [6:0]  m_axis_tuser,
  input  logic        m_axis_tready,
  output logic        run
);

  // run is registered from the fill, so the stall takes hold one cycle after the fill reaches
  // STALL_FILL and one more sample can arrive; DEPTH is STALL_FILL + 1 to hold it. With
  // m_axis_tready high every sample goes straight to the output register and the fill stays
  // at zero, so run never falls.
  localparam int DEPTH = 4;
  localparam logic [2:0] STALL_FILL = 3'd3;

  logic        accept;
  logic        take;
  logic        out_valid;
  logic        out_free;
  logic        from_buffer;
  logic        push;
  logic        load_output;
  logic        output_clk;
  logic [2:0]  fill;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [31:0] skid_data [DEPTH];
  logic [7:0]  skid_side [DEPTH];
  logic [31:0] pipe_egress;
  logic        out_last;
  logic [6:0]  out_user;

  // transfers on both sides
  assign accept = y_valid && run;
  assign take = m_axis_tvalid && m_axis_tready;
  assign out_free = !out_valid || take;
  assign from_buffer = out_free && fill != 3'd0;
  assign push = accept && !(out_free && fill == 3'd0);

  // write every accepted sample at the write pointer; the pointer moves only when the sample stays
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_skid
    logic        entry_clk;
    logic [31:0] pipe_skid;
    logic [7:0]  side;

    clock_gate u_gate (
      .clk     (clk),
      .en      (accept && write_pointer == entry),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      pipe_skid <= y_data;
      side <= {y_last, y_antenna, y_context};
    end

    assign skid_data[entry] = pipe_skid;
    assign skid_side[entry] = side;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      fill <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer <= read_pointer + {1'b0, from_buffer};
      fill <= fill + {2'd0, push} - {2'd0, from_buffer};
    end
  end

  // output register, loaded from the buffer first, else straight from the IFFT
  assign load_output = out_free && (fill != 3'd0 || accept);

  always_ff @(posedge clk) begin
    if (!rst_n_sync)
      out_valid <= 1'b0;
    else
      out_valid <= !out_free || fill != 3'd0 || accept;
  end

  clock_gate u_output_gate (
    .clk     (clk),
    .en      (load_output || !rst_n_sync),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (fill != 3'd0)
      pipe_egress <= skid_data[read_pointer];
    else
      pipe_egress <= y_data;
  end

  always_ff @(posedge output_clk) begin
    if (!rst_n_sync) begin
      out_last <= 1'b0;
      out_user <= 7'd0;
    end else if (fill != 3'd0) begin
      out_last <= skid_side[read_pointer][7];
      out_user <= skid_side[read_pointer][6:0];
    end else begin
      out_last <= y_last;
      out_user <= {y_antenna, y_context};
    end
  end

  // stall the datapath above the threshold
  always_ff @(posedge clk) begin
    if (!rst_n_sync)
      run <= 1'b1;
    else
      run <= fill < STALL_FILL;
  end

  // ports; tvalid falls with the synchronized reset, one edge before the logic behind it is reset
  assign m_axis_tdata = pipe_egress;
  assign m_axis_tvalid = out_valid && rst_n_sync;
  assign m_axis_tlast = out_last;
  assign m_axis_tuser = out_user;

endmodule
