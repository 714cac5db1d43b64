// Window table timing probe
`timescale 1ns / 1ps

// Every signal is sampled at the falling edge of core_clk and belongs to the rising edge that follows, so
// the probe never races a flop. Edges are numbered from 1 at the first rising edge of core_clk.
module window_probe (
  input logic        core_clk,
  input logic        axil_clk,
  input logic        rst_n_sync,
  input logic        run,
  input logic        blk_sync,
  input logic        extractor_idle,
  input logic        weight_load,
  input logic        start,
  input logic        req_write,
  input logic [11:0] req_addr,
  input logic        window_write,
  input logic        apply_window,
  input logic        ack_event
);

  int     file = 0;
  longint edges = 0;
  logic   idle_seen = 1'b0;
  logic   reset_seen = 1'b1;

  initial begin
    string name;
    if ($value$plusargs("window_probe=%s", name)) begin
      file = $fopen(name, "w");
      if (file == 0) begin
        $fatal(1, "window_probe: cannot write %s", name);
      end
    end
  end

  always @(posedge core_clk) begin
    edges++;
  end

  // write one line per event at the coming edge
  always @(negedge core_clk) begin
    if (file != 0) begin
      if (!rst_n_sync !== reset_seen) begin
        $fdisplay(file, "%0d %s", edges + 1, (rst_n_sync === 1'b1) ? "reset-end" : "reset");
        reset_seen = !rst_n_sync;
      end
      if (blk_sync === 1'b1) begin
        $fdisplay(file, "%0d sync", edges + 1);
      end
      if (extractor_idle !== idle_seen) begin
        $fdisplay(file, "%0d %s", edges + 1, (extractor_idle === 1'b1) ? "idle" : "busy");
        idle_seen = extractor_idle;
      end
      if (weight_load === 1'b1 && run === 1'b1) begin
        $fdisplay(file, "%0d load", edges + 1);
      end
      if (start === 1'b1) begin
        $fdisplay(file, "%0d take %s %h%s", edges + 1, req_write ? "write" : "read", req_addr,
                  (window_write === 1'b1) ? " window" : "");
      end
      if (apply_window === 1'b1) begin
        $fdisplay(file, "%0d apply", edges + 1);
      end
      if (axil_clk === 1'b0 && ack_event === 1'b1) begin
        $fdisplay(file, "%0d answer", edges + 1);
      end
    end
  end

  final begin
    if (file != 0) begin
      $fdisplay(file, "%0d end", edges);
      $fclose(file);
    end
  end

endmodule

bind kura_fcrx window_probe u_window_probe (
  .core_clk       (core_clk),
  .axil_clk       (axil_clk),
  .rst_n_sync     (core_rst_n_sync),
  .run            (run),
  .blk_sync       (blk_sync),
  .extractor_idle (extractor_idle),
  .weight_load    (u_extractor.stage1_load),
  .start          (u_regs.start),
  .req_write      (u_regs.req_write),
  .req_addr       (u_regs.req_addr),
  .window_write   (u_regs.window_write),
  .apply_window   (u_regs.apply_window),
  .ack_event      (u_axil.ack_event)
);
