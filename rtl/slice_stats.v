module slice_stats (
  input             clk_mem,
  input             clk_dp,
  input             rst_n,
  input             scan_en,
  input      [2:0]  cfg_weight_k,

  input             win_valid,
  input             win_classify,
  input      [15:0] win_row,
  input      [7:0]  win_col,
  input      [7:0]  win_x,
  input      [3:0]  curv_bin,
  input      [2:0]  dens_bin,

  output            classify_t9,
  output     [6:0]  context_t9,

  output reg        valid_t12,
  output reg        classify_t12,
  output reg [15:0] row_t12,
  output reg [7:0]  col_t12,
  output reg [7:0]  x_t12,
  output reg [6:0]  context_t12,
  output reg [19:0] mean_t12,
  output            busy,

  input             aux_ren,
  input             aux_wen,
  input      [6:0]  aux_addr,
  input      [63:0] aux_wdata,
  output     [63:0] aux_rdata
);

  integer i;

  // side band from the window to the context
  reg [9:3]  valid_pipe;
  reg [9:3]  classify_pipe;
  reg [31:0] band_pipe [3:9];

  always @(posedge clk_dp) begin
    if (!rst_n) begin
      valid_pipe <= 7'd0;
      classify_pipe <= 7'd0;
    end else begin
      valid_pipe <= {valid_pipe[8:3], win_valid};
      classify_pipe <= {classify_pipe[8:3], win_classify};
    end
  end

  always @(posedge clk_dp) begin
    band_pipe[3] <= {win_row, win_col, win_x};
    for (i = 4; i <= 9; i = i + 1)
      band_pipe[i] <= band_pipe[i-1];
  end

  wire       valid_t9 = valid_pipe[9];
  assign classify_t9 = classify_pipe[9];
  assign context_t9 = {curv_bin, dens_bin};

  // context pipeline behind the read
  reg        valid_t10, valid_t11;
  reg        classify_t10, classify_t11, classify_t13;
  reg [6:0]  context_t10, context_t11;
  reg [31:0] band_t10, band_t11;

  always @(posedge clk_dp) begin
    if (!rst_n) begin
      valid_t10 <= 1'b0;
      valid_t11 <= 1'b0;
      valid_t12 <= 1'b0;
      classify_t10 <= 1'b0;
      classify_t11 <= 1'b0;
      classify_t12 <= 1'b0;
      classify_t13 <= 1'b0;
    end else begin
      valid_t10 <= valid_t9;
      valid_t11 <= valid_t10;
      valid_t12 <= valid_t11;
      classify_t10 <= classify_t9;
      classify_t11 <= classify_t10;
      classify_t12 <= classify_t11;
      classify_t13 <= classify_t12;
    end
  end

  always @(posedge clk_dp) begin
    context_t10 <= context_t9;
    context_t11 <= context_t10;
    context_t12 <= context_t11;
    band_t10 <= band_pipe[9];
    band_t11 <= band_t10;
    {row_t12, col_t12, x_t12} <= band_t11;
  end

  assign busy = (|valid_pipe) | valid_t10 | valid_t11 | valid_t12;

  // updates still in flight when the read is issued
  wire hit_1 = classify_t10 & (context_t10 == context_t9);
  wire hit_2 = classify_t11 & (context_t11 == context_t9);
  wire hit_3 = classify_t12 & (context_t12 == context_t9);

  // a read that an update in flight will overtake is not issued, which also keeps the read off
  // the address written on the same edge
  wire read_issue = classify_t9 & ~(hit_1 | hit_2 | hit_3);

  reg [3:0] hits_t10;
  reg [3:0] select_t11;

  always @(posedge clk_dp) begin
    if (!rst_n) begin
      hits_t10 <= 4'd0;
      select_t11 <= 4'd0;
    end else begin
      hits_t10 <= {read_issue, hit_3 & classify_t9, hit_2 & classify_t9, hit_1 & classify_t9};
      select_t11 <= {hits_t10[3],
                     hits_t10[2] & ~hits_t10[1] & ~hits_t10[0],
                     hits_t10[1] & ~hits_t10[0],
                     hits_t10[0]};
    end
  end

  // statistics table
  reg  [63:0] update_t12;
  wire [63:0] read_data;

  wire        write = classify_t12 | aux_wen;
  wire [6:0]  write_addr = aux_wen ? aux_addr : context_t12;
  wire [63:0] write_data = aux_wen ? aux_wdata : update_t12;
  wire        read = read_issue | aux_ren;
  wire [6:0]  read_addr = aux_ren ? aux_addr : context_t9;

  ram_1r1w_128x64 u_table (
    .clk     (clk_mem),
    .scan_en (scan_en),
    .ren     (read),
    .raddr   (read_addr),
    .rdata   (read_data),
    .wen     (write),
    .waddr   (write_addr),
    .wdata   (write_data)
  );

  assign aux_rdata = read_data;

  // registered read and update targets
  reg [63:0] read_t11;
  reg [14:0] x_square_t11;
  reg [7:0]  weight;

  always @(posedge clk_dp) begin
    if (hits_t10[3])
      read_t11 <= read_data;
    x_square_t11 <= $signed(band_t10[7:0]) * $signed(band_t10[7:0]);
    weight <= 8'd1 << cfg_weight_k;
  end

  // forwarding
  reg [63:0] update_t13;
  reg [63:0] update_t14;

  wire [63:0] word = ({64{select_t11[0]}} & update_t12) |
                     ({64{select_t11[1]}} & update_t13) |
                     ({64{select_t11[2]}} & update_t14) |
                     ({64{select_t11[3]}} & read_t11);

  wire [19:0] mean = word[63:44];
  wire [27:0] msq = word[43:16];
  wire [15:0] count = word[15:0];

  // mean + ((target - mean) >>> k) is summed as (mean * 2^k - mean + target) >>> k, which is
  // the same value because mean * 2^k divides exactly, and it leaves one carry chain in the loop
  wire [27:0] mean_target = {{8{band_t11[7]}}, band_t11[7:0], 12'd0};
  wire [34:0] msq_target = {8'd0, x_square_t11, 12'd0};

  reg  [27:0] mean_scaled;
  reg  [34:0] msq_scaled;
  reg  [19:0] mean_next;
  reg  [27:0] msq_next;

  wire [27:0] mean_sum = mean_scaled - {{8{mean[19]}}, mean} + mean_target;
  wire [34:0] msq_sum = msq_scaled - {7'd0, msq} + msq_target;
  wire [15:0] count_next = (&count) ? count : count + 16'd1;

  always @(*) begin
    mean_scaled = 28'd0;
    msq_scaled = 35'd0;
    mean_next = 20'd0;
    msq_next = 28'd0;
    for (i = 0; i < 8; i = i + 1) begin
      if (weight[i]) begin
        mean_scaled = mean_scaled | ({{8{mean[19]}}, mean} << i);
        msq_scaled = msq_scaled | ({7'd0, msq} << i);
        mean_next = mean_next | mean_sum[i +: 20];
        msq_next = msq_next | msq_sum[i +: 28];
      end
    end
  end

  always @(posedge clk_dp) begin
    if (classify_t11) begin
      update_t12 <= {mean_next, msq_next, count_next};
      mean_t12 <= mean;
    end
    if (classify_t12)
      update_t13 <= update_t12;
    if (classify_t13)
      update_t14 <= update_t13;
  end

endmodule
