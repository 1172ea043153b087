module ccl_top #(
  parameter SLICES = 8
) (
  input                  clk_pix,
  input                  reg_clk,
  input                  rst_pix_n,
  input                  rst_reg_n,
  input  [SLICES-1:0]    stripe_valid,
  input  [SLICES-1:0]    stripe_sol,
  input  [SLICES*16-1:0] stripe_dist,
  input  [SLICES*8-1:0]  stripe_diff,
  output                 defect_valid,
  output [63:0]          defect_data,
  input                  defect_ready,
  input                  patch_in_valid,
  input  [255:0]         patch_in_data,
  output                 patch_out_valid,
  output [255:0]         patch_out_data,
  input                  host_req,
  input                  host_write,
  input  [11:0]          host_addr,
  input  [31:0]          host_wdata,
  output                 host_ack,
  output [31:0]          host_rdata,
  input                  scan_en,
  input                  test_mode,
  input  [35:0]          scan_in,
  output [35:0]          scan_out
);

  wire pix_rst_n;
  wire reg_rst_n;

  wire [1:0]  state;
  wire [15:0] swath_count;
  wire        start;
  wire        refresh;
  wire        merge_busy;

  wire [SLICES-1:0] slice_enable;
  wire [SLICES-1:0] swath_pulse;
  wire [SLICES-1:0] refresh_pulse;
  wire [SLICES-1:0] slice_take;
  wire [SLICES-1:0] slice_active;
  wire [SLICES-1:0] slice_done;
  wire [SLICES-1:0] slice_busy;
  wire [SLICES-1:0] slice_refresh_busy;
  wire [SLICES-1:0] slice_sol_error;
  wire [SLICES-1:0] record_held;
  wire [SLICES-1:0] group_clk;
  wire [SLICES-1:0] drop;

  wire [121:0] cfg;
  wire         host_load;

  wire [SLICES-1:0]    table_start;
  wire                 table_write;
  wire                 table_select;
  wire [6:0]           table_addr;
  wire [63:0]          table_wdata;
  wire [SLICES-1:0]    table_ack;
  wire [SLICES*64-1:0] table_rdata;

  wire [SLICES-1:0]    rec_valid;
  wire [SLICES*61-1:0] rec_data;

  wire [SLICES:0]     patch_valid;
  wire [SLICES*256+255:0] patch_data;

  reg [SLICES-1:0] slice_rst_n;

  // resets
  reset_sync u_pix_reset (
    .clk       (clk_pix),
    .rst_in_n  (rst_pix_n),
    .test_mode (test_mode),
    .rst_out_n (pix_rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // spine stage, one register for each slice
  always @(posedge clk_pix) begin
    slice_rst_n <= {SLICES{pix_rst_n}};
  end

  top_regs #(
    .SLICES (SLICES)
  ) u_regs (
    .clk_pix      (clk_pix),
    .rst_n        (pix_rst_n),
    .scan_en      (scan_en),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .host_req     (host_req),
    .host_write   (host_write),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .host_ack     (host_ack),
    .host_rdata   (host_rdata),
    .state        (state),
    .swath_count  (swath_count),
    .start        (start),
    .refresh      (refresh),
    .slice_enable (slice_enable),
    .cfg          (cfg),
    .host_load    (host_load),
    .table_start  (table_start),
    .table_write  (table_write),
    .table_select (table_select),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .table_ack    (table_ack),
    .table_rdata  (table_rdata),
    .sol_error    (slice_sol_error),
    .drop         (drop)
  );

  top_swath #(
    .SLICES (SLICES)
  ) u_swath (
    .clk_pix            (clk_pix),
    .rst_n              (pix_rst_n),
    .start              (start),
    .refresh            (refresh),
    .slice_enable       (slice_enable),
    .slice_done         (slice_done),
    .slice_busy         (slice_busy),
    .slice_refresh_busy (slice_refresh_busy),
    .merge_busy         (merge_busy),
    .state              (state),
    .swath_pulse        (swath_pulse),
    .refresh_pulse      (refresh_pulse),
    .swath_count        (swath_count),
    .slice_take         (slice_take),
    .slice_active       (slice_active)
  );

  top_merge #(
    .SLICES (SLICES)
  ) u_merge (
    .clk_pix      (clk_pix),
    .rst_n        (pix_rst_n),
    .scan_en      (scan_en),
    .group_clk    (group_clk),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .record_held  (record_held),
    .drop         (drop),
    .merge_busy   (merge_busy),
    .defect_valid (defect_valid),
    .defect_data  (defect_data),
    .defect_ready (defect_ready)
  );

  assign patch_valid[0] = patch_in_valid;
  assign patch_data[255:0] = patch_in_data;

  genvar s;
  generate
    for (s = 0; s < SLICES; s = s + 1) begin : g_slice
      wire        pix_valid;
      wire        pix_sol;
      wire [15:0] pix_dist;
      wire [7:0]  pix_diff;
      wire [15:0] cfg_edge_level;
      wire [34:0] cfg_density_edges;
      wire [2:0]  cfg_weight_k;
      wire [15:0] cfg_rows;
      wire [7:0]  cfg_thr_gain;
      wire [15:0] cfg_thr_min_count;
      wire [13:0] cfg_thr_min;
      wire [13:0] cfg_thr_default;
      wire        ctl_swath;
      wire        ctl_refresh;
      wire [1:0]  ctl_swath_id;
      wire        sts_done;
      wire        sts_busy;
      wire        sts_refresh_busy;
      wire        sts_sol_error;
      wire        tab_req;
      wire        tab_write;
      wire        tab_table;
      wire [6:0]  tab_addr;
      wire [63:0] tab_wdata;
      wire        tab_ack;
      wire [63:0] tab_rdata;
      wire [3:0]  slice_scan_out;

      top_stripe u_stripe (
        .clk_pix            (clk_pix),
        .rst_n              (pix_rst_n),
        .scan_en            (scan_en),
        .stripe_valid       (stripe_valid[s]),
        .stripe_sol         (stripe_sol[s]),
        .stripe_dist        (stripe_dist[s*16 +: 16]),
        .stripe_diff        (stripe_diff[s*8 +: 8]),
        .pix_valid          (pix_valid),
        .pix_sol            (pix_sol),
        .pix_dist           (pix_dist),
        .pix_diff           (pix_diff),
        .take               (slice_take[s]),
        .active             (slice_active[s]),
        .record_held        (record_held[s]),
        .group_clk          (group_clk[s]),
        .host_load          (host_load),
        .cfg                (cfg),
        .cfg_edge_level     (cfg_edge_level),
        .cfg_density_edges  (cfg_density_edges),
        .cfg_weight_k       (cfg_weight_k),
        .cfg_rows           (cfg_rows),
        .cfg_thr_gain       (cfg_thr_gain),
        .cfg_thr_min_count  (cfg_thr_min_count),
        .cfg_thr_min        (cfg_thr_min),
        .cfg_thr_default    (cfg_thr_default),
        .swath_pulse        (swath_pulse[s]),
        .refresh_pulse      (refresh_pulse[s]),
        .swath_id           (swath_count[1:0]),
        .ctl_swath          (ctl_swath),
        .ctl_refresh        (ctl_refresh),
        .ctl_swath_id       (ctl_swath_id),
        .sts_done           (sts_done),
        .sts_busy           (sts_busy),
        .sts_refresh_busy   (sts_refresh_busy),
        .sts_sol_error      (sts_sol_error),
        .rec_valid          (rec_valid[s]),
        .slice_done         (slice_done[s]),
        .slice_busy         (slice_busy[s]),
        .slice_refresh_busy (slice_refresh_busy[s]),
        .slice_sol_error    (slice_sol_error[s]),
        .table_start        (table_start[s]),
        .table_write        (table_write),
        .table_select       (table_select),
        .table_addr         (table_addr),
        .table_wdata        (table_wdata),
        .tab_req            (tab_req),
        .tab_write          (tab_write),
        .tab_table          (tab_table),
        .tab_addr           (tab_addr),
        .tab_wdata          (tab_wdata),
        .tab_ack            (tab_ack),
        .tab_rdata          (tab_rdata),
        .table_ack          (table_ack[s]),
        .table_rdata        (table_rdata[s*64 +: 64])
      );

      ccl_slice u_slice (
        .clk_pix           (clk_pix),
        .rst_n             (slice_rst_n[s]),
        .pix_valid         (pix_valid),
        .pix_sol           (pix_sol),
        .pix_dist          (pix_dist),
        .pix_diff          (pix_diff),
        .rec_valid         (rec_valid[s]),
        .rec_data          (rec_data[s*61 +: 61]),
        .patch_in_valid    (patch_valid[s]),
        .patch_in_data     (patch_data[s*256 +: 256]),
        .patch_out_valid   (patch_valid[s+1]),
        .patch_out_data    (patch_data[(s+1)*256 +: 256]),
        .cfg_edge_level    (cfg_edge_level),
        .cfg_density_edges (cfg_density_edges),
        .cfg_weight_k      (cfg_weight_k),
        .cfg_rows          (cfg_rows),
        .cfg_thr_gain      (cfg_thr_gain),
        .cfg_thr_min_count (cfg_thr_min_count),
        .cfg_thr_min       (cfg_thr_min),
        .cfg_thr_default   (cfg_thr_default),
        .ctl_swath         (ctl_swath),
        .ctl_refresh       (ctl_refresh),
        .ctl_swath_id      (ctl_swath_id),
        .sts_done          (sts_done),
        .sts_busy          (sts_busy),
        .sts_refresh_busy  (sts_refresh_busy),
        .sts_sol_error     (sts_sol_error),
        .tab_req           (tab_req),
        .tab_write         (tab_write),
        .tab_table         (tab_table),
        .tab_addr          (tab_addr),
        .tab_wdata         (tab_wdata),
        .tab_ack           (tab_ack),
        .tab_rdata         (tab_rdata),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[s*4 +: 4]),
        .scan_out          (slice_scan_out)
      );
    end
  endgenerate

  assign patch_out_valid = patch_valid[SLICES];
  assign patch_out_data = patch_data[SLICES*256 +: 256];

  // chains are stitched in the layout
  assign scan_out = 36'd0;

endmodule
