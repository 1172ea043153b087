module top_stripe (
  input              clk_pix,
  input              rst_n,
  input              scan_en,

  input              stripe_valid,
  input              stripe_sol,
  input      [15:0]  stripe_dist,
  input      [7:0]   stripe_diff,
  output reg         pix_valid,
  output reg         pix_sol,
  output reg [15:0]  pix_dist,
  output reg [7:0]   pix_diff,

  input              take,
  input              active,
  input              record_held,
  output             group_clk,

  input              host_load,
  input      [121:0] cfg,
  output reg [15:0]  cfg_edge_level,
  output reg [34:0]  cfg_density_edges,
  output reg [2:0]   cfg_weight_k,
  output reg [15:0]  cfg_rows,
  output reg [7:0]   cfg_thr_gain,
  output reg [15:0]  cfg_thr_min_count,
  output reg [13:0]  cfg_thr_min,
  output reg [13:0]  cfg_thr_default,

  input              swath_pulse,
  input              refresh_pulse,
  input      [1:0]   swath_id,
  output reg         ctl_swath,
  output reg         ctl_refresh,
  output reg [1:0]   ctl_swath_id,

  input              sts_done,
  input              sts_busy,
  input              sts_refresh_busy,
  input              sts_sol_error,
  input              rec_valid,
  output reg         slice_done,
  output reg         slice_busy,
  output reg         slice_refresh_busy,
  output reg         slice_sol_error,

  input              table_start,
  input              table_write,
  input              table_select,
  input      [6:0]   table_addr,
  input      [63:0]  table_wdata,
  output reg         tab_req,
  output reg         tab_write,
  output reg         tab_table,
  output reg [6:0]   tab_addr,
  output reg [63:0]  tab_wdata,
  input              tab_ack,
  input      [63:0]  tab_rdata,
  output reg         table_ack,
  output reg [63:0]  table_rdata
);

  reg take_q;
  reg active_q;
  reg host_load_q;

  wire host_clk;
  wire return_clk;

  // control copies
  always @(posedge clk_pix) begin
    if (!rst_n) begin
      take_q <= 1'b0;
      active_q <= 1'b0;
      host_load_q <= 1'b0;
      ctl_swath <= 1'b0;
      ctl_refresh <= 1'b0;
      ctl_swath_id <= 2'd0;
      tab_req <= 1'b0;
    end else begin
      take_q <= take;
      active_q <= active;
      host_load_q <= host_load;
      ctl_swath <= swath_pulse;
      ctl_refresh <= refresh_pulse;
      ctl_swath_id <= swath_id;
      tab_req <= table_start;
    end
  end

  // status returns
  always @(posedge clk_pix) begin
    if (!rst_n) begin
      slice_done <= 1'b0;
      slice_busy <= 1'b0;
      slice_refresh_busy <= 1'b0;
      slice_sol_error <= 1'b0;
      table_ack <= 1'b0;
    end else begin
      slice_done <= sts_done;
      slice_busy <= sts_busy | rec_valid;
      slice_refresh_busy <= sts_refresh_busy;
      slice_sol_error <= sts_sol_error;
      table_ack <= tab_ack;
    end
  end

  // stripe register, clocked with the record register and fifo of the slice
  clock_gate u_group_gate (
    .clk         (clk_pix),
    .enable      (active_q | pix_valid | record_held | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always @(posedge group_clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_sol <= 1'b0;
    end else begin
      pix_valid <= stripe_valid & take_q;
      pix_sol <= stripe_sol;
    end
  end

  always @(posedge group_clk) begin
    pix_dist <= stripe_dist;
    pix_diff <= stripe_diff;
  end

  // register and table copies, loaded after a host write
  clock_gate u_host_gate (
    .clk         (clk_pix),
    .enable      (host_load_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (host_clk)
  );

  always @(posedge host_clk) begin
    cfg_edge_level <= cfg[15:0];
    cfg_density_edges <= cfg[50:16];
    cfg_weight_k <= cfg[53:51];
    cfg_rows <= cfg[69:54];
    cfg_thr_gain <= cfg[77:70];
    cfg_thr_min_count <= cfg[93:78];
    cfg_thr_min <= cfg[107:94];
    cfg_thr_default <= cfg[121:108];
    tab_write <= table_write;
    tab_table <= table_select;
    tab_addr <= table_addr;
    tab_wdata <= table_wdata;
  end

  // table read data
  clock_gate u_return_gate (
    .clk         (clk_pix),
    .enable      (tab_ack | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always @(posedge return_clk) begin
    table_rdata <= tab_rdata;
  end

endmodule
