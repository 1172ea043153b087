module slice_feedthrough (
  input              clk_pix,
  input              rst_n,
  input              scan_en,
  input              patch_in_valid,
  input      [255:0] patch_in_data,
  output reg         patch_out_valid,
  output reg [255:0] patch_out_data
);

  wire data_clk;

  clock_gate u_data_gate (
    .clk         (clk_pix),
    .enable      (patch_in_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge clk_pix) begin
    if (!rst_n)
      patch_out_valid <= 1'b0;
    else
      patch_out_valid <= patch_in_valid;
  end

  // no reset on the data: it is qualified by the valid, and a reset gate on every bit costs power
  // on the busiest flops of the slice
  always @(posedge data_clk)
    patch_out_data <= patch_in_data;

endmodule
