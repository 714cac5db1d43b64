// SRAM clock pin edge check
package sram_pin_check_pkg;
  int unsigned errors = 0;
  int unsigned access_cycles = 0;
  int unsigned closed_cycles = 0;
  int unsigned scan_cycles = 0;
  int unsigned pin_edges = 0;
endpackage

module sram_pin_check (
  input logic clk,
  input logic enable,
  input logic scan_en,
  input logic pin
);

  int unsigned edges = 0;
  int unsigned counted = 0;
  logic        expected = 1'b0;
  logic        started = 1'b0;
  logic        sampled = 1'b0;
  logic        enable_seen;
  logic        scan_seen;

  always @(posedge pin) begin
    edges++;
    sram_pin_check_pkg::pin_edges++;
  end

  // Take the enable that the clock edge sees. The gate's latch first takes a value in a low phase
  // of the clock, so the check starts after the first falling edge.
  always @(posedge clk) begin
    enable_seen <= enable;
    scan_seen <= scan_en;
    sampled <= started;
  end

  // Count at the falling edge, when the gated edge of the cycle has come and gone. A cycle with
  // an access or with scan_en high must give exactly one edge, any other cycle none.
  always @(negedge clk) begin
    if (sampled) begin
      expected = (enable_seen === 1'b1) || (scan_seen === 1'b1);
      if (edges - counted != (expected ? 1 : 0)) begin
        sram_pin_check_pkg::errors++;
        $error("%m: %0d clock pin edges in a cycle with enable %b and scan_en %b", edges - counted,
               enable_seen, scan_seen);
      end
      if (scan_seen === 1'b1) begin
        sram_pin_check_pkg::scan_cycles++;
      end else if (enable_seen === 1'b1) begin
        sram_pin_check_pkg::access_cycles++;
      end else begin
        sram_pin_check_pkg::closed_cycles++;
      end
    end
    counted = edges;
    started = 1'b1;
  end

endmodule

// every clock pin of every SRAM wrapper
bind sram_sp_256x64 sram_pin_check u_pin_check (
  .clk (clk), .enable (ce), .scan_en (scan_en), .pin (u_macro.clk)
);

bind regfile_2p_128x64 sram_pin_check u_read_pin_check (
  .clk (rclk), .enable (ren), .scan_en (scan_en), .pin (u_macro.rclk)
);

bind regfile_2p_128x64 sram_pin_check u_write_pin_check (
  .clk (wclk), .enable (wen), .scan_en (scan_en), .pin (u_macro.wclk)
);

bind regfile_2p_64x64 sram_pin_check u_read_pin_check (
  .clk (rclk), .enable (ren), .scan_en (scan_en), .pin (u_macro.rclk)
);

bind regfile_2p_64x64 sram_pin_check u_write_pin_check (
  .clk (wclk), .enable (wen), .scan_en (scan_en), .pin (u_macro.wclk)
);
