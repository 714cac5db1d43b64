// Port and SRAM access trace of kura_fcrx
`timescale 1ns / 1ps

package kura_trace_pkg;
  int  file = 0;
  bit  gated = 1'b0;
  bit  opened = 1'b0;

  // open the trace named by +trace=FILE once for every writer
  function automatic int trace_file();
    string name;
    if (!opened) begin
      opened = 1'b1;
      if (!$value$plusargs("trace=%s", name)) begin
        $fatal(1, "kura_trace: no +trace=FILE");
      end
      file = $fopen(name, "w");
      if (file == 0) begin
        $fatal(1, "kura_trace: cannot write %s", name);
      end
      gated = $test$plusargs("trace_gated");
    end
    return file;
  endfunction

  function automatic longint picoseconds(realtime now);
    return longint'(now * 1000.0);
  endfunction

  function automatic string access(logic write);
    return (write === 1'b1) ? "write" : (write === 1'b0) ? "read" : "unknown";
  endfunction
endpackage

// every output port, sampled just before each rising and at each falling edge of core_clk
module kura_port_trace (
  input logic        core_clk,
  input logic        scan_en,
  input logic        s_axis_tready,
  input logic [31:0] m_axis_tdata,
  input logic        m_axis_tvalid,
  input logic        m_axis_tlast,
  input logic [6:0]  m_axis_tuser,
  input logic        err_ready,
  input logic        s_axil_awready,
  input logic        s_axil_wready,
  input logic [1:0]  s_axil_bresp,
  input logic        s_axil_bvalid,
  input logic        s_axil_arready,
  input logic [31:0] s_axil_rdata,
  input logic [1:0]  s_axil_rresp,
  input logic        s_axil_rvalid,
  input logic [15:0] scan_out
);

  logic [103:0] ports;
  logic [103:0] last_rise = 'x;
  logic [103:0] last_fall = 'x;
  longint       cycles = 0;
  longint       changes = 0;

  assign ports = {s_axis_tready, m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tuser, err_ready,
                  s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_arready, s_axil_rdata,
                  s_axil_rresp, s_axil_rvalid, scan_out};

  // write a sample only when it differs from the last one of the same edge
  always @(posedge core_clk) begin
    cycles++;
    if (ports !== last_rise) begin
      changes++;
      $fdisplay(kura_trace_pkg::trace_file(), "%0d port rise %h", kura_trace_pkg::picoseconds($realtime), ports);
      last_rise = ports;
    end
    if (scan_en !== 1'b0) begin
      $fdisplay(kura_trace_pkg::trace_file(), "%0d FAULT scan_en %b in the bench", kura_trace_pkg::picoseconds($realtime),
                scan_en);
    end
  end

  always @(negedge core_clk) begin
    if (ports !== last_fall) begin
      changes++;
      $fdisplay(kura_trace_pkg::trace_file(), "%0d port fall %h", kura_trace_pkg::picoseconds($realtime), ports);
      last_fall = ports;
    end
  end

  final begin
    $fdisplay(kura_trace_pkg::trace_file(), "end cycles %0d port changes %0d", cycles, changes);
    $fclose(kura_trace_pkg::trace_file());
  end

endmodule

// One SRAM port at the wrapper: every access on a core_clk edge, and the edges at the macro pin.
// A cycle with an access needs one pin edge; with +trace_gated a cycle without one needs none.
// An unknown enable before reset is traced, and its pin edges are left to the trace comparison.
module sram_port_trace (
  input logic        clk,
  input logic        enable,
  input logic        write,
  input logic [7:0]  address,
  input logic [63:0] data,
  input logic        pin
);

  int unsigned edges = 0;
  int unsigned counted = 0;
  logic        enable_seen = 1'b0;
  logic        started = 1'b0;
  logic        sampled = 1'b0;

  always @(posedge pin) begin
    edges++;
  end

  always @(posedge clk) begin
    if (enable !== 1'b0) begin
      $fdisplay(kura_trace_pkg::trace_file(), "%0d %m %s %b %h %h", kura_trace_pkg::picoseconds($realtime),
                kura_trace_pkg::access(write), enable, address, (write !== 1'b0) ? data : 64'd0);
    end
    enable_seen <= enable;
    sampled <= started;
  end

  always @(negedge clk) begin
    if (sampled) begin
      if (enable_seen === 1'b1 && edges - counted != 1) begin
        $fdisplay(kura_trace_pkg::trace_file(), "%0d FAULT %m %0d pin edges in an access cycle",
                  kura_trace_pkg::picoseconds($realtime), edges - counted);
      end else if (enable_seen === 1'b0 && kura_trace_pkg::gated && edges != counted) begin
        $fdisplay(kura_trace_pkg::trace_file(), "%0d FAULT %m %0d pin edges in a cycle with enable %b",
                  kura_trace_pkg::picoseconds($realtime), edges - counted, enable_seen);
      end
    end
    counted = edges;
    started = 1'b1;
  end

endmodule

// one macro port at its pins: what the macro does on each edge of its own clock pin
module sram_macro_trace (
  input logic        pin,
  input logic        enable,
  input logic        write,
  input logic [7:0]  address,
  input logic [63:0] data
);

  always @(posedge pin) begin
    if (enable !== 1'b0) begin
      $fdisplay(kura_trace_pkg::trace_file(), "%0d %m %s %b %h %h", kura_trace_pkg::picoseconds($realtime),
                kura_trace_pkg::access(write), enable, address, (write !== 1'b0) ? data : 64'd0);
    end
  end

endmodule

bind kura_fcrx kura_port_trace u_port_trace (
  .core_clk (core_clk), .scan_en (scan_en), .s_axis_tready (s_axis_tready), .m_axis_tdata (m_axis_tdata),
  .m_axis_tvalid (m_axis_tvalid), .m_axis_tlast (m_axis_tlast), .m_axis_tuser (m_axis_tuser),
  .err_ready (err_ready), .s_axil_awready (s_axil_awready), .s_axil_wready (s_axil_wready),
  .s_axil_bresp (s_axil_bresp), .s_axil_bvalid (s_axil_bvalid), .s_axil_arready (s_axil_arready),
  .s_axil_rdata (s_axil_rdata), .s_axil_rresp (s_axil_rresp), .s_axil_rvalid (s_axil_rvalid),
  .scan_out (scan_out)
);

bind sram_sp_256x64 sram_port_trace u_port_trace (
  .clk (clk), .enable (ce), .write (we), .address (addr), .data (wdata), .pin (u_macro.clk)
);

bind regfile_2p_128x64 sram_port_trace u_read_trace (
  .clk (rclk), .enable (ren), .write (1'b0), .address (8'(raddr)), .data (64'd0), .pin (u_macro.rclk)
);

bind regfile_2p_128x64 sram_port_trace u_write_trace (
  .clk (wclk), .enable (wen), .write (1'b1), .address (8'(waddr)), .data (wdata), .pin (u_macro.wclk)
);

bind regfile_2p_64x64 sram_port_trace u_read_trace (
  .clk (rclk), .enable (ren), .write (1'b0), .address (8'(raddr)), .data (64'd0), .pin (u_macro.rclk)
);

bind regfile_2p_64x64 sram_port_trace u_write_trace (
  .clk (wclk), .enable (wen), .write (1'b1), .address (8'(waddr)), .data (wdata), .pin (u_macro.wclk)
);

bind fakeram_256x64 sram_macro_trace u_pin_trace (
  .pin (clk), .enable (ce_in), .write (we_in), .address (addr_in), .data (wd_in)
);

bind fakeregfile_128x64 sram_macro_trace u_read_pin_trace (
  .pin (rclk), .enable (ren_in), .write (1'b0), .address (8'(raddr_in)), .data (64'd0)
);

bind fakeregfile_128x64 sram_macro_trace u_write_pin_trace (
  .pin (wclk), .enable (wen_in), .write (1'b1), .address (8'(waddr_in)), .data (wdata_in)
);

bind fakeregfile_64x64 sram_macro_trace u_read_pin_trace (
  .pin (rclk), .enable (ren_in), .write (1'b0), .address (8'(raddr_in)), .data (64'd0)
);

bind fakeregfile_64x64 sram_macro_trace u_write_pin_trace (
  .pin (wclk), .enable (wen_in), .write (1'b1), .address (8'(waddr_in)), .data (wdata_in)
);
