// Register file
module reg_file #(
  parameter int NUM_CONTEXTS = 16
) (
  input  logic                       clk,
  input  logic                       rst_n_sync,
  input  logic                       scan_en,
  input  logic                       axil_in_reset,

  input  logic                       req_toggle,
  input  logic                       req_write,
  input  logic [11:0]                req_addr,
  input  logic [31:0]                req_wdata,
  input  logic [3:0]                 req_wstrb,
  output logic                       ack_toggle,
  output logic                       ack_error,
  output logic [31:0]                ack_rdata,

  output logic [NUM_CONTEXTS*18-1:0] ctx_active,
  output logic [4*32*12-1:0]         window_table,
  output logic [3:0]                 kp_shift,
  output logic [3:0]                 ki_shift,
  output logic                       set_valid,
  output logic [4:0]                 set_user,
  output logic [12:0]                set_delay,
  output logic [4:0]                 rd_user,
  input  logic [12:0]                rd_delay,
  input  logic [23:0]                rd_freq,

  input  logic                       tlast_error,
  input  logic                       err_dropped,
  input  logic                       block_done,
  input  logic                       run,
  input  logic                       blk_sync,
  input  logic                       extractor_idle
);

  localparam int INDEX_BITS = $clog2(NUM_CONTEXTS);
  localparam logic [31:0] ID_VALUE = 32'h4643_5258;

  // register groups of a read
  localparam logic [1:0] GROUP_MISC = 2'd0;
  localparam logic [1:0] GROUP_CONTEXT = 2'd1;
  localparam logic [1:0] GROUP_LOOP = 2'd2;
  localparam logic [1:0] GROUP_WINDOW = 2'd3;

  // addresses of the first page, as word indices
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CONTROL = 6'h01;
  localparam logic [5:0] WORD_STATUS = 6'h02;
  localparam logic [5:0] WORD_ERR_DROPPED = 6'h03;
  localparam logic [5:0] WORD_LOOP_GAIN = 6'h04;
  localparam logic [5:0] WORD_CONFIG = 6'h05;
  localparam logic [5:0] WORD_TLAST_ERRORS = 6'h06;
  localparam logic [5:0] WORD_BLOCKS = 6'h07;
  localparam logic [5:0] WORD_BIN_TOTAL = 6'h08;

  logic [17:0] shadow [NUM_CONTEXTS];
  logic [17:0] active [NUM_CONTEXTS];
  logic [11:0] weight [128];

  logic req_seen;
  logic start;
  logic writing;
  logic reply;
  logic [3:0] page;
  logic [5:0] word;
  logic [5:0] context_index;
  logic [INDEX_BITS-1:0] slot;
  logic context_mapped;
  logic misc_mapped;
  logic window_page;
  logic mapped;
  logic refused_write;
  logic request_error;

  logic commit_pending;
  logic commit_refused;
  logic window_pending;
  logic tlast_flag;
  logic [6:0] window_index;
  logic [11:0] window_weight;
  logic commit_request;
  logic apply_commit;
  logic apply_window;
  logic shadow_write;
  logic window_write;
  logic status_write;
  logic gain_write;
  logic dropped_clear;
  logic tlast_clear;
  logic delay_write;

  logic [15:0] dropped_count;
  logic [15:0] tlast_count;
  logic [31:0] block_count;
  logic [5:0] enabled_count;
  logic [5:0] wide_count;
  logic [10:0] bin_total;

  logic [1:0] read_group;
  logic read_error;
  logic [31:0] read_misc;
  logic [17:0] read_context;
  logic [23:0] read_loop;
  logic [11:0] read_window;
  logic [31:0] misc_value;
  logic [17:0] context_value;
  logic [31:0] reply_value;

  // Take a request once per toggle. The seen flag follows the toggle in every cycle and nothing is
  // taken while either domain is in reset, so a toggle moved by a reset is never taken as a request.
  assign start = rst_n_sync & ~axil_in_reset & (req_toggle != req_seen);

  always_ff @(posedge clk) begin
    req_seen <= req_toggle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync || axil_in_reset) begin
      reply <= 1'b0;
    end else begin
      reply <= start;
    end
  end

  // Registers are 32 bits wide, so the byte offset and the undefined data bits are ignored.
  logic [1:0] unused_offset;
  logic [9:0] unused_wdata;

  assign unused_offset = req_addr[1:0];
  assign unused_wdata = {req_wdata[31:25], req_wdata[15:13]};

  // decode the address
  assign page = req_addr[11:8];
  assign word = req_addr[7:2];
  assign context_index = req_addr[7:2];
  assign slot = context_index[INDEX_BITS-1:0];
  assign rd_user = req_addr[6:2];
  assign misc_mapped = (page == 4'h0) & (word <= WORD_BIN_TOTAL);
  assign context_mapped = ({26'd0, context_index} < NUM_CONTEXTS);
  assign window_page = (page == 4'h4) | (page == 4'h5);

  always_comb begin
    case (page)
      4'h0:    mapped = misc_mapped;
      4'h1:    mapped = context_mapped;
      4'h2:    mapped = context_mapped;
      4'h3:    mapped = ({27'd0, req_addr[6:2]} < NUM_CONTEXTS);
      4'h4:    mapped = 1'b1;
      4'h5:    mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
  end

  // writes with no byte enabled change nothing
  assign writing = start & req_write & mapped & (req_wstrb != 4'd0);
  assign commit_request = writing & (page == 4'h0) & (word == WORD_CONTROL) & req_wdata[0];
  assign status_write = writing & (page == 4'h0) & (word == WORD_STATUS);
  assign dropped_clear = writing & (page == 4'h0) & (word == WORD_ERR_DROPPED);
  assign gain_write = writing & (page == 4'h0) & (word == WORD_LOOP_GAIN);
  assign tlast_clear = writing & (page == 4'h0) & (word == WORD_TLAST_ERRORS);
  assign shadow_write = writing & (page == 4'h1) & ~commit_pending;
  assign window_write = writing & window_page & ~window_pending;
  assign delay_write = writing & (page == 4'h3) & ~req_addr[7];

  // refuse shadow writes during a commit and window writes while one is held
  assign refused_write = writing & (((page == 4'h1) & commit_pending) | (window_page & window_pending));
  assign request_error = ~mapped | refused_write;

  // apply commits between blocks
  assign apply_commit = commit_pending & (blk_sync | extractor_idle);

  // A WINDOW write taken at edge T is answered at edge E = T + 3 with SLVERR if the core domain is in reset
  // there, so the buffer is applied at the later of E and a block boundary. A boundary from T + 1 to E is
  // remembered and applied at E. At the first edge with rst_n_sync low, a buffer whose E has passed (answered
  // OKAY) is applied before the reset clears WINDOW_PENDING, and one taken later is dropped.
  logic [1:0] window_age;
  logic window_boundary;
  logic window_seen;
  logic window_at_answer;
  logic window_answered;

  assign window_boundary = blk_sync | extractor_idle;
  assign window_at_answer = (window_age == 2'd2);
  assign window_answered = (window_age == 2'd3);
  assign apply_window = window_pending
                      & ((window_at_answer & (window_seen | window_boundary) & rst_n_sync)
                       | (window_answered & (window_boundary | ~rst_n_sync)));

  // count the edges since the take, up to E and past it
  always_ff @(posedge clk) begin
    if (window_write) begin
      window_age <= 2'd0;
      window_seen <= 1'b0;
    end else begin
      if (!window_answered) begin
        window_age <= window_age + 2'd1;
      end
      window_seen <= window_seen | window_boundary;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      commit_pending <= 1'b0;
      commit_refused <= 1'b0;
      window_pending <= 1'b0;
      tlast_flag <= 1'b0;
    end else begin
      if (commit_request && !commit_pending) begin
        if (bin_total > 11'd512) begin
          commit_refused <= 1'b1;
        end else begin
          commit_pending <= 1'b1;
        end
      end else if (apply_commit) begin
        commit_pending <= 1'b0;
      end
      if (status_write && req_wdata[1]) begin
        commit_refused <= 1'b0;
      end
      if (window_write) begin
        window_pending <= 1'b1;
      end else if (apply_window) begin
        window_pending <= 1'b0;
      end
      if (tlast_error) begin
        tlast_flag <= 1'b1;
      end else if (status_write && req_wdata[3]) begin
        tlast_flag <= 1'b0;
      end
    end
  end

  // hold one window write
  logic hold_clk;

  clock_gate u_gate_hold (
    .clk     (clk),
    .en      (window_write),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    window_index <= req_addr[8:2];
    window_weight <= req_wdata[11:0];
  end

  // shadow and active contexts
  generate
    for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_context
      logic shadow_enable;
      logic shadow_clk;
      logic [17:0] shadow_q;

      assign shadow_enable = (shadow_write & (slot == c)) | ~rst_n_sync;

      clock_gate u_gate_shadow (
        .clk     (clk),
        .en      (shadow_enable),
        .test_en (scan_en),
        .gclk    (shadow_clk)
      );

      always_ff @(posedge shadow_clk) begin
        if (!rst_n_sync) begin
          shadow_q <= 18'd0;
        end else begin
          shadow_q <= {req_wdata[24:16], req_wdata[8:4], req_wdata[3:2], req_wdata[1], req_wdata[0]};
        end
      end

      assign shadow[c] = shadow_q;
    end
  endgenerate

  logic active_clk;
  logic active_enable;

  assign active_enable = apply_commit | ~rst_n_sync;

  clock_gate u_gate_active (
    .clk     (clk),
    .en      (active_enable),
    .test_en (scan_en),
    .gclk    (active_clk)
  );

  always_ff @(posedge active_clk) begin
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (!rst_n_sync) begin
        active[c] <= 18'd0;
      end else begin
        active[c] <= shadow[c];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      ctx_active[18*c +: 18] = active[c];
    end
  end

  // window table, one gated entry per weight
  generate
    for (genvar i = 0; i < 128; i++) begin : g_weight
      logic entry_enable;
      logic entry_clk;
      logic [11:0] entry_q;

      assign entry_enable = apply_window & (window_index == i);

      clock_gate u_gate_entry (
        .clk     (clk),
        .en      (entry_enable),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= window_weight;
      end

      assign weight[i] = entry_q;
      assign window_table[12*i +: 12] = entry_q;
    end
  endgenerate

  // loop gains
  logic gain_clk;
  logic gain_enable;

  assign gain_enable = gain_write | ~rst_n_sync;

  clock_gate u_gate_gain (
    .clk     (clk),
    .en      (gain_enable),
    .test_en (scan_en),
    .gclk    (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    if (!rst_n_sync) begin
      kp_shift <= 4'd4;
      ki_shift <= 4'd8;
    end else begin
      kp_shift <= req_wdata[3:0];
      ki_shift <= req_wdata[11:8];
    end
  end

  // write a loop delay one cycle after the request
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      set_valid <= 1'b0;
    end else begin
      set_valid <= delay_write;
    end
  end

  always_ff @(posedge clk) begin
    set_user <= req_addr[6:2];
    set_delay <= req_wdata[12:0];
  end

  // count events; a clear keeps an event of the same cycle
  logic count_clk;
  logic count_enable;

  assign count_enable = err_dropped | tlast_error | block_done | dropped_clear | tlast_clear | ~rst_n_sync;

  clock_gate u_gate_count (
    .clk     (clk),
    .en      (count_enable),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n_sync) begin
      dropped_count <= 16'd0;
      tlast_count <= 16'd0;
      block_count <= 32'd0;
    end else begin
      if (dropped_clear) begin
        dropped_count <= {15'd0, err_dropped};
      end else if (err_dropped && dropped_count != 16'hffff) begin
        dropped_count <= dropped_count + 16'd1;
      end
      if (tlast_clear) begin
        tlast_count <= {15'd0, tlast_error};
      end else if (tlast_error && tlast_count != 16'hffff) begin
        tlast_count <= tlast_count + 16'd1;
      end
      if (block_done) begin
        block_count <= block_count + 32'd1;
      end
    end
  end

  // add up the bins of the enabled shadow contexts, two cycles behind the shadow copy
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      enabled_count <= 6'd0;
      wide_count <= 6'd0;
      bin_total <= 11'd0;
    end else begin
      enabled_count <= count_enabled(shadow);
      wide_count <= count_wide(shadow);
      bin_total <= {1'b0, enabled_count, 4'd0} + {1'b0, wide_count, 4'd0};
    end
  end

  function automatic logic [5:0] count_enabled(input logic [17:0] contexts [NUM_CONTEXTS]);
    logic [5:0] total;
    total = 6'd0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      total = total + {5'd0, contexts[c][0]};
    end
    return total;
  endfunction

  function automatic logic [5:0] count_wide(input logic [17:0] contexts [NUM_CONTEXTS]);
    logic [5:0] total;
    total = 6'd0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      total = total + {5'd0, contexts[c][0] & contexts[c][1]};
    end
    return total;
  endfunction

  // select one value per register group
  always_comb begin
    case (word)
      WORD_ID:           misc_value = ID_VALUE;
      WORD_STATUS:       misc_value = {27'd0, ~run, tlast_flag, window_pending, commit_refused, commit_pending};
      WORD_ERR_DROPPED:  misc_value = {16'd0, dropped_count};
      WORD_LOOP_GAIN:    misc_value = {20'd0, ki_shift, 4'd0, kp_shift};
      WORD_CONFIG:       misc_value = 32'(NUM_CONTEXTS);
      WORD_TLAST_ERRORS: misc_value = {16'd0, tlast_count};
      WORD_BLOCKS:       misc_value = block_count;
      WORD_BIN_TOTAL:    misc_value = {21'd0, bin_total};
      default:           misc_value = 32'd0;
    endcase
  end

  assign context_value = (page == 4'h1) ? shadow[slot] : active[slot];

  logic read_clk;

  clock_gate u_gate_read (
    .clk     (clk),
    .en      (start),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_error <= request_error;
    read_misc <= misc_value;
    read_context <= context_value;
    read_loop <= req_addr[7] ? rd_freq : {{11{rd_delay[12]}}, rd_delay};
    read_window <= weight[req_addr[8:2]];
    case (page)
      4'h1:    read_group <= GROUP_CONTEXT;
      4'h2:    read_group <= GROUP_CONTEXT;
      4'h3:    read_group <= GROUP_LOOP;
      4'h4:    read_group <= GROUP_WINDOW;
      4'h5:    read_group <= GROUP_WINDOW;
      default: read_group <= GROUP_MISC;
    endcase
  end

  // answer the request
  always_comb begin
    case (read_group)
      GROUP_CONTEXT: reply_value = {7'd0, read_context[17:9], 7'd0, read_context[8:0]};
      GROUP_LOOP:    reply_value = {{8{read_loop[23]}}, read_loop};
      GROUP_WINDOW:  reply_value = {20'd0, read_window};
      default:       reply_value = read_misc;
    endcase
    if (read_error) begin
      reply_value = 32'd0;
    end
  end

  logic ack_clk;
  logic ack_enable;

  assign ack_enable = reply | ~rst_n_sync;

  clock_gate u_gate_ack (
    .clk     (clk),
    .en      (ack_enable),
    .test_en (scan_en),
    .gclk    (ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    if (!rst_n_sync) begin
      ack_toggle <= 1'b0;
      ack_error <= 1'b0;
      ack_rdata <= 32'd0;
    end else begin
      ack_toggle <= ~ack_toggle;
      ack_error <= read_error;
      ack_rdata <= reply_value;
    end
  end

endmodule
