// Simulation model of the fakeregfile_64x64 two-port register file
module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [5:0]  raddr_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:63];
  realtime   read_time;
  realtime   write_time;
  reg [5:0]  read_address;
  reg [5:0]  write_address;

  initial begin
    read_time = -1.0;
    write_time = -1.0;
  end

  // write under the bit mask
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time = $realtime;
      write_address = waddr_in;
      if (read_time == $realtime && read_address == waddr_in) begin
        $error("fakeregfile_64x64 %m: read and write of address %0d in one cycle", waddr_in);
      end
    end
  end

  // synchronous read, output held while ren_in is low
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= memory[raddr_in];
      read_time = $realtime;
      read_address = raddr_in;
      if (write_time == $realtime && write_address == raddr_in) begin
        $error("fakeregfile_64x64 %m: read and write of address %0d in one cycle", raddr_in);
      end
    end
  end

endmodule
