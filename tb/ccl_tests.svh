  // swath steps

  task automatic begin_swath(int rows, bit [7:0] enable, bit [7:0] feed);
    if (shadow[ROWS] != 32'(rows)) config_write(ROWS, rows);
    if (shadow[SLICE_EN] != 32'(enable)) config_write(SLICE_EN, enable);
    host_write_register(CTRL, 32'h1);
    wait_state(STATE_SWATH, 2000, "after START");
    @(posedge clk_pix);
    model.start_swath(rows, enable);
    stream_start(rows, feed);
  endtask

  task automatic host_refresh();
    host_write_register(CTRL, 32'h2);
    model.refresh(shadow[SLICE_EN][7:0]);
    wait_state(STATE_IDLE, 4000, "after REFRESH");
  endtask

  function automatic int expected_disc_bin(real radius);
    int level;
    level = 0;
    for (int k = -3; k <= 3; k++)
      if (32.0 / radius >= 1.5 * (2.0 ** k)) level++;
    return 1 + level;
  endfunction

  // the curvature bins of a disc's contour pixels, octant by octant, from the model's arithmetic
  task automatic check_disc_bins(ccl_scene::scene pattern, int shape);
    int histogram [8][16];
    int pooled [16];
    int expected, mode, x0, x1, y0, y1, octant;
    real cx, cy, radius;
    window_t window;
    cx = pattern.shapes[shape].x0;
    cy = pattern.shapes[shape].y0;
    radius = pattern.shapes[shape].size;
    expected = expected_disc_bin(radius);
    for (int o = 0; o < 8; o++)
      for (int b = 0; b < 16; b++) histogram[o][b] = 0;
    x0 = $rtoi(cx - radius) - 3;
    x1 = $rtoi(cx + radius) + 3;
    y0 = $rtoi(cy - radius) - 3;
    y1 = $rtoi(cy + radius) + 3;
    for (int y = y0; y <= y1; y++)
      for (int x = x0; x <= x1; x++) begin
        shortint centre;
        real angle;
        centre = ccl_scene::scene::to_steps(pattern.shape_distance(shape, real'(x), real'(y)));
        if (centre > 15 || centre < -15) continue;
        for (int i = 0; i < 5; i++)
          for (int j = 0; j < 5; j++)
            window[i][j] = ccl_scene::scene::to_steps(pattern.shape_distance(shape, real'(x + j - 2), real'(y + i - 2)));
        angle = $atan2(real'(y) - cy, real'(x) - cx);
        octant = $rtoi((angle + 3.14159265358979 + 1.0e-9) / (3.14159265358979 / 4.0)) % 8;
        histogram[octant][curvature_bin(window)]++;
      end
    // at 1/32 pixel the second differences of a radius-16 contour are a few steps, so rounding moves single
    // pixels by a bin; the whole contour must still land in the expected bin and no octant may stray by more
    for (int b = 0; b < 16; b++) pooled[b] = 0;
    for (int o = 0; o < 8; o++) begin
      int total;
      string spread;
      mode = 0;
      total = 0;
      spread = "";
      for (int b = 0; b < 16; b++) begin
        total += histogram[o][b];
        pooled[b] += histogram[o][b];
        if (histogram[o][b] > histogram[o][mode]) mode = b;
        if (histogram[o][b] != 0) spread = {spread, $sformatf(" %0d:%0d", b, histogram[o][b])};
      end
      if (total == 0) fail($sformatf("disc of radius %0.1f has no contour pixel in octant %0d", radius, o));
      else if (radius < 12.0 ? mode != expected : (mode < expected - 1 || mode > expected + 1))
        fail($sformatf("disc of radius %0.1f: contour bins in octant %0d are%s, expected mostly %0d", radius, o, spread, expected));
      note($sformatf("disc of radius %0.1f at (%0.1f, %0.1f), octant %0d, bins%s", radius, cx, cy, o, spread));
    end
    mode = 0;
    for (int b = 0; b < 16; b++)
      if (pooled[b] > pooled[mode]) mode = b;
    if (mode != expected) fail($sformatf("disc of radius %0.1f: most contour pixels in bin %0d, expected %0d", radius, mode, expected));
  endtask

  // a mask of rectangles, lines and discs across the swath
  function automatic ccl_scene::scene random_scene(int rows, int defects_per_slice, int noise);
    ccl_scene::scene pattern;
    int x;
    pattern = new(noise);
    x = 4;
    while (x < 2010) begin
      real y;
      y = real'($urandom_range(0, rows + 8)) - 4.0;
      case ($urandom_range(2))
        0: void'(pattern.add_rectangle(real'(x), y, real'(x + $urandom_range(4, 30)), y + real'($urandom_range(3, 20))));
        1: void'(pattern.add_disc(real'(x) + 8.3, y + 0.4, 2.0 + real'($urandom_range(0, 120)) / 10.0));
        default: void'(pattern.add_line(real'(x), y, real'(x + $urandom_range(10, 40)), y + real'($urandom_range(0, 16)) - 8.0,
                                        1.0 + real'($urandom_range(0, 30)) / 10.0));
      endcase
      x += $urandom_range(20, 60);
    end
    for (int s = 0; s < 8; s++)
      for (int d = 0; d < defects_per_slice; d++) begin
        int dx, dy, amplitude;
        dx = 252 * s + $urandom_range(2, 250);
        dy = $urandom_range(2, rows - 4);
        amplitude = $urandom_range(40, 100) * ($urandom_range(1) ? 1 : -1);
        pattern.add_defect(dx, dy, dx + $urandom_range(0, 2), dy + $urandom_range(0, 1), amplitude);
      end
    return pattern;
  endfunction

  task automatic start_up_tables(bit [13:0] threshold);
    clear_statistics();
    fill_thresholds(threshold);
  endtask

  // full load, idle and a narrow swath, with the figures for power

  task automatic test_workload();
    int rows;
    realtime full_start, full_end, idle_start, idle_end, narrow_start, narrow_end;
    longint classified [8];
    longint counted;
    real lowest, share;
    watchdog_ns = 600_000;
    rows = 20;
    stripe_noise = 0;
    power_up();
    clear_statistics();
    config_write(THR_LIMITS, {2'd0, 14'd300, 2'd0, 14'd4});
    host_refresh();

    // full load
    stream_scene = random_scene(rows, 2, 2);
    patch_mode = 1;
    begin_swath(rows, 8'hFF, 8'hFF);
    wait_stream();
    full_start = stream_first_ns;
    full_end = stream_last_ns;
    patch_mode = 0;
    for (int s = 0; s < 8; s++) begin
      classified[s] = model.slices[s].classified;
      if (model.slices[s].classified != 252 * (rows - 4))
        fail($sformatf("model: slice %0d classified %0d pixels in the full swath", s, model.slices[s].classified));
    end
    finish_swath(8'hFF);

    // idle: the refresh is over, nothing moves
    idle_start = $realtime;
    pix_cycles(4000);
    idle_end = $realtime;

    // narrow swath on four slices
    stream_scene = random_scene(rows, 2, 2);
    patch_mode = 1;
    begin_swath(rows, 8'h0F, 8'h0F);
    wait_stream();
    narrow_start = stream_first_ns;
    narrow_end = stream_last_ns;
    patch_mode = 0;
    for (int s = 0; s < 4; s++) begin
      classified[s] += model.slices[s].classified;
      if (model.slices[s].classified != 252 * (rows - 4))
        fail($sformatf("model: slice %0d classified %0d pixels in the narrow swath", s, model.slices[s].classified));
    end
    finish_swath(8'h0F);

    // classified pixels counted by the statistics of every slice
    lowest = 1.0;
    for (int s = 0; s < 8; s++) begin
      check_statistics(s, 0, counted);
      share = real'(counted) / real'(classified[s]);
      if (counted != classified[s])
        fail($sformatf("slice %0d counted %0d classified pixels, expected %0d", s, counted, classified[s]));
      if (share < lowest) lowest = share;
    end
    note($sformatf("%0d records delivered, %0d with a latency check (%0d uncontended), %0d patch beats",
                   records_seen, latency_checked, latency_uncontended, patch_beats_out));
    if (records_seen == 0) fail("stimulus: the workload delivered no record");
    $display("FIGURE pixels_per_cycle %0.6f", lowest);
    $display("FIGURE full_start_ns %0.3f", full_start);
    $display("FIGURE full_end_ns %0.3f", full_end);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
    $display("FIGURE narrow_start_ns %0.3f", narrow_start);
    $display("FIGURE narrow_end_ns %0.3f", narrow_end);
    $display("FIGURE cycles %0d", pix_cycle);
  endtask

  // every macro enable low from the end of a refresh to the next swath or table access

  task automatic test_idle_enables();
    longint start_count, end_count, swath_accesses;
    watchdog_ns = 200_000;
    power_up();
    start_up_tables(14'd200);
    stream_scene = random_scene(8, 1, 2);
    start_count = ccl_macro_probe::accesses;
    swath(8, 8'hFF, 8'hFF);
    swath_accesses = ccl_macro_probe::accesses - start_count;
    if (swath_accesses == 0) begin
      fail("no macro access was reported during a swath: the macro models do not call ccl_macro_probe::note_access");
      return;
    end

    start_count = ccl_macro_probe::accesses;
    pix_cycles(4000);
    config_write(EDGE_LEVEL, 64);
    expect_register(ROWS, 8, "idle");
    pix_cycles(500);
    end_count = ccl_macro_probe::accesses;
    if (end_count != start_count)
      fail($sformatf("%0d macro accesses between the end of the refresh and the next access, last in %s at %0.3f ns",
                     end_count - start_count, ccl_macro_probe::last_macro, ccl_macro_probe::last_access));

    begin
      bit [63:0] word;
      table_read(0, 3, 17, 1, word);
    end
    if (ccl_macro_probe::accesses == end_count) fail("a table read reported no macro access");
    end_count = ccl_macro_probe::accesses;
    pix_cycles(1000);
    if (ccl_macro_probe::accesses != end_count) fail("macro accesses end_count a table read ended");
    swath(8, 8'hFF, 8'hFF);
  endtask

  // patch bus bursts of 1, 3 and 100 beats with gaps of 1 to 50 cycles

  task automatic test_patch();
    watchdog_ns = 100_000;
    power_up();
    patch_mode = 2;
    pix_cycles(4000);
    patch_mode = 0;
    pix_cycles(30);

    // a reset between bursts, with the bus quiet through it
    patch_mode = 2;
    pix_cycles(700);
    patch_mode = 0;
    pix_cycles(12);
    @(posedge clk_pix);
    #(0.3);
    pix_reset(40.0);
    after_pix_reset();
    pix_cycles(10);
    patch_mode = 2;
    pix_cycles(2000);
    patch_mode = 0;
    pix_cycles(30);

    // one beat in each cycle around the end of a reset
    // The slices leave reset on the third clk_pix edge after rst_pix_n rises (two synchronizer stages and the
    // spine stage), so a beat sampled on an earlier edge is not taken and the beat driven after it is the first.
    for (int offset = 0; offset < 6; offset++) begin
      @(posedge clk_pix);
      #(0.3);
      pix_reset(40.0);
      after_pix_reset();
      repeat (offset) @(posedge clk_pix);
      patch_refused = offset < 3;
      patch_mode = 3;
      pix_cycles(12);
      if (patch_mode != 0) fail("bench: the single beat was not driven");
    end
    note($sformatf("%0d beats after the resets", patch_beats_out));
    if (patch_beats_in != patch_beats_out + 3)
      fail($sformatf("%0d patch beats in, %0d out, with 3 offered in reset", patch_beats_in, patch_beats_out));
    for (int kind = 0; kind < 3; kind++)
      if (patch_bursts[kind] < 3) fail($sformatf("stimulus: only %0d bursts of kind %0d", patch_bursts[kind], kind));
    note($sformatf("%0d beats in bursts of 1, 3 and 100 beats: %0d, %0d, %0d", patch_beats_out,
                   patch_bursts[0], patch_bursts[1], patch_bursts[2]));
  endtask

  // resets

  task automatic check_reset_values(string what);
    expect_register(ID, ID_VALUE, what);
    expect_register(CTRL, 0, what);
    expect_register(STATUS, 0, what);
    expect_register(ERROR, 0, what);
    expect_register(SLICE_EN, 32'hFF, what);
    expect_register(ROWS, 16, what);
    expect_register(EDGE_LEVEL, 64, what);
    expect_register(DENSITY_LO, 32'h06040201, what);
    expect_register(DENSITY_HI, 32'h00120D09, what);
    expect_register(STATS_CFG, 4, what);
    expect_register(THR_CFG, 32'h00100090, what);
    expect_register(THR_LIMITS, 32'h3FFF0004, what);
    expect_register(OVERFLOW, 0, what);
    expect_register(SWATHS, 0, what);
    for (int s = 0; s < 8; s++) expect_register(DROPS0 + 12'(s), 0, what);
    expect_register(TAB_WDATA_LO, 0, what);
    expect_register(TAB_WDATA_HI, 0, what);
    expect_register(TAB_CMD, 0, what);
    expect_register(TAB_RDATA_LO, 0, what);
    expect_register(TAB_RDATA_HI, 0, what);
  endtask

  // a transfer that the bench raises now and collects later
  task automatic raise_transfer(bit write, bit [11:0] address, bit [31:0] data);
    pending_write = write;
    pending_address = address;
    pending_data = data;
    host_pending = 1;
  endtask

  task automatic collect_transfer(longint acks_before, output bit [31:0] result);
    int waited;
    waited = 0;
    while (host_acks == acks_before) begin
      @(negedge clk_pix);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("no host_ack for the transfer to %h within 4000 ns", pending_address));
        finish_run();
      end
    end
    result = host_result;
  endtask

  task automatic wait_raised(longint transfers_before);
    while (host_transfers == transfers_before) @(negedge clk_pix);
  endtask

  // a clean short swath that shows every slice starts from a cleared state
  task automatic recheck_swath(int rows);
    for (int s = 0; s < 8; s++) model.slices[s].forget_stats();
    start_up_tables(14'd100);
    stream_defaults();
    gap_percent = 5;
    stream_scene = random_scene(rows, 2, 2);
    swath(rows, 8'hFF, 8'hFF);
    for (int s = 0; s < 8; s += 3) begin
      longint counted;
      check_statistics(s, 0, counted);
    end
  endtask

  task automatic test_resets();
    bit [31:0] data;
    bit [63:0] word;
    longint acks, transfers;
    watchdog_ns = 600_000;

    // each reset alone at its minimum length from the random start, rst_reg_n first, so that the clk_pix
    // side is still in its random state when its own reset comes
    rst_pix_n = 1;
    #(30.0);
    rst_reg_n = 1;
    repeat (3) @(posedge reg_clk);
    host_checks = 1;
    pix_cycles(20);
    @(posedge clk_pix);
    #(0.3);
    pix_reset(40.0);
    after_pix_reset();
    pix_cycles(20);
    pix_checks = 1;
    check_reset_values("after each reset alone from a random start");

    // the memories keep their contents through a clk_pix reset
    clear_statistics();
    fill_thresholds(14'd100);
    table_write(0, 3, 0, 77, 64'h89AB_CDEF_0123_4567);
    table_write(1, 5, 0, 9, 64'h0000_0000_0ABC_DEF1);
    @(posedge clk_pix);
    #(0.3);
    pix_reset(40.0);
    after_pix_reset();
    pix_cycles(10);
    table_read(0, 3, 77, 1, word);
    if (word !== 64'h89AB_CDEF_0123_4567) fail($sformatf("statistics word lost in a clk_pix reset: %h", word));
    table_read(1, 5, 9, 1, word);
    if (word !== 64'h0000_0000_0ABC_DEF1) fail($sformatf("threshold word lost in a clk_pix reset: %h", word));

    // rst_pix_n alone in mid-traffic, with a read of ROWS in flight
    stream_defaults();
    gap_percent = 3;
    ready_percent = 70;
    patch_mode = 2;
    stream_scene = random_scene(12, 3, 2);
    begin_swath(12, 8'hFF, 8'hFF);
    pix_cycles(1500);
    patch_mode = 0;
    pix_cycles(12);
    transfers = host_transfers;
    acks = host_acks;
    raise_transfer(0, ROWS, 0);
    wait_raised(transfers);
    pix_cycles(7);
    #(0.4);
    pix_reset(40.0);
    after_pix_reset();
    collect_transfer(acks, data);
    if (data != 0 && data != 12) fail($sformatf("a read of ROWS cut by rst_pix_n returned %h, not 0 or 12", data));
    expect_register(STATUS, STATE_IDLE, "after a clk_pix reset in a swath");
    expect_register(SWATHS, 0, "after a clk_pix reset in a swath");
    expect_register(ROWS, 16, "after a clk_pix reset in a swath");
    wait_stream();
    ready_percent = 100;
    recheck_swath(7);

    // host_req raised while rst_pix_n is low, and held
    @(posedge clk_pix);
    #(0.3);
    acks = host_acks;
    fork
      pix_reset(40.0);
      begin
        #(12.0);
        raise_transfer(1, TAB_WDATA_HI, 32'hA5A5_0F0F);
      end
    join
    after_pix_reset();
    collect_transfer(acks, data);
    expect_register(TAB_WDATA_HI, 32'hA5A5_0F0F, "a write raised in a clk_pix reset");

    // an access in the first cycle after rst_pix_n ends
    @(posedge clk_pix);
    #(0.3);
    acks = host_acks;
    pix_reset(40.0);
    after_pix_reset();
    raise_transfer(1, TAB_WDATA_LO, 32'h1357_9BDF);
    collect_transfer(acks, data);
    expect_register(TAB_WDATA_LO, 32'h1357_9BDF, "a write in the first cycle after a clk_pix reset");

    // rst_reg_n alone in mid-traffic: the swath goes on, the open transfer is never acknowledged
    stream_defaults();
    gap_percent = 3;
    ready_percent = 80;
    stream_scene = random_scene(10, 3, 2);
    config_write(STATS_CFG, 3);
    begin_swath(10, 8'hFF, 8'hFF);
    pix_cycles(800);
    transfers = host_transfers;
    raise_transfer(0, STATUS, 0);
    wait_raised(transfers);
    pix_cycles(3);
    host_abort = 1;
    reg_reset(30.0);
    pix_cycles(300);
    expect_register(ROWS, 10, "after a reg_clk reset in a swath");

    // a request held high through rst_reg_n is taken once after it
    acks = host_acks;
    transfers = host_transfers;
    raise_transfer(1, TAB_WDATA_LO, 32'h2468_ACE0);
    wait_raised(transfers);
    pix_cycles(2);
    reg_reset(30.0);
    collect_transfer(acks, data);
    pix_cycles(200);
    if (host_acks != acks + 1) fail($sformatf("%0d acknowledges for a request held through rst_reg_n", host_acks - acks));
    expect_register(TAB_WDATA_LO, 32'h2468_ACE0, "a write held through a reg_clk reset");

    // host_req raised while rst_reg_n is low
    acks = host_acks;
    fork
      reg_reset(30.0);
      begin
        #(8.0);
        raise_transfer(1, TAB_WDATA_LO, 32'h0F1E_2D3C);
      end
    join
    collect_transfer(acks, data);
    expect_register(TAB_WDATA_LO, 32'h0F1E_2D3C, "a write raised in a reg_clk reset");

    // an access in the first cycle after rst_reg_n ends
    acks = host_acks;
    reg_reset(30.0);
    raise_transfer(0, ROWS, 0);
    collect_transfer(acks, data);
    if (data != 10) fail($sformatf("a read in the first cycle after a reg_clk reset returned %h", data));
    wait_stream();
    finish_swath(8'hFF);
    ready_percent = 100;

    // both resets together in mid-traffic
    stream_defaults();
    gap_percent = 3;
    ready_percent = 60;
    patch_mode = 2;
    stream_scene = random_scene(10, 3, 2);
    begin_swath(10, 8'hFF, 8'hFF);
    pix_cycles(1200);
    patch_mode = 0;
    pix_cycles(12);
    transfers = host_transfers;
    raise_transfer(0, SWATHS, 0);
    wait_raised(transfers);
    pix_cycles(4);
    host_abort = 1;
    #(0.2);
    both_reset(40.0);
    after_pix_reset();
    acks = host_acks;
    raise_transfer(0, ROWS, 0);
    collect_transfer(acks, data);
    if (data != 16) fail($sformatf("a read of ROWS in the first cycle after both resets returned %h", data));
    check_reset_values("after both resets in a swath");
    wait_stream();
    ready_percent = 100;

    // host_req raised while both are low
    acks = host_acks;
    fork
      both_reset(40.0);
      begin
        #(15.0);
        raise_transfer(1, TAB_WDATA_HI, 32'h3C3C_5A5A);
      end
    join
    after_pix_reset();
    collect_transfer(acks, data);
    expect_register(TAB_WDATA_HI, 32'h3C3C_5A5A, "a write raised in both resets");
    recheck_swath(6);

    // in test_mode the reset inputs act without the synchronizers
    test_mode = 1;
    pix_cycles(4);
    config_write(ROWS, 33);
    expect_register(ROWS, 33, "in test_mode");
    @(posedge clk_pix);
    #(0.3);
    pix_reset(40.0);
    after_pix_reset();
    pix_cycles(4);
    expect_register(ROWS, 16, "after a clk_pix reset in test_mode");
    test_mode = 0;
    pix_cycles(4);
    if (acks_in_reset != 0) fail($sformatf("%0d acknowledges in reset", acks_in_reset));
  endtask

  // rst_pix_n in every clk_pix cycle of a host read and a host write

  task automatic test_reset_sweep();
    bit [31:0] data;
    longint acks, transfers;
    int span;
    int cut_reads, true_reads;
    watchdog_ns = 900_000;
    power_up();

    config_write(ROWS, 77);
    acks = host_acks;
    host_read(ROWS, data);
    span = $rtoi((ack_time - request_time) / pix_period) + 12;
    note($sformatf("a read takes %0.1f ns from host_req to host_ack; the reset is swept over %0d cycles",
                   ack_time - request_time, span));
    cut_reads = 0;
    true_reads = 0;

    for (int write = 0; write < 2; write++)
      for (int offset = 0; offset < span; offset++) begin
        if (!write) config_write(ROWS, 77);
        pix_cycles(3);
        repeat (2) @(posedge reg_clk);
        transfers = host_transfers;
        acks = host_acks;
        if (write) raise_transfer(1, ROWS, 99);
        else raise_transfer(0, ROWS, 0);
        #(reg_period / 2.0 + real'(offset) * pix_period + 0.3);
        if (host_transfers == transfers) fail("bench: the swept request was not raised in time");
        pix_reset(40.0);
        after_pix_reset();
        collect_transfer(acks, data);
        repeat (6) @(posedge reg_clk);
        if (host_acks != acks + 1) fail($sformatf("%0d acknowledges for one transfer", host_acks - acks));
        if (write) begin
          expect_register(ROWS, 16, $sformatf("a write of ROWS with rst_pix_n %0d cycles after host_req", offset));
        end else begin
          if (data == 0) cut_reads++;
          else if (data == 77) true_reads++;
          else fail($sformatf("a read of ROWS with rst_pix_n %0d cycles after host_req returned %h", offset, data));
          if (offset <= 2 && data != 0)
            fail($sformatf("a read cut by rst_pix_n %0d cycles after host_req returned %h before it could reach clk_pix",
                           offset, data));
        end
      end
    note($sformatf("reads cut with data 0: %0d, performed before the reset: %0d", cut_reads, true_reads));
    if (cut_reads == 0 || true_reads == 0) fail("stimulus: the sweep did not reach both outcomes of a cut read");

    // rst_pix_n in every cycle of a threshold table write: word 0 keeps its value, the word written is old or new
    begin
      bit [63:0] word;
      bit [63:0] first_word = {36'd0, 14'h0AB, 14'h1CD};
      bit [63:0] old_word = {36'd0, 14'h2A5, 14'h35A};
      bit [63:0] new_word = {36'd0, 14'h15A, 14'h0A5};
      int written;
      written = 0;
      for (int offset = 0; offset < span; offset++) begin
        table_write(1, 2, 0, 0, first_word);
        table_write(1, 2, 0, 9, old_word);
        host_write_register(TAB_WDATA_LO, new_word[31:0]);
        pix_cycles(3);
        repeat (2) @(posedge reg_clk);
        transfers = host_transfers;
        acks = host_acks;
        raise_transfer(1, TAB_CMD, 32'(COMMAND_WRITE | COMMAND_THRESHOLD | (14'd2 << 10) | 14'd9));
        #(reg_period / 2.0 + real'(offset) * pix_period + 0.3);
        if (host_transfers == transfers) fail("bench: the swept request was not raised in time");
        pix_reset(40.0);
        after_pix_reset();
        collect_transfer(acks, data);
        table_read(1, 2, 0, 1, word);
        if (word !== first_word)
          fail($sformatf("threshold word 0 reads %h after rst_pix_n %0d cycles into a write of word 9", word, offset));
        table_read(1, 2, 9, 1, word);
        if (word === new_word) written++;
        else if (word !== old_word)
          fail($sformatf("threshold word 9 reads %h after rst_pix_n %0d cycles into its write", word, offset));
      end
      note($sformatf("threshold writes cut by rst_pix_n: %0d performed, %0d not", written, span - written));
      if (written == 0 || written == span) fail("stimulus: the sweep did not reach both outcomes of a cut table write");
    end

    // rst_reg_n in every cycle of a host read and a host write: no acknowledge once the reset is seen, and a
    // write may have been performed
    begin
      int performed, completed;
      performed = 0;
      completed = 0;
      for (int write = 0; write < 2; write++)
        for (int offset = 0; offset < span; offset++) begin
          config_write(ROWS, 77);
          pix_cycles(3);
          repeat (2) @(posedge reg_clk);
          transfers = host_transfers;
          acks = host_acks;
          if (write) raise_transfer(1, ROWS, 99);
          else raise_transfer(0, ROWS, 0);
          #(reg_period / 2.0 + real'(offset) * pix_period + 0.3);
          if (host_transfers == transfers) fail("bench: the swept request was not raised in time");
          reg_reset(30.0);

          // the host drops a request that was not acknowledged before its reset
          if (host_acks == acks) host_abort = 1;
          else completed++;
          repeat (8) @(posedge reg_clk);
          if (host_acks > acks + 1) fail($sformatf("%0d acknowledges for one transfer", host_acks - acks));
          host_read(ROWS, data);
          if (data == 99 && write) performed++;
          else if (data != 77)
            fail($sformatf("ROWS reads %h after rst_reg_n %0d cycles into a %s", data, offset, write ? "write of 99" : "read"));
        end
      note($sformatf("transfers cut by rst_reg_n: %0d acknowledged before the reset was seen, %0d writes performed",
                     completed, performed));
      if (performed == 0) fail("stimulus: no write cut by rst_reg_n was performed");
      if (completed == 0 || completed == 2 * span) fail("stimulus: the sweep did not reach both outcomes of a cut transfer");
    end

    // both resets in every cycle of a host write: never acknowledged after the resets, and the registers are cleared
    for (int offset = 0; offset < span; offset++) begin
      config_write(ROWS, 77);
      pix_cycles(3);
      repeat (2) @(posedge reg_clk);
      transfers = host_transfers;
      acks = host_acks;
      raise_transfer(1, ROWS, 99);
      #(reg_period / 2.0 + real'(offset) * pix_period + 0.3);
      if (host_transfers == transfers) fail("bench: the swept request was not raised in time");
      both_reset(40.0);
      after_pix_reset();
      if (host_acks == acks) host_abort = 1;
      repeat (8) @(posedge reg_clk);
      if (host_acks > acks + 1) fail($sformatf("%0d acknowledges for one transfer", host_acks - acks));
      expect_register(ROWS, 16, $sformatf("both resets %0d cycles into a write of ROWS", offset));
    end
    if (acks_in_reset != 0) fail($sformatf("%0d acknowledges in reset", acks_in_reset));
  endtask

  // swaths of different geometry, discs, one defect per slice, the first swath after reset

  task automatic test_swaths();
    ccl_scene::scene first, second;
    int discs [$];
    int columns [8];
    int rows;
    bit [31:0] data;
    longint counted;
    watchdog_ns = 600_000;
    power_up();
    start_up_tables(14'd100);

    // discs of radius 4, 8 and 16, one across the boundary of slices 3 and 4
    rows = 48;
    first = new(2);
    discs.push_back(first.add_disc(100.3, 10.7, 4.0));
    discs.push_back(first.add_disc(400.5, 12.5, 8.0));
    discs.push_back(first.add_disc(700.2, 20.6, 16.0));
    discs.push_back(first.add_disc(1008.4, 20.3, 16.0));
    discs.push_back(first.add_disc(1512.7, 12.1, 8.0));
    discs.push_back(first.add_disc(1800.5, 9.5, 4.0));
    void'(first.add_rectangle(1200.0, 5.0, 1290.0, 30.0));
    void'(first.add_line(1600.0, 4.0, 1700.0, 36.0, 3.0));
    void'(first.add_rectangle(180.0, 30.0, 260.0, 38.0));
    foreach (discs[i]) begin
      check_disc_bins(first, discs[i]);
      first.add_contour_defect(discs[i], 70);
    end

    // one defect per slice, on a row of its own
    for (int s = 0; s < 8; s++) begin
      columns[s] = $urandom_range(2, 253);
      first.add_defect(252 * s + columns[s] - 2, 44, 252 * s + columns[s] - 2, 44, -90);
    end

    stream_scene = first;
    stream_defaults();
    gap_percent = 10;
    for (int s = 0; s < 8; s++) begin
      stream_lead_in[s] = $urandom_range(0, 40);
      stream_delay[s] = $urandom_range(0, 300);
      stream_trailing[s] = $urandom_range(0, 300);
    end
    ready_percent = 85;
    swath(rows, 8'hFF, 8'hFF);
    for (int s = 0; s < 8; s++) begin
      int found;
      found = 0;
      foreach (delivered[i])
        if (delivered[i][63:61] == 3'(s) && delivered[i][58:43] == 16'd44) begin
          found++;
          if (252 * s + int'(delivered[i][42:35]) - 2 != 252 * s + columns[s] - 2)
            fail($sformatf("slice %0d: defect record at stripe column %0d, planted at swath column %0d",
                           s, delivered[i][42:35], 252 * s + columns[s] - 2));
        end
      if (found != 1) fail($sformatf("slice %0d: %0d records on row 44, one defect planted there", s, found));
    end
    if (model.dropped_total != 0) note($sformatf("%0d records dropped in the disc swath", model.dropped_total));

    // another geometry on other slices, stripes fed to every slice, a framing error on slice 1
    second = new(2);
    void'(second.add_rectangle(30.0, -3.0, 90.0, 4.0));
    void'(second.add_line(300.0, 0.0, 520.0, 8.0, 2.0));
    void'(second.add_rectangle(1000.0, 2.0, 1030.0, 12.0));
    void'(second.add_disc(1300.5, 4.5, 6.0));
    for (int i = 0; i < 30; i++) begin
      int dx;
      dx = $urandom_range(0, 2015);
      second.add_defect(dx, $urandom_range(2, 6), dx + 2, 6, 60);
    end
    config_write(EDGE_LEVEL, 40);
    config_write(DENSITY_LO, 32'h08050302);
    config_write(DENSITY_HI, 32'h00161410);
    config_write(STATS_CFG, 2);
    stream_scene = second;
    stream_defaults();
    gap_percent = 20;
    sol_error_slice = 1;
    sol_error_pixel = 3 * 256 + 100;
    ready_percent = 90;
    swath(9, 8'h5A, 8'hFF);
    expect_register(SWATHS, 2, "after two swaths");
    host_read(ERROR, data);
    if (data !== {16'd0, model.sol_errors(), 8'd0})
      fail($sformatf("ERROR reads %h after a framing error on slice 1, the model expects %h", data, {16'd0, model.sol_errors(), 8'd0}));
    host_write_register(ERROR, 32'hFF00);
    for (int s = 0; s < 8; s++) model.slices[s].sol_error = 0;
    expect_register(ERROR, 0, "after clearing the framing errors");
    for (int s = 0; s < 8; s++) expect_register(DROPS0 + 12'(s), 32'(model.drops[s]), "drops after two swaths");
    expect_register(OVERFLOW, 32'(model.overflow), "overflow after two swaths");

    check_statistics(1, 1, counted);
    check_statistics(6, 0, counted);
    check_thresholds(0);
    check_thresholds(3);
    note($sformatf("%0d records delivered, %0d uncontended", records_seen, latency_uncontended));
  endtask

  // context sequences such as A,A,A,A and A,B,C,A through the statistics forwarding

  task automatic test_hazards();
    ccl_scene::scene pattern;
    longint counted;
    watchdog_ns = 300_000;
    power_up();
    start_up_tables(14'd0);

    pattern = new(100);
    void'(pattern.add_rectangle(40.0, 2.0, 120.0, 9.0));
    void'(pattern.add_disc(600.5, 5.5, 5.0));
    void'(pattern.add_line(1800.0, 0.0, 1900.0, 12.0, 2.0));
    pattern.add_periodic_rows(0, 7, 3, 200);
    pattern.add_periodic_rows(8, 13, 2, 200);
    pattern.add_random_rows(14, 15, 1, 200);
    stream_scene = pattern;

    // weight 1: the mean is the last difference, so a missed forward shows in sq
    config_write(STATS_CFG, 0);
    stream_defaults();
    swath(20, 8'h04, 8'h04);
    if (model.dropped_total != 0) fail($sformatf("model: %0d records dropped with one slice enabled", model.dropped_total));

    // an edge level above 32767 counts |-32768| as 32768
    pattern.add_extreme_rows(18, 23, 1);
    config_write(STATS_CFG, 3);
    config_write(EDGE_LEVEL, 32'h8000);
    stream_defaults();
    gap_percent = 20;
    swath(24, 8'h80, 8'h80);

    note($sformatf("context runs in slice 2: A,A,A,A %0d, A,B,A %0d, A,B,C,A %0d; slice 7: %0d, %0d, %0d",
                   model.slices[2].runs_of_four, model.slices[2].returns_after_two, model.slices[2].returns_after_three,
                   model.slices[7].runs_of_four, model.slices[7].returns_after_two, model.slices[7].returns_after_three));
    for (int s = 2; s < 8; s += 5)
      if (model.slices[s].runs_of_four < 20 || model.slices[s].returns_after_two < 20 || model.slices[s].returns_after_three < 20)
        fail($sformatf("stimulus: slice %0d saw too few of the context sequences", s));
    expect_register(DROPS0 + 2, 0, "one slice alone");
    expect_register(DROPS0 + 7, 0, "one slice alone");
    check_statistics(2, 1, counted);
    check_statistics(7, 1, counted);
    note($sformatf("%0d records delivered", records_seen));
  endtask

  // a swath of more than 2048 rows on one slice, with gaps in the stripe and defects on the rows around row 2048

  task automatic test_long_swath();
    ccl_scene::scene pattern;
    int rows, slice, first_row, late_records;
    int found [8];
    bit [15:0] row;
    longint counted;
    watchdog_ns = 800_000;
    rows = 2053;
    slice = 2;
    first_row = 2045;
    stripe_noise = 0;
    power_up();
    start_up_tables(14'd200);

    pattern = new(2);
    void'(pattern.add_rectangle(252.0 * slice + 30.0, 2038.0, 252.0 * slice + 90.0, 2056.0));
    void'(pattern.add_disc(252.0 * slice + 160.5, 2047.5, 6.0));
    void'(pattern.add_line(252.0 * slice + 10.0, 1.0, 252.0 * slice + 240.0, 30.0, 3.0));
    for (int i = 0; i < 8; i++) begin
      int column;
      column = 252 * slice + 20 + 29 * i;
      pattern.add_defect(column, first_row + i, column, first_row + i, (i % 2 != 0) ? -90 : 90);
      found[i] = 0;
    end
    stream_scene = pattern;
    stream_defaults();
    gap_percent = 3;
    swath(rows, 8'(1 << slice), 8'(1 << slice));

    // one record on each classified defect row, rows above 2047 among them, and none on the guard rows
    late_records = 0;
    foreach (delivered[i]) begin
      row = delivered[i][58:43];
      if (delivered[i][63:61] == 3'(slice) && row >= 16'(first_row) && row < 16'(first_row + 8)) found[row - 16'(first_row)]++;
      if (row >= 16'd2048) late_records++;
    end
    for (int i = 0; i < 8; i++)
      if (found[i] != ((first_row + i <= rows - 3) ? 1 : 0))
        fail($sformatf("slice %0d: %0d records on row %0d of %0d, where one defect was planted", slice, found[i],
                       first_row + i, rows));
    if (late_records < 3) fail($sformatf("stimulus: %0d records from rows above 2047", late_records));
    if (model.slices[slice].classified != 252 * (rows - 4))
      fail($sformatf("model: slice %0d classified %0d pixels in %0d rows", slice, model.slices[slice].classified, rows));
    expect_register(STATUS, STATE_IDLE, "after the long swath");
    expect_register(SWATHS, 1, "after the long swath");
    expect_register(ERROR, 0, "after the long swath");
    check_statistics(slice, 1, counted);
    note($sformatf("%0d records delivered, %0d from rows above 2047", records_seen, late_records));
  endtask

  // the end of the pipeline: a last pixel behind a gap, and clk_pix resets with pixels in flight

  task automatic test_flush();
    ccl_scene::scene pattern;
    bit [63:0] word, expected;
    bit known;
    longint records_before, accesses;
    int cut_columns [2] = '{39, 40};
    watchdog_ns = 100_000;
    power_up();

    // a flat mask gives context 0 alone
    table_write(0, 0, 1, 0, 64'd0);
    table_write(1, 0, 1, 0, {36'd0, 14'd100, 14'd100});

    // the last classified window of slice 0 holds a defect, and its pixel comes 30 cycles late
    pattern = new(2);
    pattern.add_defect(251, 2, 251, 2, 90);
    stream_scene = pattern;
    stream_defaults();
    stream_last_gap[0] = 30;
    records_before = records_seen;
    swath(5, 8'h01, 8'h01);
    if (records_seen != records_before + 1)
      fail($sformatf("stimulus: %0d records from the swath with a late last pixel, one planted", records_seen - records_before));
    table_read(0, 0, 0, 1, word);
    expected = model.slices[0].table_read(0, 0, known);
    if (word !== expected)
      fail($sformatf("statistics word 0 after a late last pixel reads %h, the model holds %h", word, expected));

    // The reset reaches the slices on the fourth clk_pix edge after rst_pix_n falls and clears every macro
    // enable there, so no macro may see an access from the next edge on. The pixel in the input register at
    // that edge is at stripe column 39 of row 4 (last of a line buffer word) or 40 (first of a difference word).
    pattern = new(2);
    stream_scene = pattern;
    foreach (cut_columns[i]) begin
      stream_defaults();
      begin_swath(8, 8'h01, 8'h01);
      while (stream_offered[0] < 4 * COLUMNS + cut_columns[i] - 1) @(posedge clk_pix);
      #(0.3);
      fork
        pix_reset(40.0);
        begin
          repeat (4) @(posedge clk_pix);
          @(negedge clk_pix);
          accesses = ccl_macro_probe::accesses;
        end
      join
      after_pix_reset();
      streaming = 0;
      pix_cycles(20);
      if (ccl_macro_probe::accesses != accesses)
        fail($sformatf("%0d macro accesses after a clk_pix reset reached the slices at column %0d, last in %s at %0.3f ns",
                       ccl_macro_probe::accesses - accesses, cut_columns[i], ccl_macro_probe::last_macro,
                       ccl_macro_probe::last_access));

      // pixels cut by the reset may have updated word 0
      model.slices[0].forget_stats();
      table_write(0, 0, 1, 0, 64'd0);
    end
    expect_register(STATUS, STATE_IDLE, "after the resets in a swath");
  endtask

  // a defect row across every slice and defects across slice boundaries, with backpressure

  function automatic ccl_scene::scene merge_scene(int rows);
    ccl_scene::scene pattern;
    pattern = new(2);
    void'(pattern.add_rectangle(100.0, 2.0, 160.0, 12.0));
    void'(pattern.add_line(900.0, 0.0, 1100.0, 18.0, 4.0));
    void'(pattern.add_disc(1700.5, 10.5, 7.0));
    pattern.add_defect(-2, 8, 2017, 8, 90);
    pattern.add_defect(988, 14, 1027, 14, -90);
    pattern.add_defect(484, 16, 523, 16, 80);
    pattern.add_defect(1750, 17, 1770, 17, 70);
    return pattern;
  endfunction

  task automatic test_merge();
    int rows;
    int delivered_row [8];
    bit [31:0] data;
    longint drops_requested, drops_acked, drop_total, count;
    longint drop_log [$];
    int state;
    watchdog_ns = 400_000;
    rows = 20;
    power_up();
    start_up_tables(14'd100);

    stream_scene = merge_scene(rows);
    stream_defaults();
    ready_percent = 100;
    begin_swath(rows, 8'hFF, 8'hFF);
    while (streaming && stream_offered[0] < 256 * 13) @(posedge clk_pix);
    ready_percent = 50;
    wait_stream();

    // DRAIN holds while defect_ready holds records back
    ready_hold_low = 1;
    @(posedge clk_pix);
    model.refresh(8'hFF);
    pix_cycles(100);
    if (model.empty()) fail("stimulus: no record left to hold in DRAIN");
    read_state(state);
    if (state != STATE_DRAIN) fail($sformatf("STATUS is %0d while defect_ready holds records back, not DRAIN", state));
    pix_cycles(300);
    read_state(state);
    if (state != STATE_DRAIN) fail($sformatf("STATUS is %0d while defect_ready holds records back, not DRAIN", state));
    ready_hold_low = 0;
    ready_percent = 100;
    wait_state(STATE_IDLE, 20000, "after DRAIN");
    wait_merge_empty();

    for (int s = 0; s < 8; s++) delivered_row[s] = 0;
    foreach (delivered[i])
      if (delivered[i][58:43] == 16'd8) delivered_row[delivered[i][63:61]]++;
    for (int s = 0; s < 8; s++)
      if (delivered_row[s] < 4) fail($sformatf("slice %0d delivered %0d records of the defect row, at least 4 expected", s, delivered_row[s]));
    note($sformatf("defect row: delivered %0d %0d %0d %0d %0d %0d %0d %0d; drops %0d in all, FIFO peak %0d",
                   delivered_row[0], delivered_row[1], delivered_row[2], delivered_row[3], delivered_row[4],
                   delivered_row[5], delivered_row[6], delivered_row[7], model.dropped_total, model.longest_fifo));
    for (int s = 0; s < 8; s++) expect_register(DROPS0 + 12'(s), 32'(model.drops[s]), "drops after the defect row");
    expect_register(OVERFLOW, 32'(model.overflow), "overflow after the defect row");
    if (model.overflow != 8'hFF) fail("stimulus: not every slice dropped a record");

    // DROPS clears on any write; OVERFLOW clears where a 1 is written
    host_write_register(DROPS0 + 3, 32'h0);
    model.drops[3] = 0;
    expect_register(DROPS0 + 3, 0, "after writing DROPS3");
    host_write_register(OVERFLOW, 32'h0);
    expect_register(OVERFLOW, 32'(model.overflow), "after writing 0 to OVERFLOW");
    host_write_register(OVERFLOW, 32'h0F);
    model.overflow &= 8'hF0;
    expect_register(OVERFLOW, 32'(model.overflow), "after clearing OVERFLOW 3:0");

    // DROPS0 written while slice 0 drops: it counts from the cycle of the write on
    for (int s = 0; s < 8; s++) begin
      host_write_register(DROPS0 + 12'(s), 32'h0);
      model.drops[s] = 0;
    end
    stream_scene = merge_scene(rows);
    stream_defaults();
    begin_swath(rows, 8'hFF, 8'hFF);
    while (model.drops[0] < 40) @(posedge clk_pix);
    drops_requested = model.drops[0];
    host_write_register(DROPS0, 32'hFFFF);
    drops_acked = model.drops[0];
    wait_stream();
    drop_total = model.drops[0];
    finish_swath(8'hFF);
    host_read(DROPS0, data);
    if (data > drop_total - drops_requested + 1 || data < drop_total - drops_acked)
      fail($sformatf("DROPS0 reads %0d after a write during drops; between %0d and %0d expected",
                     data, drop_total - drops_acked, drop_total - drops_requested + 1));
    note($sformatf("DROPS0 reads %0d after a write while slice 0 dropped (%0d drops in all)", data, drop_total));
    for (int s = 1; s < 8; s++) expect_register(DROPS0 + 12'(s), 32'(model.drops[s]), "drops after the second defect row");
    note($sformatf("%0d records delivered, %0d uncontended", records_seen, latency_uncontended));
  endtask

  // register behaviour, and host accesses in every sequencer state

  task automatic check_busy_accesses(string state_name, int state);
    bit [31:0] saved_low, saved_high, data;
    bit [63:0] word;
    expect_register(STATUS, 32'(state), state_name);
    host_write_register(ERROR, 32'hFFFF_FFFF);

    // config, CTRL and table writes are refused
    host_write_register(EDGE_LEVEL, 32'h0055);
    expect_register(EDGE_LEVEL, shadow[EDGE_LEVEL], {state_name, ": config write"});
    expect_register(ERROR, 32'h1, {state_name, ": config write"});
    host_write_register(ERROR, 32'h1);
    expect_register(ERROR, 32'h0, {state_name, ": ERROR.BUSY cleared"});

    host_write_register(CTRL, 32'h3);
    expect_register(ERROR, 32'h1, {state_name, ": CTRL write"});
    expect_register(STATUS, 32'(state), {state_name, ": CTRL write"});
    expect_register(SWATHS, 32'(model.swaths), {state_name, ": CTRL write"});
    host_write_register(ERROR, 32'h1);

    host_read(TAB_RDATA_LO, saved_low);
    host_read(TAB_RDATA_HI, saved_high);
    host_write_register(TAB_WDATA_LO, 32'hDEAD_BEEF);
    host_write_register(TAB_WDATA_HI, 32'hFEED_FACE);
    expect_register(TAB_WDATA_LO, 32'hDEAD_BEEF, {state_name, ": TAB_WDATA_LO"});
    wdata_known = 0;
    host_write_register(TAB_CMD, 32'(COMMAND_WRITE | COMMAND_BROADCAST | 14'd5));
    expect_register(ERROR, 32'h2, {state_name, ": table write"});
    expect_register(TAB_CMD, 32'(COMMAND_WRITE | COMMAND_BROADCAST | 14'd5), {state_name, ": TAB_CMD reads back"});
    host_write_register(TAB_CMD, 32'(14'd5 | (14'd2 << 10)));
    expect_register(TAB_RDATA_LO, saved_low, {state_name, ": table read"});
    expect_register(TAB_RDATA_HI, saved_high, {state_name, ": table read"});
    expect_register(ERROR, 32'h2, {state_name, ": table read"});
    host_write_register(ERROR, 32'h2);
    expect_register(ERROR, 32'h0, {state_name, ": ERROR.TABLE cleared"});

    // counters and flags stay writable
    host_write_register(DROPS0 + 4, 32'h1);
    model.drops[4] = 0;
    expect_register(DROPS0 + 4, 32'(model.drops[4]), {state_name, ": DROPS4"});
    expect_register(ERROR, 32'h0, {state_name, ": after DROPS4"});
  endtask

  task automatic test_registers();
    bit [31:0] data;
    bit [63:0] word, expected;
    bit known;
    int state, refresh_hits, idle_hits;
    ccl_scene::scene pattern;
    longint records_before;
    bit [11:0] unlisted [8] = '{12'h00E, 12'h00F, 12'h018, 12'h01F, 12'h025, 12'h0FF, 12'h400, 12'hFFF};
    watchdog_ns = 500_000;
    power_up();
    check_reset_values("after reset");

    // unlisted and read-only addresses
    foreach (unlisted[i]) begin
      host_write_register(unlisted[i], 32'hFFFF_FFFF);
      expect_register(unlisted[i], 0, "unlisted address");
    end
    host_write_register(ID, 32'h1234_5678);
    expect_register(ID, ID_VALUE, "ID after a write");
    host_write_register(SWATHS, 32'h55);
    expect_register(SWATHS, 0, "SWATHS after a write");
    host_write_register(CTRL, 32'hFFFF_FFFC);
    expect_register(CTRL, 0, "CTRL reads 0");
    expect_register(STATUS, STATE_IDLE, "CTRL without START or REFRESH");
    expect_register(ERROR, 0, "after the unlisted writes");

    // field widths of the config registers
    for (bit [11:0] address = SLICE_EN; address <= THR_LIMITS; address++) begin
      host_write_register(address, 32'hFFFF_FFFF);
      expect_register(address, config_mask(address), "all ones written");
      host_write_register(address, 32'h0);
      expect_register(address, 0, "zero written");
      config_write(address, shadow[address]);
    end
    host_write_register(TAB_WDATA_LO, 32'hA5A5_5A5A);
    expect_register(TAB_WDATA_LO, 32'hA5A5_5A5A, "TAB_WDATA_LO");
    host_write_register(TAB_WDATA_HI, 32'h5A5A_A5A5);
    expect_register(TAB_WDATA_HI, 32'h5A5A_A5A5, "TAB_WDATA_HI");
    wdata_known = 0;

    // table access in IDLE
    clear_statistics();
    fill_thresholds(14'd100);
    table_write(0, 5, 0, 3, 64'h1111_2222_3333_4444);
    table_read(0, 5, 3, 1, word);
    if (word !== 64'h1111_2222_3333_4444) fail($sformatf("statistics word 3 of slice 5 reads %h", word));
    table_read(0, 4, 3, 1, word);
    if (word !== 64'h0) fail($sformatf("a write to slice 5 reached slice 4: %h", word));
    table_write(0, 2, 1, 4, 64'h0123_4567_89AB_CDEF);
    for (int s = 0; s < 8; s += 7) begin
      table_read(0, s, 4, 1, word);
      if (word !== 64'h0123_4567_89AB_CDEF) fail($sformatf("broadcast statistics word 4 in slice %0d reads %h", s, word));
    end
    table_write(1, 6, 0, 64 + 10, 64'hFFFF_FFFF_FFFF_FFFF);
    table_read(1, 6, 10, 1, word);
    if (word !== 64'h0000_0000_0FFF_FFFF) fail($sformatf("threshold word 10 of slice 6 reads %h", word));
    table_read(1, 6, 64 + 10, 1, word);
    if (word !== 64'h0000_0000_0FFF_FFFF) fail($sformatf("threshold word 74 of slice 6 reads %h", word));
    host_write_register(TAB_CMD, 32'hFFFF_DDFF);
    expect_register(TAB_CMD, 32'h0000_1D7F, "TAB_CMD field widths");
    expect_register(TAB_RDATA_LO, 32'(model.slices[7].thresholds[127]) << 14 | 32'(model.slices[7].thresholds[126]), "threshold read 127");
    expect_register(ERROR, 0, "table access in IDLE");
    fill_thresholds(14'd100);

    // START with fewer than five rows
    config_write(ROWS, 4);
    host_write_register(CTRL, 32'h1);
    expect_register(ERROR, 32'h4, "START with ROWS 4");
    expect_register(STATUS, STATE_IDLE, "START with ROWS 4");
    expect_register(SWATHS, 0, "START with ROWS 4");
    host_write_register(ERROR, 32'h4);

    // the smallest swath, with SWATH held by a pause in the stripes
    pattern = random_scene(5, 4, 2);
    pattern.add_defect(0, 2, 2015, 2, 60);
    stream_scene = pattern;
    stream_defaults();
    stream_pause = 1;
    begin_swath(5, 8'hFF, 8'hFF);
    check_busy_accesses("SWATH", STATE_SWATH);
    stream_pause = 0;
    while (streaming && stream_offered[0] < 4 * 256 + 200) @(posedge clk_pix);
    ready_hold_low = 1;
    wait_stream();
    @(posedge clk_pix);
    model.refresh(8'hFF);
    pix_cycles(50);
    if (model.empty()) fail("stimulus: no record held for DRAIN");
    check_busy_accesses("DRAIN", STATE_DRAIN);
    ready_hold_low = 0;
    wait_state(STATE_IDLE, 20000, "after DRAIN");
    wait_merge_empty();
    for (int s = 0; s < 8; s++)
      if (model.slices[s].classified != 252) fail($sformatf("model: slice %0d classified %0d pixels in five rows", s, model.slices[s].classified));
    table_read(0, 0, 5, 1, word);
    expected = model.slices[0].table_read(0, 5, known);
    if (word !== expected) fail($sformatf("statistics word 5 after table writes outside IDLE reads %h, expected %h", word, expected));

    // accesses right behind CTRL.REFRESH: refused while it runs, done once it is over
    refresh_hits = 0;
    idle_hits = 0;
    for (int attempt = 0; attempt < 6; attempt++) begin
      bit [31:0] error_bits, value;
      host_write_register(CTRL, 32'h2);
      model.refresh(shadow[SLICE_EN][7:0]);
      case (attempt % 3)
        0: begin
          host_write_register(EDGE_LEVEL, 32'(100 + attempt));
          host_read(ERROR, error_bits);
          host_read(EDGE_LEVEL, value);
          if (error_bits == 32'h1 && value == shadow[EDGE_LEVEL]) refresh_hits++;
          else if (error_bits == 0 && value == 32'(100 + attempt)) begin
            idle_hits++;
            config_write(EDGE_LEVEL, 100 + attempt);
          end else fail($sformatf("config write behind REFRESH: ERROR %h, EDGE_LEVEL %h", error_bits, value));
        end
        1: begin
          host_read(STATUS, value);
          if (value == STATE_REFRESH) refresh_hits++;
          else if (value == STATE_IDLE) idle_hits++;
          else fail($sformatf("STATUS behind REFRESH reads %h", value));
          error_bits = 0;
        end
        default: begin
          host_write_register(TAB_CMD, 32'(14'd9 | (14'd1 << 10)));
          host_read(ERROR, error_bits);
          host_read(TAB_RDATA_LO, value);
          expected = model.slices[1].table_read(0, 9, known);
          if (error_bits == 32'h2) refresh_hits++;
          else if (error_bits == 0 && value == expected[31:0]) idle_hits++;
          else fail($sformatf("table read behind REFRESH: ERROR %h, TAB_RDATA_LO %h", error_bits, value));
        end
      endcase
      if (error_bits != 0) host_write_register(ERROR, error_bits);
      wait_state(STATE_IDLE, 4000, "after REFRESH");
    end
    note($sformatf("accesses behind CTRL.REFRESH: %0d in REFRESH, %0d after it", refresh_hits, idle_hits));

    // REFRESH covers the slices in SLICE_EN only
    config_write(SLICE_EN, 32'h0F);
    table_write(0, 0, 1, 8, 64'h0040_0000_9000_0100);
    fill_thresholds(14'd77);
    config_write(THR_CFG, 32'h0001_0090);
    host_refresh();
    check_thresholds(0);
    check_thresholds(5);

    // START and REFRESH together: START wins, thresholds stay as written
    config_write(SLICE_EN, 32'hFF);
    fill_thresholds(14'd50);
    clear_statistics();
    pattern = random_scene(8, 4, 2);
    pattern.add_defect(0, 4, 2015, 4, 30);
    stream_scene = pattern;
    stream_defaults();
    if (shadow[ROWS] != 8) config_write(ROWS, 8);
    records_before = records_seen;
    host_write_register(CTRL, 32'h3);
    wait_state(STATE_SWATH, 2000, "after START with REFRESH");
    @(posedge clk_pix);
    model.start_swath(8, 8'hFF);
    stream_start(8, 8'hFF);
    wait_stream();
    finish_swath(8'hFF);
    expect_register(SWATHS, 32'(model.swaths), "after START with REFRESH");
    if (records_seen == records_before) fail("stimulus: no record in the swath after START with REFRESH");
    note($sformatf("%0d records delivered, %0d after START with REFRESH", records_seen, records_seen - records_before));
  endtask

  // a statistics word whose variance times gain reaches a step of the threshold exactly, or falls one short of it;
  // msq is odd at the step and even below it, so that its lowest bit decides the threshold
  function automatic bit [63:0] threshold_step_word(bit [7:0] gain, longint count);
    longint mean, square, highest, quotient, variance, msq;
    forever begin
      mean = longint'($urandom_range(0, 20'hFFFFF)) - 20'h80000;
      square = (mean * mean) >> 12;
      highest = ((28'hFFFFFFF - square) * gain) >> 16;
      if (highest > 16383) highest = 16383;
      quotient = longint'($urandom_range(4, int'(highest)));
      variance = (quotient * 65536 + gain - 1) / gain;
      msq = variance + square;
      if (msq % 2 == 1) break;
    end
    if ($urandom_range(1) != 0) msq--;
    return make_word(mean, msq, count);
  endfunction

  // the statistics and the threshold refresh over every weight, with large differences and means of either sign

  task automatic test_statistics();
    ccl_scene::scene pattern;
    longint counted;
    int weights [4] = '{1, 5, 6, 7};
    bit [31:0] gains [4] = '{32'h0004_0010, 32'h0028_00FF, 32'h0001_0001, 32'h0010_0090};
    bit [31:0] limits [4] = '{32'h2328_0064, 32'h3FFF_0007, 32'h0010_0000, 32'h1000_0200};
    bit [31:0] edge_levels [4] = '{32'd40, 32'd100, 32'd1000, 32'd72};
    bit [7:0] step_gains [4] = '{8'd144, 8'd255, 8'd16, 8'd1};
    bit [63:0] earlier [8][CONTEXTS];
    int updated;
    watchdog_ns = 1_200_000;
    power_up();
    start_up_tables(14'h3FFF);
    for (int round = 0; round < 4; round++) begin
      pattern = random_scene(8, 0, 60);
      for (int s = 0; s < 8; s++) pattern.add_defect(252 * s - 2, 0, 252 * s + 253, 8, 17 * s - 60 + 5 * round);
      if (round == 2) begin
        pattern.add_ramp_rows(0, 3, 5, 3);
        pattern.add_ramp_rows(4, 7, 37, -6);
      end
      if (round == 3) begin
        pattern.add_ramp_rows(0, 3, 11, 6);
        pattern.add_ramp_rows(4, 7, 2, -3);
      end
      stream_scene = pattern;

      // words near saturation and at the ends of the mean, from the host, before the last round
      if (round == 3)
        for (int word = 0; word < CONTEXTS; word++) begin
          longint mean;
          mean = longint'($urandom_range(0, 255 * 4096)) - 128 * 4096;
          table_write(0, 0, 1, word, make_word(mean, longint'($urandom_range(0, 28'hFFFFFFF)),
                                               (word % 3 == 0) ? 65535 - word % 7 : longint'($urandom_range(0, 200))));
        end
      config_write(EDGE_LEVEL, edge_levels[round]);
      config_write(STATS_CFG, weights[round]);
      config_write(THR_CFG, gains[round]);
      config_write(THR_LIMITS, limits[round]);
      stream_defaults();
      gap_percent = 5 * round;
      ready_percent = 90;
      swath(8, 8'hFF, 8'hFF);
    end
    for (int s = 0; s < 8; s++) begin
      check_statistics(s, 0, counted);
      check_thresholds(s);
      expect_register(DROPS0 + 12'(s), 32'(model.drops[s]), "drops after the statistics swaths");
    end
    note($sformatf("%0d records delivered, %0d dropped", records_seen, model.dropped_total));

    // every weight on every slice, with mean squares between 1024 and 2047 grey levels squared
    for (int word = 0; word < CONTEXTS; word++) table_write(0, 0, 1, word, make_word(0, 1536 * 4096, 100));
    config_write(EDGE_LEVEL, 64);
    for (int k = 0; k < 8; k++) begin
      pattern = new(6);
      for (int s = 0; s < 8; s++) begin
        void'(pattern.add_rectangle(252.0 * s + 40.0 + 9.0 * k, 1.0 + 0.5 * s, 252.0 * s + 150.0, 6.0));
        pattern.add_defect(252 * s, 0, 252 * s + 251, 8, ((s + k) % 2 != 0) ? -38 : 38);
      end
      stream_scene = pattern;
      for (int s = 0; s < 8; s++) earlier[s] = model.slices[s].stats;
      config_write(STATS_CFG, k);
      stream_defaults();
      gap_percent = 5;
      swath(8, 8'hFF, 8'hFF);
      updated = 0;
      for (int s = 0; s < 8; s++)
        for (int word = 0; word < CONTEXTS; word++) begin
          bit [63:0] data, expected;
          bit known;
          expected = model.slices[s].table_read(0, 7'(word), known);
          if (expected == earlier[s][word]) continue;
          updated++;
          table_read(0, s, word, 1, data);
          if (data !== expected)
            fail($sformatf("weight %0d: statistics word %0d of slice %0d reads %h, the model holds %h", k, word, s, data, expected));
        end
      if (updated < 16) fail($sformatf("stimulus: weight %0d updated %0d statistics words", k, updated));
      note($sformatf("weight %0d: %0d statistics words updated and read back", k, updated));
    end

    // thresholds on either side of a step of (var * THR_GAIN) >> 16
    config_write(THR_LIMITS, {2'd0, 14'd9000, 2'd0, 14'd3});
    foreach (step_gains[round]) begin
      config_write(THR_CFG, {16'd24, 8'd0, step_gains[round]});
      for (int word = 0; word < CONTEXTS; word++)
        table_write(0, 0, 1, word, threshold_step_word(step_gains[round], (word % 16 == 5) ? 23 : 24 + word));
      host_refresh();
      check_thresholds(2 * round);
      check_thresholds(2 * round + 1);
    end
  endtask

  // a slice at its own ports: the pulses, table accesses and resets that the top never sends together

  slice_model single_model;

  // each step drives now and returns at the next falling edge
  task automatic slice_step(bit valid, bit sol, shortint distance, byte difference, bit beat, bit swath_pulse);
    bit has_record;
    bit [60:0] record;
    slice_pix_valid = valid;
    slice_pix_sol = sol;
    slice_pix_dist = valid ? distance : 16'($urandom);
    slice_pix_diff = valid ? difference : 8'($urandom);
    ctl_swath = swath_pulse;
    slice_patch_in_valid = beat;
    slice_patch_in_data = random_beat();
    if (slice_rst_n && beat) begin
      slice_beat_due.push_back($realtime + pix_period);
      slice_beat_data.push_back(slice_patch_in_data);
    end
    if (slice_rst_n && swath_pulse) begin
      single_model.start_swath(int'(slice_rows), ctl_swath_id, slice_cfg);
    end else if (slice_rst_n && valid) begin
      if (single_model.take(sol, distance, difference, has_record, record) && has_record)
        slice_expected.push_back('{$realtime + real'(SLICE_LATENCY) * pix_period, record});
    end
    @(negedge clk_pix);
  endtask

  task automatic slice_idle(int cycles);
    repeat (cycles) slice_step(0, 0, 0, 0, 0, 0);
  endtask

  // pixel n of the swath from the scene, at stripe 0
  task automatic slice_pixel(int n, bit beat);
    int row, column;
    row = n / COLUMNS;
    column = n % COLUMNS;
    slice_step(1, column == 0, stream_scene.distance(column - 2, row), stream_scene.difference(column - 2, row), beat, 0);
  endtask

  // the pixels first to last of the swath, with gaps and beats; returns with the last one driven
  task automatic slice_pixels(int first, int last, int gaps);
    for (int n = first; n <= last; n++) begin
      while ($urandom_range(99) < gaps) slice_step(0, 0, 0, 0, $urandom_range(2) == 0, 0);
      slice_pixel(n, $urandom_range(2) == 0);
    end
  endtask

  // rst_n low for the given cycles; whatever is in flight is lost, so the model forgets it
  task automatic slice_reset(int cycles, bit traffic);
    slice_rst_n = 0;
    while (slice_expected.size() != 0 && slice_expected[$].due > $realtime + 0.5 * pix_period) void'(slice_expected.pop_back());
    while (slice_beat_due.size() != 0 && slice_beat_due[$] > $realtime + 0.5 * pix_period) begin
      void'(slice_beat_due.pop_back());
      void'(slice_beat_data.pop_back());
    end
    single_model.clear();
    if (traffic) single_model.forget_stats();
    repeat (cycles) slice_step(traffic, 0, 16'($urandom), 8'($urandom), traffic, 0);
    slice_rst_n = 1;
  endtask

  // tab_req for one cycle, tab_ack within four
  task automatic slice_table(bit write, bit threshold_table, int word, bit [63:0] data, output bit [63:0] result);
    int waited;
    bit quiet;
    quiet = slice_quiet;
    slice_quiet = 0;
    tab_req = 1;
    tab_write = write;
    tab_table = threshold_table;
    tab_addr = 7'(word);
    tab_wdata = data;
    slice_step(0, 0, 0, 0, 0, 0);
    tab_req = 0;
    waited = 0;
    while (tab_ack !== 1'b1) begin
      waited++;
      if (waited > 3) begin
        fail($sformatf("single slice: no tab_ack within 4 cycles of tab_req for word %0d", word));
        break;
      end
      slice_step(0, 0, 0, 0, 0, 0);
    end
    result = tab_rdata;
    if (write) single_model.table_write(threshold_table, 7'(word), data);
    tab_write = 1'($urandom);
    tab_addr = 7'($urandom);
    tab_wdata = {$urandom, $urandom};
    slice_step(0, 0, 0, 0, 0, 0);
    if (tab_ack !== 1'b0) fail("single slice: tab_ack longer than one cycle");
    slice_quiet = quiet;
  endtask

  task automatic slice_tables(bit [13:0] threshold);
    bit [63:0] ignored;
    for (int word = 0; word < CONTEXTS; word++) slice_table(1, 0, word, 64'd0, ignored);
    for (int word = 0; word < THRESHOLD_WORDS; word++) slice_table(1, 1, word, {36'd0, threshold, threshold}, ignored);
  endtask

  task automatic slice_compare_statistics(string what);
    bit [63:0] data, expected;
    bit known;
    for (int word = 0; word < CONTEXTS; word++) begin
      expected = single_model.table_read(0, 7'(word), known);
      if (!known) continue;
      slice_table(0, 0, word, 64'd0, data);
      if (data !== expected)
        fail($sformatf("single slice, %s: statistics word %0d reads %h, the model holds %h", what, word, data, expected));
    end
  endtask

  // no pulse, pixel or access may reach a macro while the slice is idle
  task automatic slice_hold_idle(int cycles, bit pixels, string what);
    longint accesses;
    accesses = ccl_macro_probe::accesses;
    slice_quiet = 1;
    repeat (cycles) slice_step(pixels, $urandom_range(1), 16'($urandom), 8'($urandom), 0, 0);
    slice_quiet = 0;
    if (ccl_macro_probe::accesses != accesses)
      fail($sformatf("single slice, %s: %0d macro accesses, last in %s at %0.3f ns", what, ccl_macro_probe::accesses - accesses,
                     ccl_macro_probe::last_macro, ccl_macro_probe::last_access));
  endtask

  task automatic slice_wait_records();
    int waited;
    waited = 0;
    slice_idle(20);
    while (slice_expected.size() != 0 || slice_beat_due.size() != 0) begin
      slice_idle(1);
      if (++waited > 100) begin
        fail("single slice: records or beats still due 100 cycles after the last pixel");
        break;
      end
    end
    slice_idle(4);
  endtask

  task automatic test_single_slice();
    bit [63:0] word;
    int rows, pixels;
    longint accesses;
    rows = 6;
    pixels = COLUMNS * rows;
    single_model = new(0);
    slice_cfg = reset_config();
    slice_cfg.weight_k = 3'd2;
    slice_rows = 16'(rows);
    stream_scene = random_scene(rows, 2, 2);
    for (int d = 0; d < 6; d++) begin
      int column;
      column = $urandom_range(2, 249);
      stream_scene.add_defect(column, $urandom_range(2, rows - 3), column + 1, rows - 3, $urandom_range(50, 90));
    end

    // from the random start, the clock starts with rst_n low for a single edge
    @(negedge clk_pix);
    slice_rst_n = 0;
    slice_clock_on = 1;
    @(negedge clk_pix);
    slice_rst_n = 1;
    slice_checks = 1;

    // a table write in the first cycle after the reset, then every word
    slice_table(1, 0, 5, 64'h1357_9BDF_2468_ACE0, word);
    slice_table(0, 0, 5, 64'd0, word);
    if (word !== 64'h1357_9BDF_2468_ACE0) fail($sformatf("single slice: a write in the first cycle after rst_n reads back %h", word));
    slice_tables(14'd60);
    slice_hold_idle(40, 1, "idle after the table writes");

    // ctl_swath in the first cycle after a reset, with a pixel that it must not take, then the swath at once
    slice_reset(1, 0);
    ctl_swath_id = 2'd1;
    slice_step(1, 0, 16'($urandom), 8'($urandom), 1, 1);
    slice_pixels(0, pixels - 1, 5);
    slice_wait_records();
    if (sts_done !== 1'b1) fail("single slice: sts_done is low after the swath");
    if (single_model.classified != 252 * (rows - 4))
      fail($sformatf("single slice: the model classified %0d pixels in %0d rows", single_model.classified, rows));
    slice_hold_idle(30, 1, "after the swath");

    // ctl_swath in a swath that has started: the pixel with the pulse starts no swath of its own
    ctl_swath_id = 2'd2;
    slice_step(0, 0, 0, 0, 0, 1);
    slice_pixels(0, 2 * COLUMNS + 37, 5);
    slice_wait_records();
    slice_quiet = 1;
    if (sts_done !== 1'b0) fail("single slice: sts_done is high in a swath");
    ctl_swath_id = 2'd3;
    accesses = ccl_macro_probe::accesses;
    slice_step(1, 0, 16'($urandom), 8'($urandom), 0, 1);
    if (sts_done !== 1'b0) fail("single slice: sts_done is high after ctl_swath");
    slice_hold_idle(24, 0, "after ctl_swath with a pixel in a swath");
    slice_quiet = 0;
    slice_pixels(0, pixels - 1, 5);
    slice_wait_records();
    slice_compare_statistics("after a swath restarted by ctl_swath");

    // rst_n alone in mid-traffic, with records and beats in flight
    ctl_swath_id = 2'd0;
    slice_step(0, 0, 0, 0, 0, 1);
    slice_pixels(0, 4 * COLUMNS + 120, 3);
    slice_reset(3, 1);
    accesses = ccl_macro_probe::accesses;

    // the first cycle after it: a beat is taken, a pixel is not
    slice_quiet = 1;
    slice_step(1, 1, 16'($urandom), 8'($urandom), 1, 0);
    slice_hold_idle(30, 1, "after rst_n in a swath");
    if (ccl_macro_probe::accesses != accesses)
      fail($sformatf("single slice: %0d macro accesses after rst_n in a swath", ccl_macro_probe::accesses - accesses));
    if (sts_done !== 1'b0) fail("single slice: sts_done is high after rst_n");
    slice_quiet = 0;

    // the pixels cut by the reset may have updated any word, so the table is written again
    slice_tables(14'd60);
    ctl_swath_id = 2'd1;
    slice_step(0, 0, 0, 0, 0, 1);
    slice_pixels(0, pixels - 1, 10);
    slice_wait_records();
    slice_compare_statistics("after rst_n in a swath");
    if (single_model.unknown_used) fail("stimulus: the single slice classified with a word that the bench had not written");
    if (slice_records < 10) fail($sformatf("stimulus: %0d records from the single slice", slice_records));
    note($sformatf("single slice: %0d records and %0d beats checked", slice_records, slice_beats));
    slice_checks = 0;
    slice_clock_on = 0;
  endtask
