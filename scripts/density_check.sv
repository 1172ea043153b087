`timescale 1ns/1ps

// The density unit on its own against the reference model's density bin: each window is checked at the
// unit's bin output seven cycles after it is applied. The directed part puts one distance at each of the
// 25 window positions among 24 others whose edge flag is known, at edge levels on either side of each
// magnitude boundary, so that the bin shows that one pixel's edge flag. The random part mixes the same
// distances with random ones at random edge levels and density edges.
module density_check_tb;

  import ccl_model::*;

  localparam int LATENCY = 7;
  localparam int RANDOM_CONFIGS = 60;
  localparam int RANDOM_WINDOWS = 120;

  // distances on either side of 0, of the 14-bit and 15-bit magnitudes and of the 16-bit range
  localparam int DISTANCES [20] = '{-32768, -32767, -32766, -24576, -16386, -16385, -16384, -16383, -8193,
                                    -2, -1, 0, 1, 2, 16383, 16384, 16385, 24576, 32766, 32767};
  // edge levels on either side of those magnitudes
  localparam int LEVELS [16] = '{0, 1, 2, 3, 16383, 16384, 16385, 16386, 24577, 32766, 32767, 32768, 32769,
                                 49152, 65534, 65535};

  logic          clk = 0;
  logic  [399:0] win_dist = '0;
  logic  [15:0]  cfg_edge_level = '0;
  logic  [34:0]  cfg_density_edges = '0;
  wire   [2:0]   dens_bin;

  slice_density dut (
    .clk_dp(clk), .win_dist(win_dist), .cfg_edge_level(cfg_edge_level),
    .cfg_density_edges(cfg_density_edges), .dens_bin(dens_bin));

  always #0.5 clk = ~clk;

  config_t cfg;
  int      expected [$];
  int      checked = 0;
  int      errors = 0;
  int      windows = 0;
  string   notes [$];

  function automatic bit is_edge(int distance, int level);
    return ((distance < 0) ? -distance : distance) < level;
  endfunction

  // one window in, one bin out; a window applied while the configuration is in flux is not checked
  task automatic apply(window_t d, bit check, string what);
    int bin;
    for (int p = 0; p < 25; p++) win_dist[16*p +: 16] = d[p / 5][p % 5];
    expected.push_back(check ? density_bin(d, cfg) : -1);
    notes.push_back(what);
    windows++;
    @(posedge clk);
    #0.1;
    if (expected.size() == LATENCY) begin
      bin = expected.pop_front();
      what = notes.pop_front();
      if (bin >= 0) begin
        checked++;
        if (dens_bin !== 3'(bin)) begin
          errors++;
          if (errors <= 20) $display("DENSITY ERROR bin %0d, the model gives %0d: %s", dens_bin, bin, what);
        end
      end
    end
  endtask

  task automatic drain();
    window_t d;
    for (int i = 0; i < 5; i++) for (int j = 0; j < 5; j++) d[i][j] = 0;
    for (int k = 0; k < LATENCY; k++) apply(d, 0, "drain");
  endtask

  // new settings only after every checked window has left, and none checked until they hold at every stage
  task automatic set_config(int level, bit [34:0] edges);
    drain();
    cfg.edge_level = 16'(level);
    cfg.density_edges = edges;
    cfg_edge_level = 16'(level);
    cfg_density_edges = edges;
  endtask

  function automatic bit [34:0] pack_edges(int first);
    bit [34:0] edges;
    for (int e = 0; e < 7; e++) edges[5*e +: 5] = 5'(first + e);
    return edges;
  endfunction

  task automatic directed();
    window_t d;
    int background, first;
    foreach (LEVELS[l]) begin
      // a background that is no edge where there is one (-32768 for levels up to 32768), else an edge (0);
      // density edges from 1 (count 0 or 1 gives bin 0 or 1) or from 19 (count 24 or 25 gives bin 6 or 7)
      background = is_edge(-32768, LEVELS[l]) ? 0 : -32768;
      first = is_edge(background, LEVELS[l]) ? 19 : 1;
      set_config(LEVELS[l], pack_edges(first));
      foreach (DISTANCES[v])
        for (int p = 0; p < 25; p++) begin
          for (int i = 0; i < 5; i++) for (int j = 0; j < 5; j++) d[i][j] = 16'(background);
          d[p / 5][p % 5] = 16'(DISTANCES[v]);
          apply(d, 1, $sformatf("edge level %0d, distance %0d at pixel %0d among %0d", LEVELS[l], DISTANCES[v],
                                p, background));
        end
    end
  endtask

  task automatic random_windows();
    window_t d;
    int level;
    bit [34:0] edges;
    for (int c = 0; c < RANDOM_CONFIGS; c++) begin
      level = ($urandom_range(1) == 0) ? LEVELS[$urandom_range(15)] : int'($urandom_range(65535));
      for (int e = 0; e < 7; e++) edges[5*e +: 5] = 5'($urandom_range(26));
      set_config(level, edges);
      for (int w = 0; w < RANDOM_WINDOWS; w++) begin
        for (int i = 0; i < 5; i++)
          for (int j = 0; j < 5; j++)
            d[i][j] = ($urandom_range(1) == 0) ? 16'(DISTANCES[$urandom_range(19)]) : 16'($urandom_range(65535));
        apply(d, 1, $sformatf("random window %0d of setting %0d, edge level %0d", w, c, level));
      end
    end
  endtask

  initial begin
    cfg = reset_config();
    @(posedge clk);
    directed();
    random_windows();
    drain();
    if (checked != LEVELS.size() * DISTANCES.size() * 25 + RANDOM_CONFIGS * RANDOM_WINDOWS)
      $display("DENSITY ERROR %0d windows checked", checked);
    else if (errors == 0)
      $display("DENSITY PASS %0d windows checked", checked);
    if (errors > 0) $display("DENSITY FAIL %0d of %0d windows", errors, checked);
    $finish;
  end

  initial begin
    #1_000_000;
    $display("DENSITY ERROR watchdog");
    $finish;
  end

endmodule
