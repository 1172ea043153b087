package ccl_model;

  localparam int SLICES = 8;
  localparam int COLUMNS = 256;
  localparam int CONTEXTS = 128;
  localparam int THRESHOLD_WORDS = 64;
  localparam int SLICE_LATENCY = 17;
  localparam int STRIPE_LATENCY = 1;
  localparam int MERGE_LATENCY = 4;
  localparam int RECORD_LATENCY = STRIPE_LATENCY + SLICE_LATENCY + MERGE_LATENCY;
  localparam int FIFO_DEPTH = 4;
  localparam int NODE_DEPTH = 2;

  // window[i + 2][j + 2] holds d[i][j], rows downward and columns to the east
  typedef shortint window_t [0:4][0:4];

  typedef struct {
    bit [15:0] edge_level;
    bit [34:0] density_edges;
    bit [2:0]  weight_k;
    bit [7:0]  thr_gain;
    bit [15:0] thr_min_count;
    bit [13:0] thr_min;
    bit [13:0] thr_default;
  } config_t;

  typedef struct {
    bit [63:0] data;
    longint    stripe_cycle;
    bit        waited;
  } record_t;

  function automatic config_t reset_config();
    config_t cfg;
    cfg.edge_level    = 16'd64;
    cfg.density_edges = {5'h12, 5'h0D, 5'h09, 5'h06, 5'h04, 5'h02, 5'h01};
    cfg.weight_k      = 3'd4;
    cfg.thr_gain      = 8'h90;
    cfg.thr_min_count = 16'h0010;
    cfg.thr_min       = 14'd4;
    cfg.thr_default   = 14'h3FFF;
    return cfg;
  endfunction

  // window arithmetic

  function automatic longint clamp(longint value, longint limit);
    if (value > limit) return limit;
    if (value < -limit) return -limit;
    return value;
  endfunction

  function automatic void curvature_terms(input window_t d, output longint n, output longint den);
    longint gx, gy, gxx, gyy, gxy;
    gx  = clamp(longint'(d[2][3]) - longint'(d[2][1]), 255);
    gy  = clamp(longint'(d[3][2]) - longint'(d[1][2]), 255);
    gxx = clamp(longint'(d[2][3]) - 2 * longint'(d[2][2]) + longint'(d[2][1]), 511);
    gyy = clamp(longint'(d[3][2]) - 2 * longint'(d[2][2]) + longint'(d[1][2]), 511);
    gxy = clamp(longint'(d[3][3]) - longint'(d[3][1]) - longint'(d[1][3]) + longint'(d[1][1]), 511);
    n   = 2 * gxx * gy * gy - gx * gy * gxy + 2 * gyy * gx * gx;
    den = gx * gx + gy * gy;
  endfunction

  function automatic int curvature_level(longint n, longint den);
    longint magnitude;
    int level;
    magnitude = (n < 0) ? -n : n;
    level = 0;
    for (int k = -3; k <= 3; k++)
      if (8 * magnitude >= 3 * den * (longint'(1) << (k + 3)))
        level++;
    return level;
  endfunction

  function automatic int curvature_bin(window_t d);
    longint n, den;
    int level;
    curvature_terms(d, n, den);
    if (den == 0) return 0;
    level = curvature_level(n, den);
    if (level == 0) return 1;
    return (n > 0) ? 1 + level : 8 + level;
  endfunction

  function automatic int edge_count(window_t d, bit [15:0] edge_level);
    int count;
    int magnitude;
    count = 0;
    for (int i = 0; i < 5; i++)
      for (int j = 0; j < 5; j++) begin
        magnitude = (d[i][j] < 0) ? -int'(d[i][j]) : int'(d[i][j]);
        if (magnitude < int'(edge_level)) count++;
      end
    return count;
  endfunction

  function automatic int density_bin(window_t d, config_t cfg);
    int count;
    int bin;
    count = edge_count(d, cfg.edge_level);
    bin = 0;
    for (int i = 0; i < 7; i++)
      if (count >= int'(cfg.density_edges[5*i +: 5])) bin++;
    return bin;
  endfunction

  function automatic bit [6:0] context_of(window_t d, config_t cfg);
    bit [3:0] curvature;
    bit [2:0] density;
    curvature = 4'(curvature_bin(d));
    density = 3'(density_bin(d, cfg));
    return {curvature, density};
  endfunction

  // statistics word

  function automatic longint word_mean(bit [63:0] word);
    return longint'(signed'(word[63:44]));
  endfunction

  function automatic longint word_msq(bit [63:0] word);
    return longint'(word[43:16]);
  endfunction

  function automatic bit [63:0] make_word(longint mean, longint msq, longint count);
    bit [63:0] word;
    word[63:44] = 20'(mean);
    word[43:16] = 28'(msq);
    word[15:0]  = 16'(count);
    return word;
  endfunction

  function automatic bit [63:0] stats_update(bit [63:0] word, byte x, bit [2:0] k);
    longint mean, msq, count, target_mean, target_msq;
    mean = word_mean(word);
    msq = word_msq(word);
    count = longint'(word[15:0]);
    target_mean = longint'(x) * 4096;
    target_msq = longint'(x) * longint'(x) * 4096;
    mean = mean + ((target_mean - mean) >>> k);
    msq = msq + ((target_msq - msq) >>> k);
    count = (count == 65535) ? 65535 : count + 1;
    return make_word(mean, msq, count);
  endfunction

  function automatic bit [19:0] squared_deviation(bit [63:0] word, byte x);
    longint deviation;
    deviation = (longint'(x) * 4096 - word_mean(word)) >>> 10;
    return 20'(deviation * deviation);
  endfunction

  function automatic bit [13:0] threshold_of(bit [63:0] word, config_t cfg);
    longint mean, variance, scaled;
    mean = word_mean(word);
    variance = word_msq(word) - ((mean * mean) >> 12);
    if (variance < 0) variance = 0;
    if (longint'(word[15:0]) < longint'(cfg.thr_min_count)) return cfg.thr_default;
    scaled = (variance * longint'(cfg.thr_gain)) >> 16;
    if (scaled < longint'(cfg.thr_min)) scaled = cfg.thr_min;
    if (scaled > 16383) scaled = 16383;
    return 14'(scaled);
  endfunction

  function automatic bit [60:0] make_record(bit [1:0] swath, int row, int column, bit [6:0] context_value,
                                            byte x, bit [19:0] sq);
    return {swath, 16'(row), 8'(column), context_value, 8'(x), sq};
  endfunction

  // one slice, pixel by pixel

  class slice_model;
    int        index;
    config_t   cfg;
    bit [63:0] stats [CONTEXTS];
    bit        stats_known [CONTEXTS];
    bit [13:0] thresholds [CONTEXTS];
    bit        thresholds_known [CONTEXTS];

    bit        in_swath;
    bit        framed;
    int        rows;
    int        taken;
    bit [1:0]  swath_id;
    int        classified;
    bit        sol_error;
    bit        unknown_used;
    shortint   distances [0:4][0:COLUMNS-1];
    byte       differences [0:2][0:COLUMNS-1];
    bit [6:0]  history [3];
    int        history_length;
    int        runs_of_four;
    int        returns_after_two;
    int        returns_after_three;

    function new(int index);
      this.index = index;
      cfg = reset_config();
      for (int c = 0; c < CONTEXTS; c++) begin
        stats_known[c] = 0;
        thresholds_known[c] = 0;
      end
      clear();
    endfunction

    function void clear();
      in_swath = 0;
      framed = 0;
      taken = 0;
      rows = 0;
      classified = 0;
      sol_error = 0;
      history_length = 0;
    endfunction

    function void start_swath(int rows, bit [1:0] swath_id, config_t cfg);
      this.rows = rows;
      this.swath_id = swath_id;
      this.cfg = cfg;
      in_swath = 1;
      framed = 0;
      taken = 0;
      classified = 0;
      history_length = 0;
    endfunction

    function bit done();
      return !in_swath || taken == COLUMNS * rows;
    endfunction

    // a pixel at the slice pins; returns whether the slice took it
    function bit take(bit sol, shortint distance, byte difference, output bit has_record, output bit [60:0] record);
      int row, column;
      window_t window;
      bit [6:0] context_value;
      bit [63:0] word;
      bit [19:0] sq;
      byte centre;
      has_record = 0;
      record = '0;
      if (done()) return 0;
      if (!framed) begin
        if (!sol) return 0;
        framed = 1;
      end else if (sol && taken % COLUMNS != 0) begin
        sol_error = 1;
      end
      row = taken / COLUMNS;
      column = taken % COLUMNS;
      distances[row % 5][column] = distance;
      differences[row % 3][column] = difference;
      taken++;
      if (row < 4 || column < 4) return 1;

      for (int i = 0; i < 5; i++)
        for (int j = 0; j < 5; j++)
          window[i][j] = distances[(row - 4 + i) % 5][column - 4 + j];
      centre = differences[(row - 2) % 3][column - 2];
      context_value = context_of(window, cfg);
      note_context(context_value, column == 4);
      if (!stats_known[context_value] || !thresholds_known[context_value]) unknown_used = 1;
      word = stats[context_value];
      sq = squared_deviation(word, centre);
      stats[context_value] = stats_update(word, centre, cfg.weight_k);
      classified++;
      if (sq > 20'(16 * int'(thresholds[context_value]))) begin
        has_record = 1;
        record = make_record(swath_id, row - 2, column - 2, context_value, centre, sq);
      end
      return 1;
    endfunction

    // runs of one context, and returns to a context two and three pixels later, on consecutive pixels of a row
    function void note_context(bit [6:0] context_value, bit row_start);
      if (row_start) history_length = 0;
      if (history_length >= 3 && context_value == history[0] && context_value == history[1] && context_value == history[2])
        runs_of_four++;
      if (history_length >= 2 && context_value == history[1] && context_value != history[0])
        returns_after_two++;
      if (history_length >= 3 && context_value == history[2] && context_value != history[1] && context_value != history[0]
          && history[0] != history[1])
        returns_after_three++;
      history[2] = history[1];
      history[1] = history[0];
      history[0] = context_value;
      if (history_length < 3) history_length++;
    endfunction

    function void refresh(config_t cfg);
      this.cfg = cfg;
      for (int c = 0; c < CONTEXTS; c++) begin
        thresholds[c] = threshold_of(stats[c], cfg);
        thresholds_known[c] = stats_known[c];
      end
    endfunction

    // host table access
    function void table_write(bit threshold_table, bit [6:0] word, bit [63:0] data);
      if (threshold_table) begin
        thresholds[{word[5:0], 1'b0}] = data[13:0];
        thresholds[{word[5:0], 1'b1}] = data[27:14];
        thresholds_known[{word[5:0], 1'b0}] = 1;
        thresholds_known[{word[5:0], 1'b1}] = 1;
      end else begin
        stats[word] = data;
        stats_known[word] = 1;
      end
    endfunction

    function bit [63:0] table_read(bit threshold_table, bit [6:0] word, output bit known);
      if (threshold_table) begin
        known = thresholds_known[{word[5:0], 1'b0}] && thresholds_known[{word[5:0], 1'b1}];
        return {36'd0, thresholds[{word[5:0], 1'b1}], thresholds[{word[5:0], 1'b0}]};
      end
      known = stats_known[word];
      return stats[word];
    endfunction

    function void forget_stats();
      for (int c = 0; c < CONTEXTS; c++) stats_known[c] = 0;
    endfunction
  endclass

  // the top: stripe registers, slices and the record merge, cycle by cycle

  class top_model;
    slice_model slices [SLICES];
    config_t    cfg;
    bit [7:0]   enabled;
    bit         swath_active;
    bit [15:0]  swaths;

    // records on their way to the slice pins, in order of the cycle they appear there
    record_t    on_the_way [$];
    longint     due [$];

    bit         register_valid [SLICES];
    record_t    register_record [SLICES];
    record_t    fifo [SLICES][FIFO_DEPTH];
    int         fifo_count [SLICES];
    record_t    node [3][NODE_DEPTH];
    int         node_count [3];
    int         node_last [3];

    bit [15:0]  drops [SLICES];
    bit [7:0]   overflow;
    longint     delivered;
    longint     dropped_total;
    longint     cycle;
    int         longest_fifo;

    function new();
      for (int s = 0; s < SLICES; s++) slices[s] = new(s);
      cfg = reset_config();
      reset();
    endfunction

    // rst_pix_n: everything but the memories
    function void reset();
      cfg = reset_config();
      enabled = 8'hFF;
      swath_active = 0;
      swaths = 0;
      on_the_way.delete();
      due.delete();
      for (int s = 0; s < SLICES; s++) begin
        slices[s].clear();
        slices[s].cfg = cfg;
        register_valid[s] = 0;
        fifo_count[s] = 0;
        drops[s] = 0;
      end
      for (int n = 0; n < 3; n++) begin
        node_count[n] = 0;
        node_last[n] = (n == 2) ? 1 : 3;
      end
      overflow = 0;
      delivered = 0;
      dropped_total = 0;
    endfunction

    function void start_swath(int rows, bit [7:0] slice_enable);
      swaths++;
      enabled = slice_enable;
      swath_active = 1;
      for (int s = 0; s < SLICES; s++)
        if (enabled[s]) slices[s].start_swath(rows, swaths[1:0], cfg);
        else slices[s].in_swath = 0;
    endfunction

    function bit swath_done();
      for (int s = 0; s < SLICES; s++)
        if (enabled[s] && !slices[s].done()) return 0;
      return 1;
    endfunction

    // the refresh that follows a swath, or one that the host starts
    function void refresh(bit [7:0] slice_enable);
      swath_active = 0;
      for (int s = 0; s < SLICES; s++) begin
        if (slice_enable[s]) slices[s].refresh(cfg);
        slices[s].in_swath = 0;
      end
    endfunction

    function bit out_valid();
      return node_count[2] > 0;
    endfunction

    function record_t out_record();
      return node[2][0];
    endfunction

    function bit empty();
      if (on_the_way.size() != 0 || node_count[0] != 0 || node_count[1] != 0 || node_count[2] != 0) return 0;
      for (int s = 0; s < SLICES; s++)
        if (register_valid[s] || fifo_count[s] != 0) return 0;
      return 1;
    endfunction

    local function int pick(int which, int inputs, bit [7:0] ready_inputs);
      for (int step = 1; step <= inputs; step++) begin
        int input_index;
        input_index = (node_last[which] + step) % inputs;
        if (ready_inputs[input_index]) return input_index;
      end
      return -1;
    endfunction

    local function void node_push(int which, record_t item);
      node[which][node_count[which]] = item;
      node_count[which]++;
    endfunction

    local function record_t node_pop(int which);
      record_t item;
      item = node[which][0];
      for (int i = 1; i < NODE_DEPTH; i++) node[which][i-1] = node[which][i];
      node_count[which]--;
      return item;
    endfunction

    local function record_t fifo_pop(int s);
      record_t item;
      item = fifo[s][0];
      for (int i = 1; i < FIFO_DEPTH; i++) fifo[s][i-1] = fifo[s][i];
      fifo_count[s]--;
      return item;
    endfunction

    // one clk_pix cycle: the state during this cycle and its inputs give the state during the next
    function void step(bit [7:0] stripe_valid, bit [7:0] stripe_sol, bit [127:0] stripe_dist,
                       bit [63:0] stripe_diff, bit ready);
      int start_fifo [SLICES];
      int start_node [3];
      int pick_a, pick_b, pick_c;
      bit [7:0] fifo_ready;
      bit [7:0] node_ready;
      bit quiet;
      int registers;
      record_t item;

      // every decision sees the state at the start of the cycle
      for (int s = 0; s < SLICES; s++) begin
        start_fifo[s] = fifo_count[s];
        fifo_ready[s] = fifo_count[s] > 0;
      end
      for (int n = 0; n < 3; n++) start_node[n] = node_count[n];
      pick_a = (start_node[0] < NODE_DEPTH) ? pick(0, 4, {4'd0, fifo_ready[3:0]}) : -1;
      pick_b = (start_node[1] < NODE_DEPTH) ? pick(1, 4, {4'd0, fifo_ready[7:4]}) : -1;
      node_ready = {6'd0, start_node[1] > 0, start_node[0] > 0};
      pick_c = (start_node[2] < NODE_DEPTH) ? pick(2, 2, node_ready) : -1;

      // centre node and the stream
      if (start_node[2] > 0 && ready) begin
        void'(node_pop(2));
        delivered++;
      end
      if (pick_c >= 0) begin
        item = node_pop(pick_c);
        node_last[2] = pick_c;
        node_push(2, item);
      end

      // quarter nodes
      if (pick_a >= 0) begin
        item = fifo_pop(pick_a);
        node_last[0] = pick_a;
        node_push(0, item);
      end
      if (pick_b >= 0) begin
        item = fifo_pop(4 + pick_b);
        node_last[1] = pick_b;
        node_push(1, item);
      end

      // record registers into the FIFOs
      for (int s = 0; s < SLICES; s++) begin
        if (!register_valid[s]) continue;
        if (start_fifo[s] < FIFO_DEPTH) begin
          fifo[s][fifo_count[s]] = register_record[s];
          fifo_count[s]++;
          if (fifo_count[s] > longest_fifo) longest_fifo = fifo_count[s];
        end else begin
          overflow[s] = 1;
          if (drops[s] != 16'hFFFF) drops[s]++;
          dropped_total++;
        end
      end

      // slice outputs of this cycle into the record registers
      quiet = 1;
      for (int s = 0; s < SLICES; s++) begin
        register_valid[s] = 0;
        if (fifo_count[s] != 0) quiet = 0;
      end
      for (int n = 0; n < 3; n++)
        if (node_count[n] != 0) quiet = 0;
      registers = 0;
      while (due.size() != 0 && due[0] == cycle) begin
        int s;
        item = on_the_way.pop_front();
        void'(due.pop_front());
        s = int'(item.data[63:61]);
        register_valid[s] = 1;
        register_record[s] = item;
        registers++;
      end
      for (int s = 0; s < SLICES; s++)
        if (register_valid[s]) register_record[s].waited = !quiet || registers > 1;

      // pixels of this cycle reach the slice pins in the next, and their records 17 cycles after that
      for (int s = 0; s < SLICES; s++) begin
        bit has_record;
        bit [60:0] record;
        if (!stripe_valid[s] || !swath_active || !enabled[s]) continue;
        if (!slices[s].take(stripe_sol[s], shortint'(stripe_dist[16*s +: 16]), byte'(stripe_diff[8*s +: 8]),
                            has_record, record)) continue;
        if (has_record) begin
          item.data = {3'(s), record};
          item.stripe_cycle = cycle;
          item.waited = 0;
          on_the_way.push_back(item);
          due.push_back(cycle + STRIPE_LATENCY + SLICE_LATENCY);
        end
      end
      cycle++;
    endfunction

    // host table access as the top performs it
    function void table_write(bit [13:0] command, bit [63:0] data);
      for (int s = 0; s < SLICES; s++)
        if (command[13] || command[12:10] == 3'(s))
          slices[s].table_write(command[8], command[6:0], data);
    endfunction

    function bit [63:0] table_read(bit [13:0] command, output bit known);
      bit [63:0] word;
      word = slices[command[12:10]].table_read(command[8], command[6:0], known);
      return command[8] ? {36'd0, word[27:0]} : word;
    endfunction

    function bit [7:0] sol_errors();
      bit [7:0] flags;
      for (int s = 0; s < SLICES; s++) flags[s] = slices[s].sol_error;
      return flags;
    endfunction
  endclass

endpackage
