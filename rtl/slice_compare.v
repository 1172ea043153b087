module slice_compare (
  input             clk_mem,
  input             clk_dp,
  input             rst_n,
  input             scan_en,
  input      [1:0]  swath_id,

  input             classify_t9,
  input      [6:0]  context_t9,

  input             valid_t12,
  input             classify_t12,
  input      [15:0] row_t12,
  input      [7:0]  col_t12,
  input      [7:0]  x_t12,
  input      [6:0]  context_t12,
  input      [19:0] mean_t12,

  output reg        rec_valid,
  output reg [60:0] rec_data,
  output            busy,

  input             aux_ce,
  input             aux_we,
  input      [5:0]  aux_addr,
  input      [27:0] aux_wdata,
  output     [27:0] aux_rdata
);

  // threshold table, two contexts to a word
  wire [27:0] read_data;

  ram_1rw_64x28 u_table (
    .clk     (clk_mem),
    .scan_en (scan_en),
    .ce      (classify_t9 | aux_ce),
    .we      (aux_we),
    .addr    (aux_ce ? aux_addr : context_t9[6:1]),
    .wdata   (aux_wdata),
    .rdata   (read_data)
  );

  assign aux_rdata = read_data;

  reg        read_t10;
  reg        half_t10;
  reg [13:0] threshold_t11, threshold_t12, threshold_t13, threshold_t14;

  always @(posedge clk_dp) begin
    if (!rst_n)
      read_t10 <= 1'b0;
    else
      read_t10 <= classify_t9;
  end

  always @(posedge clk_dp) begin
    half_t10 <= context_t9[0];
    if (read_t10)
      threshold_t11 <= half_t10 ? read_data[27:14] : read_data[13:0];
    threshold_t12 <= threshold_t11;
    threshold_t13 <= threshold_t12;
    threshold_t14 <= threshold_t13;
  end

  // squared deviation
  wire signed [20:0] deviation = $signed({x_t12[7], x_t12, 12'd0}) - $signed({mean_t12[19], mean_t12});
  wire signed [10:0] quarter = deviation[20:10];
  wire        [9:0]  magnitude = quarter[10] ? 10'd0 - quarter[9:0] : quarter[9:0];

  reg        valid_t13, valid_t14, valid_t15, valid_t16;
  reg        classify_t13, classify_t14;
  reg        defect_t15, defect_t16;
  reg [9:0]  magnitude_t13;
  reg [19:0] square_t14, square_t15;
  reg [38:0] band_t13, band_t14, band_t15;
  reg [58:0] record_t16;

  always @(posedge clk_dp) begin
    if (!rst_n) begin
      valid_t13 <= 1'b0;
      valid_t14 <= 1'b0;
      valid_t15 <= 1'b0;
      valid_t16 <= 1'b0;
      classify_t13 <= 1'b0;
      classify_t14 <= 1'b0;
      defect_t15 <= 1'b0;
      defect_t16 <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      valid_t13 <= valid_t12;
      valid_t14 <= valid_t13;
      valid_t15 <= valid_t14;
      valid_t16 <= valid_t15;
      classify_t13 <= classify_t12;
      classify_t14 <= classify_t13;
      defect_t15 <= classify_t14 & (square_t14 > {2'd0, threshold_t14, 4'd0});
      defect_t16 <= defect_t15;
      rec_valid <= defect_t16;
    end
  end

  always @(posedge clk_dp) begin
    magnitude_t13 <= magnitude;
    band_t13 <= {row_t12, col_t12, context_t12, x_t12};
    square_t14 <= magnitude_t13 * magnitude_t13;
    band_t14 <= band_t13;
    square_t15 <= square_t14;
    band_t15 <= band_t14;
  end

  // record
  always @(posedge clk_dp) begin
    if (defect_t15)
      record_t16 <= {band_t15, square_t15};
    if (defect_t16)
      rec_data <= {swath_id, record_t16};
  end

  assign busy = valid_t13 | valid_t14 | valid_t15 | valid_t16 | rec_valid;

endmodule
