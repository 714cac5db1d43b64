// Per-user timing loops
module timing_loops #(
  parameter int NUM_CONTEXTS = 16
) (
  input  logic                       clk,
  input  logic                       rst_n_sync,
  input  logic                       scan_en,
  input  logic [23:0]                err_data,
  input  logic                       err_valid,
  output logic                       err_ready,
  input  logic [3:0]                 kp_shift,
  input  logic [3:0]                 ki_shift,
  input  logic                       set_valid,
  input  logic [4:0]                 set_user,
  input  logic [12:0]                set_delay,
  input  logic [4:0]                 rd_user,
  output logic [12:0]                rd_delay,
  output logic [23:0]                rd_freq,
  output logic [NUM_CONTEXTS*13-1:0] delay_all,
  output logic                       err_dropped
);

  localparam int INDEX_BITS = $clog2(NUM_CONTEXTS);

  // delay limit of 2048 steps of 1/64 sample, with 11 fraction bits
  localparam logic signed [28:0] DELAY_MAX = 29'sd4194304;
  localparam logic signed [28:0] FREQ_MAX = 29'sd8388607;
  localparam logic signed [28:0] FREQ_MIN = -29'sd8388608;

  // scale an error word, RHE(e * 2^11, shift), exact for shifts up to 11
  function automatic logic signed [26:0] scale(input logic signed [15:0] error, input logic [3:0] shift);
    logic signed [26:0] wide;
    logic signed [15:0] floor_q;
    logic [3:0] rest;
    logic [3:0] half;
    logic [3:0] mask;
    logic [1:0] right;
    logic round_up;
    wide = {{11{error[15]}}, error};
    if (shift <= 4'd11) begin
      return wide <<< (4'd11 - shift);
    end
    right = 2'(shift - 4'd12);
    floor_q = error >>> ({2'b00, right} + 4'd1);
    mask = (4'd2 << right) - 4'd1;
    half = 4'd1 << right;
    rest = error[3:0] & mask;
    round_up = (rest > half) | ((rest == half) & floor_q[0]);
    return {{11{floor_q[15]}}, floor_q} + {26'd0, round_up};
  endfunction

  logic ready_q;

  logic in_valid;
  logic [4:0] in_user;
  logic signed [15:0] in_error;
  logic in_range;
  logic [INDEX_BITS-1:0] in_index;
  logic [INDEX_BITS-1:0] rd_index;
  logic in_keep;

  logic update_valid [1:2];
  logic [4:0] update_user_1;
  logic [4:0] update_user_2;
  logic signed [26:0] update_p_1;
  logic signed [26:0] update_p_2;
  logic signed [26:0] update_i;
  logic signed [23:0] update_f_read;
  logic signed [23:0] update_d_read_1;
  logic signed [23:0] update_d_read_2;
  logic update_near_1;
  logic update_near_2;
  logic update_far;
  logic in_near;
  logic in_far;
  logic signed [23:0] update_f;
  logic signed [23:0] result_d;
  logic stage1_clk;
  logic stage2_clk;
  logic result_clk;

  logic signed [23:0] loop_d [NUM_CONTEXTS];
  logic signed [23:0] loop_f [NUM_CONTEXTS];
  logic signed [12:0] loop_delay [NUM_CONTEXTS];

  logic signed [23:0] f_source;
  logic signed [27:0] f_sum;
  logic signed [23:0] f_new;
  logic signed [23:0] d_source;
  logic signed [28:0] d_sum;
  logic [23:0] round_sum;
  logic [2:0] unused_reserved;
  logic signed [23:0] d_new;
  logic signed [12:0] delay_new;

  logic signed [12:0] set_clamped;
  logic signed [23:0] set_d;

  // accept whenever the domain is out of reset
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  // the port falls with the synchronized reset, one edge before the logic behind it is reset
  assign err_ready = ready_q & rst_n_sync;

  // register the port as it is
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= err_valid & err_ready;
    end
  end

  assign unused_reserved = err_data[18:16];

  always_ff @(posedge clk) begin
    in_user <= err_data[23:19];
    in_error <= err_data[15:0];
  end

  // drop users without a loop
  assign in_range = ({27'd0, in_user} < NUM_CONTEXTS);
  assign in_index = in_range ? in_user[INDEX_BITS-1:0] : '0;

  // A delay write discards the words of its user still in the pipeline, here and in the stages below.
  assign in_keep = in_valid & in_range & ~(set_valid & (set_user == in_user));

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      err_dropped <= 1'b0;
    end else begin
      err_dropped <= in_valid & ~in_range;
    end
  end

  // advance the valid flags
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      update_valid[1] <= 1'b0;
      update_valid[2] <= 1'b0;
    end else begin
      update_valid[1] <= in_keep;
      update_valid[2] <= update_valid[1] & ~(set_valid & (set_user == update_user_1));
    end
  end

  // match the user with the two words ahead
  assign in_near = update_valid[1] & (update_user_1 == in_user);
  assign in_far = update_valid[2] & (update_user_2 == in_user);

  // Clock each update stage only while it takes a word. The stages hold between words, and no
  // stage reads a neighbour's data without that neighbour's valid flag.
  clock_gate u_gate_stage1 (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (stage1_clk)
  );

  clock_gate u_gate_stage2 (
    .clk     (clk),
    .en      (update_valid[1]),
    .test_en (scan_en),
    .gclk    (stage2_clk)
  );

  clock_gate u_gate_result (
    .clk     (clk),
    .en      (update_valid[2]),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  // Scale the error and read the state. A result two words ahead is taken here, so that the loop
  // stages forward only from the word just ahead.
  always_ff @(posedge stage1_clk) begin
    update_user_1 <= in_user;
    update_p_1 <= scale(in_error, kp_shift);
    update_i <= scale(in_error, ki_shift);
    update_f_read <= in_far ? update_f : loop_f[in_index];
    update_d_read_1 <= loop_d[in_index];
    update_near_1 <= in_near;
    update_far <= in_far;
  end

  // update the frequency
  assign f_source = update_near_1 ? update_f : update_f_read;

  assign f_sum = 28'(f_source) + 28'(update_i);

  always_comb begin
    if (f_sum > 28'(FREQ_MAX)) begin
      f_new = 24'(FREQ_MAX);
    end else if (f_sum < 28'(FREQ_MIN)) begin
      f_new = 24'(FREQ_MIN);
    end else begin
      f_new = f_sum[23:0];
    end
  end

  // pass the word on, with the delay two words ahead
  always_ff @(posedge stage2_clk) begin
    update_user_2 <= update_user_1;
    update_p_2 <= update_p_1;
    update_f <= f_new;
    update_d_read_2 <= update_far ? result_d : update_d_read_1;
    update_near_2 <= update_near_1;
  end

  // update the delay
  assign d_source = update_near_2 ? result_d : update_d_read_2;

  assign d_sum = 29'(d_source) + 29'(update_p_2) + 29'(update_f);

  // Round the delay from a second sum that adds the half, so that it is ready in the same cycle.
  assign round_sum = 24'(d_source) + 24'(update_p_2) + 24'(update_f) + 24'd1024;

  always_comb begin
    if (d_sum > DELAY_MAX) begin
      d_new = 24'(DELAY_MAX);
      delay_new = 13'sd2048;
    end else if (d_sum < -DELAY_MAX) begin
      d_new = 24'(-DELAY_MAX);
      delay_new = -13'sd2048;
    end else begin
      d_new = d_sum[23:0];
      delay_new = {round_sum[23:12], round_sum[11] & (round_sum[10:0] != 11'd0)};
    end
  end

  // keep the delay for the word behind
  always_ff @(posedge result_clk) begin
    result_d <= d_new;
  end

  // clamp a written delay to the loop range
  always_comb begin
    set_clamped = set_delay;
    if ($signed(set_delay) > 13'sd2048) begin
      set_clamped = 13'sd2048;
    end
    if ($signed(set_delay) < -13'sd2048) begin
      set_clamped = -13'sd2048;
    end
  end

  assign set_d = {set_clamped, 11'd0};

  // hold the state of each user; a delay write wins over an update in the same cycle
  generate
    for (genvar u = 0; u < NUM_CONTEXTS; u++) begin : g_user
      logic update_hit;
      logic set_hit;
      logic state_enable;
      logic state_clk;
      logic signed [23:0] d_q;
      logic signed [23:0] f_q;
      logic signed [12:0] delay_q;

      assign update_hit = update_valid[2] & (update_user_2 == u);
      assign set_hit = set_valid & (set_user == u);
      assign state_enable = update_hit | set_hit | ~rst_n_sync;

      clock_gate u_gate_state (
        .clk     (clk),
        .en      (state_enable),
        .test_en (scan_en),
        .gclk    (state_clk)
      );

      always_ff @(posedge state_clk) begin
        if (!rst_n_sync) begin
          d_q <= 24'sd0;
          f_q <= 24'sd0;
          delay_q <= 13'sd0;
        end else if (set_hit) begin
          d_q <= set_d;
          f_q <= 24'sd0;
          delay_q <= set_clamped;
        end else begin
          d_q <= d_new;
          f_q <= update_f;
          delay_q <= delay_new;
        end
      end

      assign loop_d[u] = d_q;
      assign loop_f[u] = f_q;
      assign loop_delay[u] = delay_q;
      assign delay_all[13*u +: 13] = delay_q;
    end
  endgenerate

  // read back for the register file
  assign rd_index = rd_user[INDEX_BITS-1:0];

  always_comb begin
    rd_delay = 13'd0;
    rd_freq = 24'd0;
    if ({27'd0, rd_user} < NUM_CONTEXTS) begin
      rd_delay = loop_delay[rd_index];
      rd_freq = loop_f[rd_index];
    end
  end

endmodule
