module ram_1rw_64x28 (
  input         clk,
  input         scan_en,
  input         ce,
  input         we,
  input  [5:0]  addr,
  input  [27:0] wdata,
  output [27:0] rdata
);

  wire macro_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x28 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
