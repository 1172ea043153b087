module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input             wen_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:128-1];

  // a read that meets a write on the same address, or an edge without a read, returns an unknown word
  always @(posedge rclk) begin
    if (ren_in && !(wen_in && waddr_in == raddr_in))
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // access probe for the testbench
  always @(posedge rclk)
    if (ren_in)
      ccl_macro_probe::note_access("fakeregfile_128x64 read");

  always @(posedge wclk)
    if (wen_in)
      ccl_macro_probe::note_access("fakeregfile_128x64 write");

endmodule
