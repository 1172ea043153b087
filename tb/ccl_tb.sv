`timescale 1ns/1ps

module ccl_tb;

  import ccl_model::*;

  localparam bit [11:0] ID           = 12'h000;
  localparam bit [11:0] CTRL         = 12'h001;
  localparam bit [11:0] STATUS       = 12'h002;
  localparam bit [11:0] ERROR        = 12'h003;
  localparam bit [11:0] SLICE_EN     = 12'h004;
  localparam bit [11:0] ROWS         = 12'h005;
  localparam bit [11:0] EDGE_LEVEL   = 12'h006;
  localparam bit [11:0] DENSITY_LO   = 12'h007;
  localparam bit [11:0] DENSITY_HI   = 12'h008;
  localparam bit [11:0] STATS_CFG    = 12'h009;
  localparam bit [11:0] THR_CFG      = 12'h00A;
  localparam bit [11:0] THR_LIMITS   = 12'h00B;
  localparam bit [11:0] OVERFLOW     = 12'h00C;
  localparam bit [11:0] SWATHS       = 12'h00D;
  localparam bit [11:0] DROPS0       = 12'h010;
  localparam bit [11:0] TAB_WDATA_LO = 12'h020;
  localparam bit [11:0] TAB_WDATA_HI = 12'h021;
  localparam bit [11:0] TAB_CMD      = 12'h022;
  localparam bit [11:0] TAB_RDATA_LO = 12'h023;
  localparam bit [11:0] TAB_RDATA_HI = 12'h024;

  localparam bit [31:0] ID_VALUE = 32'h0CC10108;

  localparam int STATE_IDLE    = 0;
  localparam int STATE_SWATH   = 1;
  localparam int STATE_DRAIN   = 2;
  localparam int STATE_REFRESH = 3;

  localparam bit [13:0] COMMAND_WRITE     = 14'h0200;
  localparam bit [13:0] COMMAND_THRESHOLD = 14'h0100;
  localparam bit [13:0] COMMAND_BROADCAST = 14'h2000;

  // clocks, resets and ports

  realtime pix_period;
  realtime reg_period;
  bit      clk_pix;
  bit      reg_clk;
  bit      rst_pix_n;
  bit      rst_reg_n;

  logic [7:0]   stripe_valid;
  logic [7:0]   stripe_sol;
  logic [127:0] stripe_dist;
  logic [63:0]  stripe_diff;
  logic         defect_ready;
  logic         patch_in_valid;
  logic [255:0] patch_in_data;
  logic         host_req;
  logic         host_write;
  logic [11:0]  host_addr;
  logic [31:0]  host_wdata;
  logic         scan_en;
  logic         test_mode;
  logic [35:0]  scan_in;

  wire          defect_valid;
  wire  [63:0]  defect_data;
  wire          patch_out_valid;
  wire  [255:0] patch_out_data;
  wire          host_ack;
  wire  [31:0]  host_rdata;
  wire  [35:0]  scan_out;

  ccl_top dut (
    .clk_pix         (clk_pix),
    .reg_clk         (reg_clk),
    .rst_pix_n       (rst_pix_n),
    .rst_reg_n       (rst_reg_n),
    .stripe_valid    (stripe_valid),
    .stripe_sol      (stripe_sol),
    .stripe_dist     (stripe_dist),
    .stripe_diff     (stripe_diff),
    .defect_valid    (defect_valid),
    .defect_data     (defect_data),
    .defect_ready    (defect_ready),
    .patch_in_valid  (patch_in_valid),
    .patch_in_data   (patch_in_data),
    .patch_out_valid (patch_out_valid),
    .patch_out_data  (patch_out_data),
    .host_req        (host_req),
    .host_write      (host_write),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_ack        (host_ack),
    .host_rdata      (host_rdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // a slice at its own ports, on a clock that runs only in the runs that drive it

  bit           slice_clock_on;
  wire          slice_clk = clk_pix & slice_clock_on;
  logic         slice_rst_n;
  logic         slice_pix_valid;
  logic         slice_pix_sol;
  logic [15:0]  slice_pix_dist;
  logic [7:0]   slice_pix_diff;
  logic         slice_patch_in_valid;
  logic [255:0] slice_patch_in_data;
  logic [15:0]  slice_rows;
  logic         ctl_swath;
  logic         ctl_refresh;
  logic [1:0]   ctl_swath_id;
  logic         tab_req;
  logic         tab_write;
  logic         tab_table;
  logic [6:0]   tab_addr;
  logic [63:0]  tab_wdata;

  wire          slice_rec_valid;
  wire  [60:0]  slice_rec_data;
  wire          slice_patch_out_valid;
  wire  [255:0] slice_patch_out_data;
  wire          sts_done;
  wire          sts_busy;
  wire          sts_refresh_busy;
  wire          sts_sol_error;
  wire          tab_ack;
  wire  [63:0]  tab_rdata;
  wire  [3:0]   slice_scan_out;

  config_t      slice_cfg;

  ccl_slice single_slice (
    .clk_pix           (slice_clk),
    .rst_n             (slice_rst_n),
    .pix_valid         (slice_pix_valid),
    .pix_sol           (slice_pix_sol),
    .pix_dist          (slice_pix_dist),
    .pix_diff          (slice_pix_diff),
    .rec_valid         (slice_rec_valid),
    .rec_data          (slice_rec_data),
    .patch_in_valid    (slice_patch_in_valid),
    .patch_in_data     (slice_patch_in_data),
    .patch_out_valid   (slice_patch_out_valid),
    .patch_out_data    (slice_patch_out_data),
    .cfg_edge_level    (slice_cfg.edge_level),
    .cfg_density_edges (slice_cfg.density_edges),
    .cfg_weight_k      (slice_cfg.weight_k),
    .cfg_rows          (slice_rows),
    .cfg_thr_gain      (slice_cfg.thr_gain),
    .cfg_thr_min_count (slice_cfg.thr_min_count),
    .cfg_thr_min       (slice_cfg.thr_min),
    .cfg_thr_default   (slice_cfg.thr_default),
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
    .scan_in           (4'd0),
    .scan_out          (slice_scan_out)
  );

  initial begin
    pix_period = 1.0;
    void'($value$plusargs("period_ns=%f", pix_period));
    clk_pix = 0;
    forever #(pix_period / 2.0) clk_pix = ~clk_pix;
  end

  // reg_clk is placed off the clk_pix edges; a run may move it or slide it with another period
  initial begin
    realtime phase;
    reg_period = 10.0;
    phase = 2.37;
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    void'($value$plusargs("reg_phase_ns=%f", phase));
    reg_clk = 0;
    #(phase);
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  // verdict

  top_model model;
  string   test_name;
  int      errors;
  longint  watchdog_ns;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (errors == 40) $display("further errors are counted only");
  endfunction

  function automatic void note(string text);
    $display("note at %0.3f ns: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    for (int s = 0; s < SLICES; s++)
      if (model.slices[s].unknown_used)
        fail($sformatf("stimulus: slice %0d classified a pixel with a table word that the bench had not written", s));
    $display("checks done for %s: %0d errors", test_name, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  endtask

  initial begin
    watchdog_ns = 400_000;
    forever begin
      #(1000.0);
      if ($realtime > real'(watchdog_ns)) begin
        fail($sformatf("watchdog: %s still running after %0d ns", test_name, watchdog_ns));
        finish_run();
      end
    end
  end

  // clk_pix cycles and the reset seen by the checks

  longint   pix_cycle;
  bit       pix_checks;
  int       pix_reset_count;

  // pixel stream

  ccl_scene::scene stream_scene;
  bit       streaming;
  bit       stream_pause;
  int       stream_rows;
  bit [7:0] stream_feed;
  int       stream_offered [8];
  int       stream_lead_in [8];
  int       stream_trailing [8];
  int       stream_delay [8];
  int       stream_last_gap [8];
  bit       stripe_noise;
  int       gap_percent;
  int       sol_error_slice;
  int       sol_error_pixel;
  realtime  stream_first_ns;
  realtime  stream_last_ns;

  // defect stream

  int       ready_percent;
  bit       ready_hold_low;
  longint   records_seen;
  bit [63:0] delivered [$];
  bit       head_fresh;
  int       latency_checked;
  int       latency_uncontended;

  // patch bus

  int       patch_mode;
  bit       patch_refused;
  int       patch_burst_left;
  int       patch_gap_left;
  bit       patch_valid_log [0:15];
  logic [255:0] patch_data_log [0:15];
  bit       patch_known;
  logic [255:0] patch_last;
  longint   patch_beats_in;
  longint   patch_beats_out;
  int       patch_bursts [3];

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int i = 0; i < 8; i++) beat[32*i +: 32] = $urandom;
    return beat;
  endfunction

  function automatic void patch_clear();
    for (int i = 0; i < 16; i++) patch_valid_log[i] = 0;
    patch_known = 0;
  endfunction

  function automatic void stream_start(int rows, bit [7:0] feed);
    stream_rows = rows;
    stream_feed = feed;
    for (int s = 0; s < 8; s++) stream_offered[s] = 0;
    stream_first_ns = -1.0;
    streaming = 1;
  endfunction

  function automatic void stream_defaults();
    stream_pause = 0;
    gap_percent = 0;
    sol_error_slice = -1;
    sol_error_pixel = -1;
    for (int s = 0; s < 8; s++) begin
      stream_lead_in[s] = 0;
      stream_trailing[s] = 0;
      stream_delay[s] = 0;
      stream_last_gap[s] = 0;
    end
  endfunction

  function automatic void drive_stripes();
    bit finished;
    int total, n, row, column;
    stripe_valid = 0;
    stripe_sol = 0;
    if (stripe_noise)
      for (int s = 0; s < 8; s++) begin
        stripe_dist[16*s +: 16] = 16'($urandom);
        stripe_diff[8*s +: 8] = 8'($urandom);
      end
    if (!streaming) return;
    finished = 1;
    for (int s = 0; s < 8; s++) begin
      if (!stream_feed[s]) continue;
      total = stream_lead_in[s] + COLUMNS * stream_rows + stream_trailing[s];
      if (stream_offered[s] >= total) continue;
      finished = 0;
      if (stream_pause) continue;
      if (stream_delay[s] > 0) begin
        stream_delay[s]--;
        continue;
      end
      if (stream_offered[s] == total - 1 && stream_last_gap[s] > 0) begin
        stream_last_gap[s]--;
        continue;
      end
      if (gap_percent > 0 && $urandom_range(99) < gap_percent) continue;
      n = stream_offered[s] - stream_lead_in[s];
      stripe_valid[s] = 1;
      if (n >= 0) begin
        row = n / COLUMNS;
        column = n % COLUMNS;
        stripe_sol[s] = column == 0 || (s == sol_error_slice && n == sol_error_pixel);
        stripe_dist[16*s +: 16] = stream_scene.distance(252 * s + column - 2, row);
        stripe_diff[8*s +: 8] = stream_scene.difference(252 * s + column - 2, row);
      end
      stream_offered[s]++;
    end
    if (stripe_valid != 0) begin
      if (stream_first_ns < 0.0) stream_first_ns = $realtime;
      stream_last_ns = $realtime;
    end
    if (finished) streaming = 0;
  endfunction

  function automatic void drive_patch();
    patch_in_valid = 0;
    case (patch_mode)
      1: patch_in_valid = 1;
      2: begin
        if (patch_gap_left > 0) begin
          patch_gap_left--;
        end else begin
          if (patch_burst_left == 0) begin
            int kind;
            kind = $urandom_range(2);
            patch_bursts[kind]++;
            patch_burst_left = (kind == 0) ? 1 : (kind == 1) ? 3 : 100;
          end
          patch_in_valid = 1;
          patch_burst_left--;
          if (patch_burst_left == 0) patch_gap_left = $urandom_range(1, 50);
        end
      end
      3: begin
        patch_in_valid = 1;
        patch_mode = 0;
      end
      default: ;
    endcase
    if (patch_in_valid || patch_mode != 0) patch_in_data = random_beat();
  endfunction

  function automatic void check_records();
    record_t expected;
    if (model.out_valid() !== 1'b1) begin
      if (defect_valid !== 1'b0)
        fail($sformatf("defect_valid is %b in cycle %0d, the model has no record", defect_valid, pix_cycle));
      head_fresh = 1;
      return;
    end
    expected = model.out_record();
    if (defect_valid !== 1'b1) begin
      fail($sformatf("defect_valid is %b in cycle %0d, the model offers %h (pixel in cycle %0d)",
                     defect_valid, pix_cycle, expected.data, expected.stripe_cycle));
    end else if (defect_data !== expected.data) begin
      fail($sformatf("defect_data %h in cycle %0d, the model offers %h (pixel in cycle %0d)",
                     defect_data, pix_cycle, expected.data, expected.stripe_cycle));
    end
    if (head_fresh) begin
      latency_checked++;
      if (pix_cycle - expected.stripe_cycle < RECORD_LATENCY)
        fail($sformatf("record %h offered %0d cycles after its pixel", expected.data, pix_cycle - expected.stripe_cycle));
      if (!expected.waited) begin
        latency_uncontended++;
        if (pix_cycle - expected.stripe_cycle != RECORD_LATENCY)
          fail($sformatf("uncontended record %h offered %0d cycles after its pixel, not %0d",
                         expected.data, pix_cycle - expected.stripe_cycle, RECORD_LATENCY));
      end
    end
  endfunction

  // with this cycle's defect_ready, the record that leaves and whether a new one follows
  function automatic void note_delivery();
    if (model.out_valid() !== 1'b1) return;
    head_fresh = defect_ready;
    if (defect_ready) begin
      records_seen++;
      delivered.push_back(model.out_record().data);
    end
  endfunction

  function automatic void check_patch();
    int index;
    index = int'((pix_cycle + 16 - 8) % 16);
    if (patch_out_valid !== patch_valid_log[index]) begin
      fail($sformatf("patch_out_valid is %b in cycle %0d, the beat 8 cycles before was %0d",
                     patch_out_valid, pix_cycle, patch_valid_log[index]));
    end else if (patch_valid_log[index]) begin
      patch_beats_out++;
      if (patch_out_data !== patch_data_log[index])
        fail($sformatf("patch_out_data in cycle %0d differs from the beat 8 cycles before", pix_cycle));
      patch_last = patch_data_log[index];
      patch_known = 1;
    end else if (patch_known && patch_out_data !== patch_last) begin
      fail($sformatf("patch_out_data in cycle %0d does not hold the last beat", pix_cycle));
    end
  endfunction

  // nothing runs before the bench has set itself up, since a random start fills these variables too
  always @(negedge clk_pix) if (model != null) begin
    if (pix_reset_count >= 0) begin
      pix_reset_count++;
      if (pix_reset_count == 5) begin
        model.reset();
        patch_clear();
        head_fresh = 1;
        pix_reset_count = -1;
      end
    end
    if (pix_checks && pix_reset_count < 0) begin
      check_records();
      check_patch();
    end
    drive_stripes();
    defect_ready = ready_hold_low ? 1'b0 : ($urandom_range(99) < ready_percent);
    if (pix_checks && pix_reset_count < 0) note_delivery();
    drive_patch();
    model.step(stripe_valid, stripe_sol, stripe_dist, stripe_diff, defect_ready);
    patch_valid_log[pix_cycle % 16] = patch_in_valid && !patch_refused;
    patch_refused = 0;
    patch_data_log[pix_cycle % 16] = patch_in_data;
    if (patch_in_valid) patch_beats_in++;
    pix_cycle++;
  end

  // host port

  bit          host_checks;
  bit          host_pending;
  bit          host_abort;
  bit          transfer_open;
  bit          pending_write;
  bit [11:0]   pending_address;
  bit [31:0]   pending_data;
  bit [31:0]   host_result;
  longint      host_acks;
  longint      host_transfers;
  int          host_low_cycles;
  int          pix_low_cycles;
  int          reg_low_cycles;
  int          pix_after_cycles;
  int          reg_after_cycles;
  int          acks_in_reset;
  realtime     ack_time;
  realtime     request_time;

  // a reset is seen in reg_clk from its fourth cycle until two cycles after it ends
  function automatic void track_reset(bit level, ref int low_cycles, ref int after_cycles);
    if (!level) begin
      low_cycles++;
      after_cycles = 0;
    end else if (low_cycles > 0) begin
      after_cycles = (low_cycles >= 3) ? 2 : 0;
      low_cycles = 0;
    end else if (after_cycles > 0) begin
      after_cycles--;
    end
  endfunction

  always @(negedge reg_clk) if (model != null) begin
    track_reset(rst_pix_n, pix_low_cycles, pix_after_cycles);
    track_reset(rst_reg_n, reg_low_cycles, reg_after_cycles);
    if (host_checks) begin
      if (host_ack === 1'b1) begin
        if (pix_low_cycles >= 4 || reg_low_cycles >= 4 || pix_after_cycles > 0 || reg_after_cycles > 0) begin
          acks_in_reset++;
          fail("host_ack while a reset is seen in reg_clk");
        end
        if (!transfer_open) fail($sformatf("host_ack without an open transfer (last request to %h)", pending_address));
      end else if (host_ack !== 1'b0) begin
        fail($sformatf("host_ack is %b", host_ack));
      end
      if (host_ack !== 1'b1 && host_rdata !== 32'd0)
        fail($sformatf("host_rdata is %h while host_ack is low", host_rdata));
    end
    if (host_abort) begin
      if (transfer_open) begin
        transfer_open = 0;
        host_req = 0;
        host_low_cycles = 0;
      end
      host_abort = 0;
    end else if (transfer_open && host_ack === 1'b1) begin
      transfer_open = 0;
      host_req = 0;
      host_result = host_rdata;
      host_acks++;
      ack_time = $realtime;
      host_low_cycles = 0;
    end else if (!transfer_open && host_pending && host_low_cycles >= 1) begin
      host_req = 1;
      host_write = pending_write;
      host_addr = pending_address;
      host_wdata = pending_data;
      transfer_open = 1;
      host_pending = 0;
      host_transfers++;
      request_time = $realtime;
    end else if (!transfer_open) begin
      host_low_cycles++;
    end
    // outside a transfer the request fields carry nothing, so they move
    if (!host_req) begin
      host_write = 1'($urandom);
      host_addr = 12'($urandom);
      host_wdata = $urandom;
    end
  end

  // single slice: records and patch beats due at a time, checked at each falling edge

  typedef struct {
    realtime    due;
    bit [60:0]  data;
  } slice_record_t;

  bit            slice_checks;
  bit            slice_quiet;
  slice_record_t slice_expected [$];
  realtime       slice_beat_due [$];
  logic [255:0]  slice_beat_data [$];
  longint        slice_records;
  longint        slice_beats;

  function automatic bit slice_now(realtime due);
    return $realtime > due - 0.1 && $realtime < due + 0.1;
  endfunction

  always @(negedge clk_pix) if (model != null && slice_checks) begin
    if (slice_expected.size() != 0 && slice_now(slice_expected[0].due)) begin
      if (slice_rec_valid !== 1'b1)
        fail($sformatf("single slice: rec_valid is %b, the model has record %h", slice_rec_valid, slice_expected[0].data));
      else if (slice_rec_data !== slice_expected[0].data)
        fail($sformatf("single slice: rec_data %h, the model has %h", slice_rec_data, slice_expected[0].data));
      else
        slice_records++;
      void'(slice_expected.pop_front());
    end else if (slice_rec_valid !== 1'b0) begin
      fail($sformatf("single slice: rec_valid is %b with no record due", slice_rec_valid));
    end
    if (slice_beat_due.size() != 0 && slice_now(slice_beat_due[0])) begin
      if (slice_patch_out_valid !== 1'b1 || slice_patch_out_data !== slice_beat_data[0])
        fail($sformatf("single slice: the beat of the cycle before is not at patch_out (valid %b)", slice_patch_out_valid));
      else
        slice_beats++;
      void'(slice_beat_due.pop_front());
      void'(slice_beat_data.pop_front());
    end else if (slice_patch_out_valid !== 1'b0) begin
      fail($sformatf("single slice: patch_out_valid is %b with no beat due", slice_patch_out_valid));
    end
    if (slice_quiet && (sts_busy !== 1'b0 || sts_refresh_busy !== 1'b0 || sts_sol_error !== 1'b0 || tab_ack !== 1'b0))
      fail($sformatf("single slice: sts_busy %b, sts_refresh_busy %b, sts_sol_error %b, tab_ack %b with nothing in the slice",
                     sts_busy, sts_refresh_busy, sts_sol_error, tab_ack));
  end

  // a transfer: raised on the next reg_clk cycle, ended by its acknowledge
  task automatic host_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] result);
    longint acks;
    int waited;
    acks = host_acks;
    pending_write = write;
    pending_address = address;
    pending_data = data;
    host_pending = 1;
    waited = 0;
    while (host_acks == acks) begin
      @(negedge clk_pix);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("no host_ack for the %s of %h within 4000 ns", write ? "write" : "read", address));
        finish_run();
      end
    end
    result = host_result;
  endtask

  task automatic host_read(bit [11:0] address, output bit [31:0] data);
    host_access(0, address, 0, data);
  endtask

  task automatic host_write_register(bit [11:0] address, bit [31:0] data);
    bit [31:0] ignored;
    host_access(1, address, data, ignored);
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    host_read(address, data);
    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // config registers, mirrored in the model when they are written in IDLE
  bit [31:0] shadow [0:63];

  function automatic bit [31:0] config_mask(bit [11:0] address);
    case (address)
      SLICE_EN:   return 32'h000000FF;
      ROWS:       return 32'h0000FFFF;
      EDGE_LEVEL: return 32'h0000FFFF;
      DENSITY_LO: return 32'h1F1F1F1F;
      DENSITY_HI: return 32'h001F1F1F;
      STATS_CFG:  return 32'h00000007;
      THR_CFG:    return 32'hFFFF00FF;
      THR_LIMITS: return 32'h3FFF3FFF;
      default:    return 32'h0;
    endcase
  endfunction

  function automatic void shadow_reset();
    for (int i = 0; i < 64; i++) shadow[i] = 0;
    shadow[SLICE_EN]   = 32'hFF;
    shadow[ROWS]       = 32'd16;
    shadow[EDGE_LEVEL] = 32'd64;
    shadow[DENSITY_LO] = 32'h06040201;
    shadow[DENSITY_HI] = 32'h00120D09;
    shadow[STATS_CFG]  = 32'd4;
    shadow[THR_CFG]    = 32'h00100090;
    shadow[THR_LIMITS] = 32'h3FFF0004;
  endfunction

  function automatic config_t config_from_shadow();
    config_t cfg;
    cfg.edge_level = shadow[EDGE_LEVEL][15:0];
    cfg.density_edges = {shadow[DENSITY_HI][20:16], shadow[DENSITY_HI][12:8], shadow[DENSITY_HI][4:0],
                         shadow[DENSITY_LO][28:24], shadow[DENSITY_LO][20:16], shadow[DENSITY_LO][12:8],
                         shadow[DENSITY_LO][4:0]};
    cfg.weight_k = shadow[STATS_CFG][2:0];
    cfg.thr_gain = shadow[THR_CFG][7:0];
    cfg.thr_min_count = shadow[THR_CFG][31:16];
    cfg.thr_min = shadow[THR_LIMITS][13:0];
    cfg.thr_default = shadow[THR_LIMITS][29:16];
    return cfg;
  endfunction

  task automatic config_write(bit [11:0] address, bit [31:0] data);
    host_write_register(address, data);
    shadow[address] = data & config_mask(address);
    model.cfg = config_from_shadow();
  endtask

  task automatic read_state(output int state);
    bit [31:0] data;
    host_read(STATUS, data);
    state = int'(data[1:0]);
    if (data[31:2] != 0) fail($sformatf("STATUS reads %h, bits 31:2 set", data));
  endtask

  task automatic wait_state(int wanted, int limit_ns, string what);
    int state;
    realtime start;
    start = $realtime;
    forever begin
      read_state(state);
      if (state == wanted) return;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: the sequencer is in state %0d after %0d ns, not %0d", what, state, limit_ns, wanted));
        finish_run();
      end
    end
  endtask

  // table access

  bit [31:0] wdata_low;
  bit [31:0] wdata_high;
  bit        wdata_known;

  task automatic table_write(bit threshold_table, int slice, bit broadcast, int word, bit [63:0] data);
    bit [13:0] command;
    if (!wdata_known || wdata_low != data[31:0] || (!threshold_table && wdata_high != data[63:32])) begin
      host_write_register(TAB_WDATA_LO, data[31:0]);
      host_write_register(TAB_WDATA_HI, data[63:32]);
      wdata_low = data[31:0];
      wdata_high = data[63:32];
      wdata_known = 1;
    end
    command = COMMAND_WRITE | 14'(word & 127) | (14'(slice & 7) << 10) | (threshold_table ? COMMAND_THRESHOLD : 14'd0)
              | (broadcast ? COMMAND_BROADCAST : 14'd0);
    host_write_register(TAB_CMD, 32'(command));
    model.table_write(command, threshold_table ? {36'd0, data[27:0]} : data);
  endtask

  task automatic table_read(bit threshold_table, int slice, int word, bit high_too, output bit [63:0] data);
    bit [13:0] command;
    bit [31:0] value;
    command = 14'(word & 127) | (14'(slice & 7) << 10) | (threshold_table ? COMMAND_THRESHOLD : 14'd0);
    host_write_register(TAB_CMD, 32'(command));
    host_read(TAB_RDATA_LO, value);
    data[31:0] = value;
    data[63:32] = 0;
    if (high_too) begin
      host_read(TAB_RDATA_HI, value);
      data[63:32] = value;
    end
  endtask

  task automatic clear_statistics();
    wdata_known = 0;
    host_write_register(TAB_WDATA_LO, 0);
    host_write_register(TAB_WDATA_HI, 0);
    wdata_low = 0;
    wdata_high = 0;
    wdata_known = 1;
    for (int word = 0; word < CONTEXTS; word++) begin
      host_write_register(TAB_CMD, 32'(COMMAND_WRITE | COMMAND_BROADCAST | 14'(word)));
      model.table_write(COMMAND_WRITE | COMMAND_BROADCAST | 14'(word), 64'd0);
    end
  endtask

  task automatic fill_thresholds(bit [13:0] threshold);
    bit [63:0] word;
    word = {36'd0, threshold, threshold};
    for (int w = 0; w < THRESHOLD_WORDS; w++) table_write(1, 0, 1, w, word);
  endtask

  // compares the statistics of one slice with the model; returns the sum of the counts
  task automatic check_statistics(int slice, bit all_words, output longint count_sum);
    bit [63:0] data, expected;
    bit known;
    count_sum = 0;
    for (int word = 0; word < CONTEXTS; word++) begin
      expected = model.slices[slice].table_read(0, 7'(word), known);
      if (!known) continue;
      table_read(0, slice, word, all_words || expected != 0, data);
      count_sum += data[15:0];
      if (!(all_words || expected != 0)) expected[63:32] = 0;
      if (data !== expected)
        fail($sformatf("statistics word %0d of slice %0d reads %h, the model holds %h", word, slice, data, expected));
    end
  endtask

  task automatic check_thresholds(int slice);
    bit [63:0] data, expected;
    bit known;
    for (int word = 0; word < THRESHOLD_WORDS; word++) begin
      expected = model.slices[slice].table_read(1, 7'(word), known);
      if (!known) continue;
      table_read(1, slice, word, 1, data);
      if (data !== expected)
        fail($sformatf("threshold word %0d of slice %0d reads %h, the model holds %h", word, slice, data, expected));
    end
  endtask

  // resets

  task automatic pix_reset(realtime low_ns);
    rst_pix_n = 0;
    pix_reset_count = 0;
    wdata_known = 0;
    #(low_ns);
    rst_pix_n = 1;
  endtask

  task automatic reg_reset(realtime low_ns);
    rst_reg_n = 0;
    #(low_ns);
    rst_reg_n = 1;
  endtask

  task automatic both_reset(realtime low_ns);
    rst_pix_n = 0;
    rst_reg_n = 0;
    pix_reset_count = 0;
    wdata_known = 0;
    #(low_ns);
    rst_pix_n = 1;
    rst_reg_n = 1;
  endtask

  task automatic pix_cycles(int count);
    repeat (count) @(posedge clk_pix);
  endtask

  // after a clk_pix reset the registers are back at their reset values
  function automatic void after_pix_reset();
    shadow_reset();
    model.cfg = config_from_shadow();
  endfunction

  // power-up: both resets at their minimum length from whatever state the flops hold
  task automatic power_up();
    both_reset(40.0);
    after_pix_reset();
    pix_cycles(20);
    pix_checks = 1;
    host_checks = 1;
  endtask

  // a swath from START to IDLE, checked cycle by cycle against the model

  task automatic swath(int rows, bit [7:0] enable, bit [7:0] feed);
    if (shadow[ROWS] != 32'(rows)) config_write(ROWS, rows);
    if (shadow[SLICE_EN] != 32'(enable)) config_write(SLICE_EN, enable);
    host_write_register(CTRL, 32'h1);
    wait_state(STATE_SWATH, 2000, "after START");
    @(posedge clk_pix);
    model.start_swath(rows, enable);
    stream_start(rows, feed);
    wait_stream();
    finish_swath(enable);
  endtask

  task automatic wait_stream();
    while (streaming) @(posedge clk_pix);
  endtask

  task automatic finish_swath(bit [7:0] enable);
    @(posedge clk_pix);
    if (!model.swath_done()) fail("stimulus: the stream ended before every enabled slice took its rows");
    model.refresh(enable);
    wait_state(STATE_IDLE, 20000, "after the swath");
    wait_merge_empty();
  endtask

  task automatic wait_merge_empty();
    int waited;
    waited = 0;
    while (!model.empty()) begin
      @(posedge clk_pix);
      waited++;
      if (waited > 20000) begin
        fail("the model still holds records 20000 cycles after the swath");
        return;
      end
    end
    pix_cycles(4);
  endtask

  // bench state from the start, since a random start state fills uninitialised variables too
  task automatic bench_defaults();
    errors = 0;
    pix_cycle = 0;
    pix_checks = 0;
    pix_reset_count = -1;
    streaming = 0;
    stripe_noise = 1;
    stream_feed = 0;
    stream_rows = 0;
    stream_defaults();
    ready_percent = 100;
    ready_hold_low = 0;
    records_seen = 0;
    head_fresh = 1;
    latency_checked = 0;
    latency_uncontended = 0;
    patch_mode = 0;
    patch_refused = 0;
    patch_burst_left = 0;
    patch_gap_left = 0;
    patch_beats_in = 0;
    patch_beats_out = 0;
    patch_bursts = '{0, 0, 0};
    patch_in_data = 0;
    patch_last = 0;
    patch_clear();
    host_checks = 0;
    host_pending = 0;
    host_abort = 0;
    transfer_open = 0;
    host_acks = 0;
    host_transfers = 0;
    host_low_cycles = 1;
    pix_low_cycles = 0;
    reg_low_cycles = 0;
    pix_after_cycles = 0;
    reg_after_cycles = 0;
    acks_in_reset = 0;
    host_req = 0;
    host_write = 0;
    host_addr = 0;
    host_wdata = 0;
    wdata_known = 0;
    stripe_valid = 0;
    stripe_sol = 0;
    stripe_dist = 0;
    stripe_diff = 0;
    defect_ready = 1;
    patch_in_valid = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    slice_clock_on = 0;
    slice_rst_n = 1;
    slice_pix_valid = 0;
    slice_pix_sol = 0;
    slice_pix_dist = 0;
    slice_pix_diff = 0;
    slice_patch_in_valid = 0;
    slice_patch_in_data = 0;
    slice_rows = 16'd6;
    slice_cfg = reset_config();
    ctl_swath = 0;
    ctl_refresh = 0;
    ctl_swath_id = 0;
    tab_req = 0;
    tab_write = 0;
    tab_table = 0;
    tab_addr = 0;
    tab_wdata = 0;
    slice_checks = 0;
    slice_quiet = 0;
    slice_expected.delete();
    slice_beat_due.delete();
    slice_beat_data.delete();
    slice_records = 0;
    slice_beats = 0;
    rst_pix_n = 0;
    rst_reg_n = 0;
    shadow_reset();
    model = new();
    stream_scene = new(2);
  endtask

  `include "tb/ccl_tests.svh"

  initial begin
    bench_defaults();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("test %s", test_name);
    case (test_name)
      "workload":     test_workload();
      "idle_enables": test_idle_enables();
      "patch":        test_patch();
      "resets":       test_resets();
      "reset_sweep":  test_reset_sweep();
      "swaths":       test_swaths();
      "hazards":      test_hazards();
      "merge":        test_merge();
      "long_swath":   test_long_swath();
      "statistics":   test_statistics();
      "flush": begin
        test_flush();
        test_single_slice();
      end
      "registers":    test_registers();
      default:        fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
