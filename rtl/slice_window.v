module slice_window (
  input              clk_mem,
  input              clk_dp,
  input              rst_n,
  input              scan_en,
  input              in_valid,
  input      [15:0]  in_dist,
  input      [7:0]   in_diff,
  input      [15:0]  in_row,
  input      [7:0]   in_col,
  input              in_classify,
  output reg         win_valid,
  output reg         win_classify,
  output reg [15:0]  win_row,
  output reg [7:0]   win_col,
  output reg [7:0]   win_x,
  output     [399:0] win_dist,
  output             memory_enable
);

  // lane positions of the arriving pixel
  wire [1:0] line_lane = in_col[1:0];
  wire       line_bank = in_col[2];
  wire [2:0] diff_lane = in_col[2:0];
  wire       diff_bank = in_col[3];

  // line buffer words, two banks by word parity
  reg  [63:0] line_word [0:3][0:1];
  reg  [63:0] new_row_word;
  reg         line_read;
  reg  [5:0]  line_read_address;
  reg         line_fill;
  reg         line_fill_bank;
  reg         line_write;
  reg  [5:0]  line_write_address;
  wire [63:0] line_read_data [0:3];
  wire [63:0] line_write_data [0:3];

  // difference delay words, two banks by word parity
  reg  [63:0] diff_word [0:1];
  reg  [63:0] new_diff_word;
  reg         diff_read;
  reg  [5:0]  diff_read_address;
  reg         diff_fill;
  reg         diff_fill_bank;
  reg         diff_write;
  reg  [5:0]  diff_write_address;
  wire [63:0] diff_read_data;

  reg  [7:0]  x_near;
  reg  [7:0]  x_far;

  reg  [15:0] window [0:4][0:4];
  reg  [15:0] column [0:4];
  reg  [7:0]  x_read;

  // memory requests
  // The next word is read on the first pixel of the current word and is captured two cycles before
  // the earliest arrival of its own first pixel. The current word is written on its last pixel. Both
  // requests are registered on different pixels, so a read and a write never share a cycle.
  always @(posedge clk_dp) begin
    if (!rst_n) begin
      line_read <= 1'b0;
      line_write <= 1'b0;
      line_fill <= 1'b0;
      diff_read <= 1'b0;
      diff_write <= 1'b0;
      diff_fill <= 1'b0;
    end else begin
      line_read <= in_valid && line_lane == 2'd0;
      line_write <= in_valid && line_lane == 2'd3;
      line_fill <= line_read;
      diff_read <= in_valid && diff_lane == 3'd0;
      diff_write <= in_valid && diff_lane == 3'd7;
      diff_fill <= diff_read;
    end
  end

  // request addresses and new words
  // The difference delay keeps even rows in words 0 to 31 and odd rows in words 32 to 63, so the read
  // after the last word of a row wraps into the next row.
  // lanes are written through constant selects: a variable part-select comes out of synthesis as a
  // select with a negative base, which the bench's simulator reads as base zero, keeping only lane 0
  always @(posedge clk_dp) begin
    if (in_valid) begin
      line_read_address <= in_col[7:2] + 6'd1;
      line_write_address <= in_col[7:2];
      diff_read_address <= {in_row[0], in_col[7:3]} + 6'd1;
      diff_write_address <= {in_row[0], in_col[7:3]};
      for (int k = 0; k < 4; k++)
        if (line_lane == k)
          new_row_word[16*k +: 16] <= in_dist;
      for (int k = 0; k < 8; k++)
        if (diff_lane == k)
          new_diff_word[8*k +: 8] <= in_diff;
    end
  end

  assign memory_enable = line_read | line_write | diff_read | diff_write;

  // capture read data
  always @(posedge clk_dp) begin
    if (line_read)
      line_fill_bank <= line_read_address[0];
    if (diff_read)
      diff_fill_bank <= diff_read_address[0];
    if (line_fill) begin
      for (int k = 0; k < 4; k++)
        line_word[k][line_fill_bank] <= line_read_data[k];
    end
    if (diff_fill)
      diff_word[diff_fill_bank] <= diff_read_data;
  end

  // line buffers
  genvar buffer;
  generate
    for (buffer = 0; buffer < 4; buffer = buffer + 1) begin : line
      if (buffer == 0) begin : newest
        assign line_write_data[buffer] = new_row_word;
      end else begin : older
        assign line_write_data[buffer] = line_word[buffer - 1][line_write_address[0]];
      end

      ram_1r1w_64x64 u_buffer (
        .clk     (clk_mem),
        .scan_en (scan_en),
        .ren     (line_read),
        .raddr   (line_read_address),
        .rdata   (line_read_data[buffer]),
        .wen     (line_write),
        .waddr   (line_write_address),
        .wdata   (line_write_data[buffer])
      );
    end
  endgenerate

  // difference delay
  ram_1r1w_64x64 u_diff_delay (
    .clk     (clk_mem),
    .scan_en (scan_en),
    .ren     (diff_read),
    .raddr   (diff_read_address),
    .rdata   (diff_read_data),
    .wen     (diff_write),
    .waddr   (diff_write_address),
    .wdata   (new_diff_word)
  );

  // newest window column, oldest row first
  always @(*) begin
    for (int k = 0; k < 4; k++)
      column[3 - k] = line_word[k][line_bank][16*line_lane +: 16];
    column[4] = in_dist;
    x_read = diff_word[diff_bank][8*diff_lane +: 8];
  end

  // window shift
  always @(posedge clk_dp) begin
    if (in_valid) begin
      for (int i = 0; i < 5; i++) begin
        for (int j = 0; j < 4; j++)
          window[i][j] <= window[i][j + 1];
        window[i][4] <= column[i];
      end
      x_near <= x_read;
      x_far <= x_near;
      win_x <= x_far;
      win_row <= in_row - 16'd2;
      win_col <= in_col - 8'd2;
    end
  end

  always @(posedge clk_dp) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_classify <= 1'b0;
    end else begin
      win_valid <= in_valid;
      win_classify <= in_valid && in_classify;
    end
  end

  genvar row;
  genvar col;
  generate
    for (row = 0; row < 5; row = row + 1) begin : window_row
      for (col = 0; col < 5; col = col + 1) begin : window_col
        assign win_dist[16*(row*5 + col) +: 16] = window[row][col];
      end
    end
  endgenerate

endmodule
