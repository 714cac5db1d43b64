// SRAM wrapper and model unit testbench
`timescale 1ns / 1ps

module sram_tb;

  logic clk = 1'b0;
  logic ce = 1'b0;
  logic we = 1'b0;
  logic [7:0] addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] rdata;
  logic [63:0] reference [256];
  int errors = 0;

  always #0.5 clk = ~clk;

  sram_sp_256x64 dut (
    .clk   (clk),
    .scan_en (1'b0),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  // one port access, driven on the falling edge
  task automatic access(input logic enable, input logic write, input logic [7:0] address, input logic [63:0] data);
    @(negedge clk);
    ce = enable;
    we = write;
    addr = address;
    wdata = data;
  endtask

  function automatic logic [63:0] pattern(int index, int round);
    return {32'(index * 2654435761 + round), 32'(~index ^ (round << 8))};
  endfunction

  initial begin
    logic [63:0] last;

    // fill every word, then read every word back
    $display("sram: fill and read back");
    for (int i = 0; i < 256; i++) begin
      access(1'b1, 1'b1, 8'(i), pattern(i, 1));
      reference[i] = pattern(i, 1);
    end
    for (int i = 0; i < 256; i++) begin
      access(1'b1, 1'b0, 8'(i), '0);
      @(negedge clk);
      ce = 1'b0;
      if (rdata !== reference[i]) begin
        $error("word %0d: %h expected %h", i, rdata, reference[i]);
        errors++;
      end
    end

    // the read port keeps its word on a write cycle and while disabled
    $display("sram: read port holds on writes and idle cycles");
    access(1'b1, 1'b0, 8'd17, '0);
    @(negedge clk);
    last = rdata;
    we = 1'b1;
    addr = 8'd17;
    wdata = pattern(17, 2);
    reference[17] = pattern(17, 2);
    @(negedge clk);
    ce = 1'b0;
    if (rdata !== last) begin
      $error("read port changed on a write cycle");
      errors++;
    end
    repeat (3) @(negedge clk);
    if (rdata !== last) begin
      $error("read port changed while disabled");
      errors++;
    end
    access(1'b1, 1'b0, 8'd17, '0);
    @(negedge clk);
    if (rdata !== reference[17]) begin
      $error("word 17 after rewrite: %h", rdata);
      errors++;
    end

    // random traffic against the reference
    $display("sram: random traffic");
    for (int i = 0; i < 5000; i++) begin
      logic [7:0] address;
      bit write;
      address = 8'($urandom);
      write = $urandom % 2;
      access(1'b1, write, address, pattern(address, i));
      if (write) begin
        reference[address] = pattern(address, i);
      end
      @(negedge clk);
      ce = 1'b0;
      if (!write && rdata !== reference[address]) begin
        $error("random read of word %0d", address);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("sram: PASS");
      $display("1 passed, 0 failed");
    end else begin
      $display("sram: FAIL with %0d errors", errors);
      $display("0 passed, 1 failed");
      $fatal(1, "sram test failed");
    end
    $finish;
  end

endmodule
