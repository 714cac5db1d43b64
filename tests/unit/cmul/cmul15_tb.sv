// Unit test of the split complex multiplier: every product equals the unsplit 16 x 16
// product, rounded half to even and saturated, CMUL_LATENCY cycles after its inputs.
// Extreme operands first, then random ones.
module cmul15_tb;
  import kura_pkg::*;

  logic        clk = 1'b0;
  logic [31:0] sample;
  logic [15:0] twiddle_re;
  logic [15:0] twiddle_im;
  logic [31:0] product;
  logic [31:0] expected [$];
  int          checked = 0;
  int          errors = 0;

  cmul15 dut (.clk(clk), .sample(sample), .twiddle_re(twiddle_re), .twiddle_im(twiddle_im), .product(product));

  always #5 clk = ~clk;

  function automatic logic [31:0] reference(input logic [31:0] s, input logic [15:0] wr, input logic [15:0] wi);
    logic signed [32:0] re;
    logic signed [32:0] im;
    re = 33'($signed(s[15:0]) * $signed(wr)) - 33'($signed(s[31:16]) * $signed(wi));
    im = 33'($signed(s[15:0]) * $signed(wi)) + 33'($signed(s[31:16]) * $signed(wr));
    return pack(sat16(rhe({{15{re[32]}}, re}, 15)), sat16(rhe({{15{im[32]}}, im}, 15)));
  endfunction

  task automatic apply(input logic [31:0] s, input logic [15:0] wr, input logic [15:0] wi);
    sample = s;
    twiddle_re = wr;
    twiddle_im = wi;
    expected.push_back(reference(s, wr, wi));
    @(posedge clk);
    #1;
    if (expected.size() >= CMUL_LATENCY) begin
      logic [31:0] want;
      want = expected.pop_front();
      checked++;
      if (product !== want) begin
        errors++;
        if (errors < 10) $display("cmul15: got %08x, want %08x", product, want);
      end
    end
  endtask

  initial begin
    static logic [15:0] edges [8] = '{16'h8000, 16'h8001, 16'hffff, 16'h0000, 16'h0001, 16'h7fff, 16'h00ff, 16'hff00};
    foreach (edges[a]) foreach (edges[b]) foreach (edges[c]) foreach (edges[d])
      apply({edges[b], edges[a]}, edges[c], edges[d]);
    repeat (200000) apply($urandom, 16'($urandom), 16'($urandom));
    repeat (CMUL_LATENCY + 1) apply('0, '0, '0);
    if (errors == 0 && checked > 200000) begin
      $display("cmul15: %0d products checked at a latency of %0d", checked, CMUL_LATENCY);
      $display("TEST PASS");
    end else begin
      $display("cmul15: %0d of %0d products wrong", errors, checked);
      $error("TEST FAIL");
    end
    $finish;
  end
endmodule
