module slice_threshold (
  input             clk_thr,
  input             rst_n,
  input             run,
  input      [7:0]  cfg_thr_gain,
  input      [15:0] cfg_thr_min_count,
  input      [13:0] cfg_thr_min,
  input      [13:0] cfg_thr_default,

  output            stats_ren,
  output     [6:0]  stats_addr,
  input      [63:0] stats_rdata,

  output reg        table_we,
  output reg [5:0]  table_addr,
  output reg [27:0] table_wdata,
  output            done
);

  // statistics reads, one a cycle
  reg [7:0] read_index;

  wire reading = run & ~read_index[7];

  assign stats_ren = reading;
  assign stats_addr = read_index[6:0];
  assign done = table_we & (&table_addr);

  always @(posedge clk_thr) begin
    if (!rst_n || done)
      read_index <= 8'd0;
    else if (reading)
      read_index <= read_index + 8'd1;
  end

  // valid through the stages
  reg       issued;
  reg [6:0] stage_valid;

  always @(posedge clk_thr) begin
    if (!rst_n) begin
      issued <= 1'b0;
      stage_valid <= 7'd0;
    end else begin
      issued <= reading;
      stage_valid <= {stage_valid[5:0], issued};
    end
  end

  // capture
  reg signed [19:0] mean_a;
  reg        [27:0] msq_a;
  reg        [15:0] count_a;

  always @(posedge clk_thr) begin
    if (issued) begin
      mean_a <= stats_rdata[63:44];
      msq_a <= stats_rdata[43:16];
      count_a <= stats_rdata[15:0];
    end
  end

  // mean squared from the magnitude in two halves
  reg [19:0] magnitude_b;
  reg [27:0] msq_b, msq_c, msq_d;
  reg        few_b, few_c, few_d, few_e, few_f;
  reg [19:0] high_c, cross_c, low_c;
  reg [27:0] mean_square_d;
  reg [27:0] variance_e;
  reg [19:0] scaled_f;
  reg [13:0] threshold_g;

  wire [9:0]  magnitude_high = magnitude_b[19:10];
  wire [9:0]  magnitude_low = magnitude_b[9:0];
  wire [39:0] mean_square = {high_c, 20'd0} + {9'd0, cross_c, 11'd0} + {20'd0, low_c};
  wire [35:0] product = variance_e * cfg_thr_gain;
  wire [13:0] floored = (scaled_f > {6'd0, cfg_thr_min}) ? scaled_f[13:0] : cfg_thr_min;

  always @(posedge clk_thr) begin
    magnitude_b <= mean_a[19] ? 20'd0 - mean_a : mean_a;
    msq_b <= msq_a;
    few_b <= count_a < cfg_thr_min_count;

    high_c <= magnitude_high * magnitude_high;
    cross_c <= magnitude_high * magnitude_low;
    low_c <= magnitude_low * magnitude_low;
    msq_c <= msq_b;
    few_c <= few_b;

    mean_square_d <= mean_square[39:12];
    msq_d <= msq_c;
    few_d <= few_c;

    variance_e <= (msq_d > mean_square_d) ? msq_d - mean_square_d : 28'd0;
    few_e <= few_d;

    scaled_f <= product[35:16];
    few_f <= few_e;

    if (few_f)
      threshold_g <= cfg_thr_default;
    else if (|scaled_f[19:14])
      threshold_g <= 14'h3fff;
    else
      threshold_g <= floored;
  end

  // pair the thresholds of contexts 2w and 2w + 1 into word w
  reg        odd;
  reg [13:0] even_threshold;

  always @(posedge clk_thr) begin
    if (!rst_n) begin
      odd <= 1'b0;
      table_we <= 1'b0;
      table_addr <= 6'd0;
    end else begin
      table_we <= stage_valid[6] & odd;
      if (stage_valid[6])
        odd <= ~odd;
      if (table_we)
        table_addr <= table_addr + 6'd1;
    end
  end

  always @(posedge clk_thr) begin
    if (stage_valid[6] && !odd)
      even_threshold <= threshold_g;
    if (stage_valid[6] && odd)
      table_wdata <= {threshold_g, even_threshold};
  end

endmodule
