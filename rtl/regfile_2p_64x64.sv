// Two-port register file, 64 words of 64 bits
module regfile_2p_64x64 (
  input  logic        scan_en,
  input  logic        rclk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  input  logic        wclk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_rclk;
  logic macro_wclk;

  // each port's clock pin sees an edge only in a cycle with an access on that port;
  // scan shift opens both gates
  sram_clock_gate u_read_gate (
    .clk     (rclk),
    .en      (ren),
    .test_en (scan_en),
    .gclk    (macro_rclk)
  );

  sram_clock_gate u_write_gate (
    .clk     (wclk),
    .en      (wen),
    .test_en (scan_en),
    .gclk    (macro_wclk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (macro_rclk),
    .wclk      (macro_wclk),
    .ren_in    (ren),
    .wen_in    (wen),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
