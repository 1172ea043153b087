module slice_curvature (
  input              clk_dp,
  input      [399:0] win_dist,
  output reg [3:0]   curv_bin
);

  // centre 3x3 of the window
  wire signed [18:0] d_nw = {{3{win_dist[16*6 + 15]}}, win_dist[16*6 +: 16]};
  wire signed [18:0] d_n  = {{3{win_dist[16*7 + 15]}}, win_dist[16*7 +: 16]};
  wire signed [18:0] d_ne = {{3{win_dist[16*8 + 15]}}, win_dist[16*8 +: 16]};
  wire signed [18:0] d_w  = {{3{win_dist[16*11 + 15]}}, win_dist[16*11 +: 16]};
  wire signed [18:0] d_c  = {{3{win_dist[16*12 + 15]}}, win_dist[16*12 +: 16]};
  wire signed [18:0] d_e  = {{3{win_dist[16*13 + 15]}}, win_dist[16*13 +: 16]};
  wire signed [18:0] d_sw = {{3{win_dist[16*16 + 15]}}, win_dist[16*16 +: 16]};
  wire signed [18:0] d_s  = {{3{win_dist[16*17 + 15]}}, win_dist[16*17 +: 16]};
  wire signed [18:0] d_se = {{3{win_dist[16*18 + 15]}}, win_dist[16*18 +: 16]};

  // first and second differences
  wire signed [18:0] gx_full  = d_e - d_w;
  wire signed [18:0] gy_full  = d_s - d_n;
  wire signed [18:0] gxx_full = d_e + d_w - (d_c <<< 1);
  wire signed [18:0] gyy_full = d_s + d_n - (d_c <<< 1);
  wire signed [18:0] gxy_full = d_se - d_sw - d_ne + d_nw;

  reg signed [8:0] gx;
  reg signed [8:0] gy;
  reg signed [9:0] gxx;
  reg signed [9:0] gyy;
  reg signed [9:0] gxy;

  // clamps, t+3
  always @(posedge clk_dp) begin
    if (gx_full > 19'sd255)
      gx <= 9'sd255;
    else if (gx_full < -19'sd255)
      gx <= -9'sd255;
    else
      gx <= gx_full[8:0];

    if (gy_full > 19'sd255)
      gy <= 9'sd255;
    else if (gy_full < -19'sd255)
      gy <= -9'sd255;
    else
      gy <= gy_full[8:0];

    if (gxx_full > 19'sd511)
      gxx <= 10'sd511;
    else if (gxx_full < -19'sd511)
      gxx <= -10'sd511;
    else
      gxx <= gxx_full[9:0];

    if (gyy_full > 19'sd511)
      gyy <= 10'sd511;
    else if (gyy_full < -19'sd511)
      gyy <= -10'sd511;
    else
      gyy <= gyy_full[9:0];

    if (gxy_full > 19'sd511)
      gxy <= 10'sd511;
    else if (gxy_full < -19'sd511)
      gxy <= -10'sd511;
    else
      gxy <= gxy_full[9:0];
  end

  // squares and cross product, t+4
  reg        [15:0] gx_square;
  reg        [15:0] gy_square;
  reg signed [16:0] gx_gy;
  reg signed [9:0]  gxx_4;
  reg signed [9:0]  gyy_4;
  reg signed [9:0]  gxy_4;

  always @(posedge clk_dp) begin
    gx_square <= gx * gx;
    gy_square <= gy * gy;
    gx_gy <= gx * gy;
    gxx_4 <= gxx;
    gyy_4 <= gyy;
    gxy_4 <= gxy;
  end

  // products in low and high halves of the 17-bit factor, t+5
  reg signed [17:0] xx_low;
  reg signed [17:0] xx_high;
  reg signed [17:0] yy_low;
  reg signed [17:0] yy_high;
  reg signed [17:0] xy_low;
  reg signed [17:0] xy_high;
  reg        [16:0] denominator_5;

  wire signed [8:0] gy_square_low  = {1'b0, gy_square[7:0]};
  wire signed [8:0] gy_square_high = {1'b0, gy_square[15:8]};
  wire signed [8:0] gx_square_low  = {1'b0, gx_square[7:0]};
  wire signed [8:0] gx_square_high = {1'b0, gx_square[15:8]};
  wire signed [8:0] gx_gy_low      = {1'b0, gx_gy[7:0]};
  wire signed [8:0] gx_gy_high     = gx_gy[16:8];

  always @(posedge clk_dp) begin
    xx_low <= gxx_4 * gy_square_low;
    xx_high <= gxx_4 * gy_square_high;
    yy_low <= gyy_4 * gx_square_low;
    yy_high <= gyy_4 * gx_square_high;
    xy_low <= gxy_4 * gx_gy_low;
    xy_high <= gxy_4 * gx_gy_high;
    denominator_5 <= {1'b0, gx_square} + {1'b0, gy_square};
  end

  // whole products, t+6
  reg signed [26:0] xx_product;
  reg signed [26:0] yy_product;
  reg signed [26:0] xy_product;
  reg        [18:0] triple_6;
  reg               flat_6;

  always @(posedge clk_dp) begin
    xx_product <= {xx_high[17], xx_high, 8'd0} + {{9{xx_low[17]}}, xx_low};
    yy_product <= {yy_high[17], yy_high, 8'd0} + {{9{yy_low[17]}}, yy_low};
    xy_product <= {xy_high[17], xy_high, 8'd0} + {{9{xy_low[17]}}, xy_low};
    triple_6 <= {2'd0, denominator_5} + {1'b0, denominator_5, 1'b0};
    flat_6 <= denominator_5 == 17'd0;
  end

  // numerator, t+7
  reg signed [28:0] numerator;
  reg        [18:0] triple_7;
  reg               flat_7;

  always @(posedge clk_dp) begin
    numerator <= {xx_product[26], xx_product, 1'b0} + {yy_product[26], yy_product, 1'b0} - {{2{xy_product[26]}}, xy_product};
    triple_7 <= triple_6;
    flat_7 <= flat_6;
  end

  // level comparisons, t+8
  // 8 |N| >= 3 D 2^s is checked on the signed numerator to avoid a separate absolute value stage
  wire signed [32:0] scaled_numerator = {numerator[28], numerator, 3'd0};
  reg  signed [32:0] step [0:6];

  always @(*) begin
    for (int s = 0; s < 7; s++)
      step[s] = {14'd0, triple_7} << s;
  end

  reg [6:0] level_reached;
  reg       negative;
  reg       flat_8;

  always @(posedge clk_dp) begin
    for (int s = 0; s < 7; s++) begin
      if (numerator[28])
        level_reached[s] <= (scaled_numerator + step[s]) <= 33'sd0;
      else
        level_reached[s] <= scaled_numerator >= step[s];
    end
    negative <= numerator[28];
    flat_8 <= flat_7;
  end

  // bin table, t+9
  reg [3:0] level;

  always @(*) begin
    level = 4'd0;
    for (int s = 0; s < 7; s++)
      level = level + {3'd0, level_reached[s]};
  end

  always @(posedge clk_dp) begin
    if (flat_8)
      curv_bin <= 4'd0;
    else if (level == 4'd0)
      curv_bin <= 4'd1;
    else if (negative)
      curv_bin <= 4'd8 + level;
    else
      curv_bin <= 4'd1 + level;
  end

endmodule
