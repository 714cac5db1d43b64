// Single-port SRAM read hold through the gated clock pin
`timescale 1ns / 1ps

module sram_sp_hold_tb;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        ce = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] rdata;
  logic [63:0] reference [256];
  logic [63:0] held;
  int          checks = 0;
  int          errors = 0;
  int          hold_cycles = 0;

  always #0.5 clk = ~clk;

  sram_sp_256x64 dut (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata),
    .rdata   (rdata)
  );

  function automatic logic [63:0] pattern();
    return {$urandom, $urandom};
  endfunction

  // drive one cycle from the falling edge, then check the read port at the next falling edge
  task automatic cycle(input logic enable, input logic write, input logic [7:0] address);
    ce = enable;
    we = write;
    addr = address;
    wdata = pattern();
    if (enable && write) begin
      reference[address] = wdata;
    end
    @(negedge clk);
    if (enable && !write) begin
      held = reference[address];
    end else begin
      hold_cycles++;
    end
    checks++;
    if (rdata !== held) begin
      errors++;
      $error("cycle ce %b we %b addr %0d: read port %h, expected %h", enable, write, address, rdata, held);
    end
  endtask

  initial begin
    @(negedge clk);
    held = rdata;

    $display("sram_sp_hold: fill every word with write-only cycles");
    for (int i = 0; i < 256; i++) begin
      cycle(1'b1, 1'b1, 8'(i));
    end

    $display("sram_sp_hold: each read held over closed-gate and write-only cycles");
    for (int i = 0; i < 64; i++) begin
      logic [7:0] address;
      address = 8'($urandom);
      cycle(1'b1, 1'b0, address);
      repeat (1 + $urandom % 40) cycle(1'b0, 1'($urandom), 8'($urandom));
      cycle(1'b1, 1'b1, address);
      repeat (1 + $urandom % 8) cycle(1'b1, 1'b1, 8'($urandom));
      repeat ($urandom % 8) cycle(1'b0, 1'b0, 8'($urandom));
    end

    $display("sram_sp_hold: random traffic, half the cycles idle");
    for (int i = 0; i < 4000; i++) begin
      int choice;
      choice = $urandom % 10;
      cycle(choice >= 5, choice >= 8, 8'($urandom));
    end

    $display("sram_sp_hold: scan_en opens the gate without an access");
    scan_en = 1'b1;
    for (int i = 0; i < 500; i++) begin
      int choice;
      choice = $urandom % 10;
      cycle(choice >= 6, choice >= 8, 8'($urandom));
    end
    scan_en = 1'b0;
    for (int i = 0; i < 256; i++) begin
      cycle(1'b1, 1'b0, 8'(i));
    end
    cycle(1'b0, 1'b0, '0);

    $display("sram_sp_hold: %0d cycles checked, %0d with the read port holding", checks, hold_cycles);
    $display("sram_sp_hold: clock pin %0d access cycles, %0d closed, %0d scan, %0d edges, %0d edge faults",
             sram_pin_check_pkg::access_cycles, sram_pin_check_pkg::closed_cycles, sram_pin_check_pkg::scan_cycles,
             sram_pin_check_pkg::pin_edges, sram_pin_check_pkg::errors);
    errors += sram_pin_check_pkg::errors;
    if (sram_pin_check_pkg::closed_cycles == 0 || sram_pin_check_pkg::scan_cycles == 0) begin
      errors++;
      $error("the gate was never closed or never opened by scan_en");
    end
    if (errors == 0) begin
      $display("sram_sp_hold: PASS");
      $display("1 passed, 0 failed");
    end else begin
      $display("sram_sp_hold: FAIL with %0d errors", errors);
      $display("0 passed, 1 failed");
      $fatal(1, "sram_sp_hold failed");
    end
    $finish;
  end

endmodule
