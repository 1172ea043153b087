module slice_ctrl (
  input             clk_slice,
  input             clk_dp,
  input             rst_n,

  input             pix_valid,
  input             pix_sol,
  input      [15:0] pix_dist,
  input      [7:0]  pix_diff,
  output reg        in_valid,
  output reg [15:0] in_dist,
  output reg [7:0]  in_diff,
  output reg [15:0] in_row,
  output reg [7:0]  in_col,
  output reg        in_classify,

  input      [15:0] cfg_rows,
  input             ctl_swath,
  input             ctl_refresh,
  output            sts_done,
  output            sts_busy,
  output reg        sts_refresh_busy,
  output reg        sts_sol_error,

  input             win_valid,
  input             stats_busy,
  input             compare_busy,
  output            datapath_enable,
  output            threshold_enable,

  input             tab_req,
  input             tab_write,
  input             tab_table,
  input      [6:0]  tab_addr,
  input      [63:0] tab_wdata,
  output reg        tab_ack,
  output reg [63:0] tab_rdata,

  input             refresh_done,
  input             refresh_stats_ren,
  input      [6:0]  refresh_stats_addr,
  input             refresh_table_we,
  input      [5:0]  refresh_table_addr,
  input      [27:0] refresh_table_wdata,

  output            stats_aux_ren,
  output            stats_aux_wen,
  output     [6:0]  stats_aux_addr,
  output     [63:0] stats_aux_wdata,
  input      [63:0] stats_aux_rdata,
  output            table_aux_ce,
  output            table_aux_we,
  output     [5:0]  table_aux_addr,
  output     [27:0] table_aux_wdata,
  input      [27:0] table_aux_rdata
);

  reg        swath;
  reg        started;
  reg        done;
  reg [15:0] row_count;
  reg [7:0]  col_count;

  // swath framing
  wire        take = pix_valid & swath & (started | pix_sol);
  wire [15:0] row_next = row_count + 16'd1;
  wire        last = (&col_count) & (row_next == cfg_rows);
  wire        classify = (|row_count[15:2]) & (|col_count[7:2]);

  always @(posedge clk_slice) begin
    if (!rst_n) begin
      swath <= 1'b0;
      started <= 1'b0;
      done <= 1'b0;
      row_count <= 16'd0;
      col_count <= 8'd0;
    end else if (ctl_swath) begin
      swath <= 1'b1;
      started <= 1'b0;
      done <= 1'b0;
      row_count <= 16'd0;
      col_count <= 8'd0;
    end else if (take) begin
      started <= 1'b1;
      col_count <= col_count + 8'd1;
      if (&col_count)
        row_count <= row_next;
      if (last) begin
        swath <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // the top may judge sts_done in the cycle of the pulse itself
  assign sts_done = done & ~ctl_swath;

  // pix input register
  always @(posedge clk_slice) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_classify <= 1'b0;
      sts_sol_error <= 1'b0;
    end else begin
      in_valid <= take & ~ctl_swath;
      in_classify <= take & ~ctl_swath & classify;
      sts_sol_error <= take & ~ctl_swath & pix_sol & (|col_count);
    end
  end

  always @(posedge clk_dp) begin
    if (take) begin
      in_dist <= pix_dist;
      in_diff <= pix_diff;
      in_row <= row_count;
      in_col <= col_count;
    end
  end

  // refresh
  always @(posedge clk_slice) begin
    if (!rst_n)
      sts_refresh_busy <= 1'b0;
    else if (ctl_refresh)
      sts_refresh_busy <= 1'b1;
    else if (refresh_done)
      sts_refresh_busy <= 1'b0;
  end

  // host table access
  reg access_issue;
  reg access_capture;

  always @(posedge clk_slice) begin
    if (!rst_n) begin
      access_issue <= 1'b0;
      access_capture <= 1'b0;
      tab_ack <= 1'b0;
    end else begin
      access_issue <= tab_req;
      access_capture <= access_issue;
      tab_ack <= access_capture;
    end
  end

  wire host_stats = access_issue & ~tab_table;
  wire host_table = access_issue & tab_table;

  always @(posedge clk_dp) begin
    if (access_capture && !tab_write)
      tab_rdata <= tab_table ? {36'd0, table_aux_rdata} : stats_aux_rdata;
  end

  // auxiliary table ports, shared by the refresh and the host
  assign stats_aux_ren = refresh_stats_ren | (host_stats & ~tab_write);
  assign stats_aux_wen = host_stats & tab_write;
  assign stats_aux_addr = sts_refresh_busy ? refresh_stats_addr : tab_addr;
  assign stats_aux_wdata = tab_wdata;

  assign table_aux_ce = refresh_table_we | host_table;
  assign table_aux_we = refresh_table_we | (host_table & tab_write);
  assign table_aux_addr = sts_refresh_busy ? refresh_table_addr : tab_addr[5:0];
  assign table_aux_wdata = sts_refresh_busy ? refresh_table_wdata : tab_wdata[27:0];

  // status and clock gate enables
  assign sts_busy = in_valid | win_valid | stats_busy | compare_busy;
  assign datapath_enable = ~rst_n | swath | sts_busy | access_capture;
  assign threshold_enable = ~rst_n | sts_refresh_busy;

endmodule
