module slice_density (
  input              clk_dp,
  input      [399:0] win_dist,
  input      [15:0]  cfg_edge_level,
  input      [34:0]  cfg_density_edges,
  output reg [2:0]   dens_bin
);

  // edge flags, t+3
  // the magnitude is 17 bits wide because |-32768| is 32768
  reg [16:0] magnitude [0:24];
  reg [24:0] edge_flag;

  always @(*) begin
    for (int p = 0; p < 25; p++) begin
      if (win_dist[16*p + 15])
        magnitude[p] = 17'd0 - {win_dist[16*p + 15], win_dist[16*p +: 16]};
      else
        magnitude[p] = {1'b0, win_dist[16*p +: 16]};
    end
  end

  always @(posedge clk_dp) begin
    for (int p = 0; p < 25; p++)
      edge_flag[p] <= magnitude[p] < {1'b0, cfg_edge_level};
  end

  // edge count, t+4, delayed to t+7
  reg [4:0] count_sum;
  reg [4:0] count [4:7];

  always @(*) begin
    count_sum = 5'd0;
    for (int p = 0; p < 25; p++)
      count_sum = count_sum + {4'd0, edge_flag[p]};
  end

  always @(posedge clk_dp) begin
    count[4] <= count_sum;
    count[5] <= count[4];
    count[6] <= count[5];
    count[7] <= count[6];
  end

  // density edges passed, t+8
  reg [6:0] edge_passed;

  always @(posedge clk_dp) begin
    for (int e = 0; e < 7; e++)
      edge_passed[e] <= count[7] >= cfg_density_edges[5*e +: 5];
  end

  // density bin, t+9
  reg [2:0] passed_sum;

  always @(*) begin
    passed_sum = 3'd0;
    for (int e = 0; e < 7; e++)
      passed_sum = passed_sum + {2'd0, edge_passed[e]};
  end

  always @(posedge clk_dp) begin
    dens_bin <= passed_sum;
  end

endmodule
