module ccl_slice (
  input          clk_pix,
  input          rst_n,

  input          pix_valid,
  input          pix_sol,
  input  [15:0]  pix_dist,
  input  [7:0]   pix_diff,

  output         rec_valid,
  output [60:0]  rec_data,

  input          patch_in_valid,
  input  [255:0] patch_in_data,
  output         patch_out_valid,
  output [255:0] patch_out_data,

  input  [15:0]  cfg_edge_level,
  input  [34:0]  cfg_density_edges,
  input  [2:0]   cfg_weight_k,
  input  [15:0]  cfg_rows,
  input  [7:0]   cfg_thr_gain,
  input  [15:0]  cfg_thr_min_count,
  input  [13:0]  cfg_thr_min,
  input  [13:0]  cfg_thr_default,

  input          ctl_swath,
  input          ctl_refresh,
  input  [1:0]   ctl_swath_id,
  output         sts_done,
  output         sts_busy,
  output         sts_refresh_busy,
  output         sts_sol_error,

  input          tab_req,
  input          tab_write,
  input          tab_table,
  input  [6:0]   tab_addr,
  input  [63:0]  tab_wdata,
  output         tab_ack,
  output [63:0]  tab_rdata,

  input          scan_en,
  input          test_mode,
  input  [3:0]   scan_in,
  output [3:0]   scan_out
);

  wire clk_slice;
  wire clk_dp;
  wire clk_thr;
  wire slice_enable;
  wire datapath_enable;
  wire threshold_enable;
  wire window_memory_enable;

  // pixel input
  wire        in_valid;
  wire [15:0] in_dist;
  wire [7:0]  in_diff;
  wire [15:0] in_row;
  wire [7:0]  in_col;
  wire        in_classify;

  // window and context
  wire         win_valid;
  wire         win_classify;
  wire [15:0]  win_row;
  wire [7:0]   win_col;
  wire [7:0]   win_x;
  wire [399:0] win_dist;
  wire [3:0]   curv_bin;
  wire [2:0]   dens_bin;

  // statistics to compare
  wire        classify_t9;
  wire [6:0]  context_t9;
  wire        valid_t12;
  wire        classify_t12;
  wire [15:0] row_t12;
  wire [7:0]  col_t12;
  wire [7:0]  x_t12;
  wire [6:0]  context_t12;
  wire [19:0] mean_t12;
  wire        stats_busy;
  wire        compare_busy;

  // table ports
  wire        stats_aux_ren;
  wire        stats_aux_wen;
  wire [6:0]  stats_aux_addr;
  wire [63:0] stats_aux_wdata;
  wire [63:0] stats_aux_rdata;
  wire        table_aux_ce;
  wire        table_aux_we;
  wire [5:0]  table_aux_addr;
  wire [27:0] table_aux_wdata;
  wire [27:0] table_aux_rdata;

  // refresh
  wire        refresh_done;
  wire        refresh_stats_ren;
  wire [6:0]  refresh_stats_addr;
  wire        refresh_table_we;
  wire [5:0]  refresh_table_addr;
  wire [27:0] refresh_table_wdata;

  // clock gates
  // A disabled slice clocks only the patch column and this gate. Its enable holds the enable of
  // every gate and memory below it, and each term on which a control register can change: a
  // command or request at the ports, a swath or refresh under way, an access or acknowledge in
  // flight (access_issue is in the table terms, in_valid in the datapath's).
  assign slice_enable = datapath_enable | threshold_enable | window_memory_enable | classify_t9 |
                        classify_t12 | stats_aux_ren | stats_aux_wen | table_aux_ce |
                        ctl_swath | ctl_refresh | tab_req | tab_ack;

  clock_gate u_slice_gate (
    .clk         (clk_pix),
    .enable      (slice_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_slice)
  );

  clock_gate u_datapath_gate (
    .clk         (clk_slice),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_dp)
  );

  clock_gate u_threshold_gate (
    .clk         (clk_slice),
    .enable      (threshold_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_thr)
  );

  slice_ctrl u_ctrl (
    .clk_slice           (clk_slice),
    .clk_dp              (clk_dp),
    .rst_n               (rst_n),
    .pix_valid           (pix_valid),
    .pix_sol             (pix_sol),
    .pix_dist            (pix_dist),
    .pix_diff            (pix_diff),
    .in_valid            (in_valid),
    .in_dist             (in_dist),
    .in_diff             (in_diff),
    .in_row              (in_row),
    .in_col              (in_col),
    .in_classify         (in_classify),
    .cfg_rows            (cfg_rows),
    .ctl_swath           (ctl_swath),
    .ctl_refresh         (ctl_refresh),
    .sts_done            (sts_done),
    .sts_busy            (sts_busy),
    .sts_refresh_busy    (sts_refresh_busy),
    .sts_sol_error       (sts_sol_error),
    .win_valid           (win_valid),
    .stats_busy          (stats_busy),
    .compare_busy        (compare_busy),
    .datapath_enable     (datapath_enable),
    .threshold_enable    (threshold_enable),
    .tab_req             (tab_req),
    .tab_write           (tab_write),
    .tab_table           (tab_table),
    .tab_addr            (tab_addr),
    .tab_wdata           (tab_wdata),
    .tab_ack             (tab_ack),
    .tab_rdata           (tab_rdata),
    .refresh_done        (refresh_done),
    .refresh_stats_ren   (refresh_stats_ren),
    .refresh_stats_addr  (refresh_stats_addr),
    .refresh_table_we    (refresh_table_we),
    .refresh_table_addr  (refresh_table_addr),
    .refresh_table_wdata (refresh_table_wdata),
    .stats_aux_ren       (stats_aux_ren),
    .stats_aux_wen       (stats_aux_wen),
    .stats_aux_addr      (stats_aux_addr),
    .stats_aux_wdata     (stats_aux_wdata),
    .stats_aux_rdata     (stats_aux_rdata),
    .table_aux_ce        (table_aux_ce),
    .table_aux_we        (table_aux_we),
    .table_aux_addr      (table_aux_addr),
    .table_aux_wdata     (table_aux_wdata),
    .table_aux_rdata     (table_aux_rdata)
  );

  slice_window u_window (
    .clk_mem      (clk_slice),
    .clk_dp       (clk_dp),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_dist      (in_dist),
    .in_diff      (in_diff),
    .in_row       (in_row),
    .in_col       (in_col),
    .in_classify  (in_classify),
    .win_valid    (win_valid),
    .win_classify (win_classify),
    .win_row      (win_row),
    .win_col      (win_col),
    .win_x        (win_x),
    .win_dist     (win_dist),
    .memory_enable (window_memory_enable)
  );

  slice_curvature u_curvature (
    .clk_dp   (clk_dp),
    .win_dist (win_dist),
    .curv_bin (curv_bin)
  );

  slice_density u_density (
    .clk_dp            (clk_dp),
    .win_dist          (win_dist),
    .cfg_edge_level    (cfg_edge_level),
    .cfg_density_edges (cfg_density_edges),
    .dens_bin          (dens_bin)
  );

  slice_stats u_stats (
    .clk_mem      (clk_slice),
    .clk_dp       (clk_dp),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_weight_k (cfg_weight_k),
    .win_valid    (win_valid),
    .win_classify (win_classify),
    .win_row      (win_row),
    .win_col      (win_col),
    .win_x        (win_x),
    .curv_bin     (curv_bin),
    .dens_bin     (dens_bin),
    .classify_t9  (classify_t9),
    .context_t9   (context_t9),
    .valid_t12    (valid_t12),
    .classify_t12 (classify_t12),
    .row_t12      (row_t12),
    .col_t12      (col_t12),
    .x_t12        (x_t12),
    .context_t12  (context_t12),
    .mean_t12     (mean_t12),
    .busy         (stats_busy),
    .aux_ren      (stats_aux_ren),
    .aux_wen      (stats_aux_wen),
    .aux_addr     (stats_aux_addr),
    .aux_wdata    (stats_aux_wdata),
    .aux_rdata    (stats_aux_rdata)
  );

  slice_compare u_compare (
    .clk_mem      (clk_slice),
    .clk_dp       (clk_dp),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .swath_id     (ctl_swath_id),
    .classify_t9  (classify_t9),
    .context_t9   (context_t9),
    .valid_t12    (valid_t12),
    .classify_t12 (classify_t12),
    .row_t12      (row_t12),
    .col_t12      (col_t12),
    .x_t12        (x_t12),
    .context_t12  (context_t12),
    .mean_t12     (mean_t12),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .busy         (compare_busy),
    .aux_ce       (table_aux_ce),
    .aux_we       (table_aux_we),
    .aux_addr     (table_aux_addr),
    .aux_wdata    (table_aux_wdata),
    .aux_rdata    (table_aux_rdata)
  );

  slice_threshold u_threshold (
    .clk_thr           (clk_thr),
    .rst_n             (rst_n),
    .run               (sts_refresh_busy),
    .cfg_thr_gain      (cfg_thr_gain),
    .cfg_thr_min_count (cfg_thr_min_count),
    .cfg_thr_min       (cfg_thr_min),
    .cfg_thr_default   (cfg_thr_default),
    .stats_ren         (refresh_stats_ren),
    .stats_addr        (refresh_stats_addr),
    .stats_rdata       (stats_aux_rdata),
    .table_we          (refresh_table_we),
    .table_addr        (refresh_table_addr),
    .table_wdata       (refresh_table_wdata),
    .done              (refresh_done)
  );

  slice_feedthrough u_feedthrough (
    .clk_pix         (clk_pix),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .patch_in_valid  (patch_in_valid),
    .patch_in_data   (patch_in_data),
    .patch_out_valid (patch_out_valid),
    .patch_out_data  (patch_out_data)
  );

  // chains are stitched in the layout
  assign scan_out = 4'd0;

endmodule
