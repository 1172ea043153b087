module fakeram7_64x28 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [5:0]  addr_in,
  input      [27:0] wd_in,
  output reg [27:0] rd_out
);

  reg [27:0] mem [0:63];

  // a write cycle, or an edge without an access, leaves the read data unknown
  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
  end

  always @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= {28{1'bx}};
  end

  // access probe for the testbench
  always @(posedge clk)
    if (ce_in)
      ccl_macro_probe::note_access("fakeram7_64x28");

endmodule
