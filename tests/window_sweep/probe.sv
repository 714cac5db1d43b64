// WINDOW sweep probe
`timescale 1ns/1ps

module window_sweep_probe;

  kura_fcrx_tb bench ();

  // Each line names the core_clk edge that it concerns. Signals are read at the falling edge before it, as the
  // bench reads its ports.
  logic idle_seen = 1'bx;

  always @(negedge bench.core_clk) begin
    if (bench.dut.u_regs.start === 1'b1 && bench.dut.u_regs.req_write === 1'b1 &&
        bench.dut.u_regs.req_addr[11:9] == 3'b010)
      $display("probe take %0d %03h", bench.cycle + 1, bench.dut.u_regs.req_addr);
    if (bench.dut.u_extractor.blk_sync === 1'b1)
      $display("probe sync %0d", bench.cycle + 1);
    if (bench.dut.u_extractor.extractor_idle !== idle_seen) begin
      idle_seen = bench.dut.u_extractor.extractor_idle;
      $display("probe idle %0d %b", bench.cycle + 1, idle_seen);
    end
  end

endmodule
