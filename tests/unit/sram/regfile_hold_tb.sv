// Two-port register file read hold through the gated clock pins
`timescale 1ns / 1ps

module regfile_hold_port #(
  parameter int ADDRESS_BITS = 7
) (
  input  logic clk,
  output logic done,
  output int   errors
);

  localparam int WORDS = 1 << ADDRESS_BITS;

  logic                    scan_en = 1'b0;
  logic                    ren = 1'b0;
  logic                    wen = 1'b0;
  logic [ADDRESS_BITS-1:0] raddr = '0;
  logic [ADDRESS_BITS-1:0] waddr = '0;
  logic [63:0]             wdata = '0;
  logic [63:0]             rdata;
  logic [63:0]             reference [WORDS];
  logic [63:0]             held;
  int                      checks = 0;
  int                      hold_cycles = 0;

  generate
    if (ADDRESS_BITS == 7) begin : gen_128
      regfile_2p_128x64 dut (
        .scan_en (scan_en),
        .rclk    (clk),
        .ren     (ren),
        .raddr   (raddr),
        .wclk    (clk),
        .wen     (wen),
        .waddr   (waddr),
        .wdata   (wdata),
        .rdata   (rdata)
      );
    end else begin : gen_64
      regfile_2p_64x64 dut (
        .scan_en (scan_en),
        .rclk    (clk),
        .ren     (ren),
        .raddr   (raddr),
        .wclk    (clk),
        .wen     (wen),
        .waddr   (waddr),
        .wdata   (wdata),
        .rdata   (rdata)
      );
    end
  endgenerate

  // Drive one cycle from the falling edge and check the read port at the next one. A read and a
  // write of one address in one cycle are kept apart, because the model refuses them.
  task automatic cycle(input logic read, input logic write, input int read_address, input int write_address);
    if (read && write && read_address == write_address) begin
      write_address = (write_address + 1) % WORDS;
    end
    ren = read;
    wen = write;
    raddr = ADDRESS_BITS'(read_address);
    waddr = ADDRESS_BITS'(write_address);
    wdata = {$urandom, $urandom};
    @(negedge clk);
    if (read) begin
      held = reference[read_address];
    end else begin
      hold_cycles++;
    end
    if (write) begin
      reference[write_address] = wdata;
    end
    checks++;
    if (rdata !== held) begin
      errors++;
      $error("%m: ren %b raddr %0d wen %b waddr %0d: read port %h, expected %h", read, read_address, write,
             write_address, rdata, held);
    end
  endtask

  initial begin
    done = 1'b0;
    errors = 0;
    @(negedge clk);
    held = rdata;

    $display("regfile_hold %0dx64: fill every word with write-only cycles", WORDS);
    for (int i = 0; i < WORDS; i++) begin
      cycle(1'b0, 1'b1, 0, i);
    end

    $display("regfile_hold %0dx64: each read held over closed-gate and write-only cycles", WORDS);
    for (int i = 0; i < 64; i++) begin
      int address;
      address = $urandom % WORDS;
      cycle(1'b1, 1'b0, address, 0);
      repeat (1 + $urandom % 40) cycle(1'b0, 1'b0, $urandom % WORDS, $urandom % WORDS);
      cycle(1'b0, 1'b1, 0, address);
      repeat (1 + $urandom % 8) cycle(1'b0, 1'b1, 0, $urandom % WORDS);
    end

    $display("regfile_hold %0dx64: the long FFT's pattern, read then write of one address", WORDS);
    for (int i = 0; i < 3 * WORDS; i++) begin
      cycle(1'b1, 1'b0, i % WORDS, 0);
      repeat ($urandom % 3) cycle(1'b0, 1'b0, 0, 0);
      cycle(1'b0, 1'b1, 0, i % WORDS);
      repeat ($urandom % 3) cycle(1'b0, 1'b0, 0, 0);
    end

    $display("regfile_hold %0dx64: random traffic on both ports", WORDS);
    for (int i = 0; i < 4000; i++) begin
      cycle(($urandom % 3) == 0, ($urandom % 3) == 0, $urandom % WORDS, $urandom % WORDS);
    end

    $display("regfile_hold %0dx64: scan_en opens both gates without an access", WORDS);
    scan_en = 1'b1;
    for (int i = 0; i < 500; i++) begin
      cycle(($urandom % 4) == 0, ($urandom % 4) == 0, $urandom % WORDS, $urandom % WORDS);
    end
    scan_en = 1'b0;
    for (int i = 0; i < WORDS; i++) begin
      cycle(1'b1, 1'b0, i, 0);
    end
    cycle(1'b0, 1'b0, 0, 0);

    $display("regfile_hold %0dx64: %0d cycles checked, %0d with the read port holding, %0d errors", WORDS, checks,
             hold_cycles, errors);
    done = 1'b1;
  end

endmodule

module regfile_hold_tb;

  logic clk = 1'b0;
  logic done_128;
  logic done_64;
  int   errors_128;
  int   errors_64;
  int   errors;

  always #0.5 clk = ~clk;

  regfile_hold_port #(.ADDRESS_BITS (7)) u_128 (.clk (clk), .done (done_128), .errors (errors_128));
  regfile_hold_port #(.ADDRESS_BITS (6)) u_64 (.clk (clk), .done (done_64), .errors (errors_64));

  initial begin
    wait (done_128 === 1'b1 && done_64 === 1'b1);
    @(negedge clk);
    $display("regfile_hold: clock pins %0d access cycles, %0d closed, %0d scan, %0d edges, %0d edge faults",
             sram_pin_check_pkg::access_cycles, sram_pin_check_pkg::closed_cycles, sram_pin_check_pkg::scan_cycles,
             sram_pin_check_pkg::pin_edges, sram_pin_check_pkg::errors);
    errors = errors_128 + errors_64 + sram_pin_check_pkg::errors;
    if (sram_pin_check_pkg::closed_cycles == 0 || sram_pin_check_pkg::scan_cycles == 0) begin
      errors++;
      $error("the gates were never closed or never opened by scan_en");
    end
    if (errors == 0) begin
      $display("regfile_hold: PASS");
      $display("1 passed, 0 failed");
    end else begin
      $display("regfile_hold: FAIL with %0d errors", errors);
      $display("0 passed, 1 failed");
      $fatal(1, "regfile_hold failed");
    end
    $finish;
  end

endmodule
