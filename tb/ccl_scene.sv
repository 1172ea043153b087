package ccl_scene;

  typedef enum int { RECTANGLE, DISC, LINE } shape_kind_t;

  typedef struct {
    shape_kind_t kind;
    real         x0, y0, x1, y1, size;
  } shape_t;

  // a defect box, or the contour of one shape within the box when shape is not negative
  typedef struct {
    int x0, y0, x1, y1;
    int amplitude;
    int shape;
  } defect_t;

  // rows whose distances repeat every few columns, with random values
  typedef struct {
    int      first_row;
    int      last_row;
    int      period;
    shortint values [4][4];
    int      slope;
    int      offset;
  } band_t;

  localparam real FAR = 1000.0;

  // a mask pattern in swath coordinates (columns -2 to 2017), with the differences planted on it
  class scene;
    shape_t  shapes [$];
    defect_t defects [$];
    band_t   bands [$];
    int      noise;
    int      random_first_row;
    int      random_last_row;
    int      random_every;
    int      random_span;

    function new(int noise = 2);
      this.noise = noise;
      random_first_row = -1;
      random_last_row = -2;
      random_every = 1;
      random_span = 200;
    endfunction

    function int add_rectangle(real x0, real y0, real x1, real y1);
      shape_t shape;
      shape.kind = RECTANGLE;
      shape.x0 = x0; shape.y0 = y0; shape.x1 = x1; shape.y1 = y1; shape.size = 0;
      shapes.push_back(shape);
      return shapes.size() - 1;
    endfunction

    function int add_disc(real x, real y, real radius);
      shape_t shape;
      shape.kind = DISC;
      shape.x0 = x; shape.y0 = y; shape.x1 = x; shape.y1 = y; shape.size = radius;
      shapes.push_back(shape);
      return shapes.size() - 1;
    endfunction

    function int add_line(real x0, real y0, real x1, real y1, real width);
      shape_t shape;
      shape.kind = LINE;
      shape.x0 = x0; shape.y0 = y0; shape.x1 = x1; shape.y1 = y1; shape.size = width / 2.0;
      shapes.push_back(shape);
      return shapes.size() - 1;
    endfunction

    function void add_defect(int x0, int y0, int x1, int y1, int amplitude);
      defect_t defect;
      defect.x0 = x0; defect.y0 = y0; defect.x1 = x1; defect.y1 = y1;
      defect.amplitude = amplitude;
      defect.shape = -1;
      defects.push_back(defect);
    endfunction

    function void add_contour_defect(int shape, int amplitude);
      defect_t defect;
      real reach;
      reach = shapes[shape].size + 3.0;
      defect.x0 = $rtoi($floor(shapes[shape].x0 - reach));
      defect.x1 = $rtoi($ceil(shapes[shape].x1 + reach));
      defect.y0 = $rtoi($floor(shapes[shape].y0 - reach));
      defect.y1 = $rtoi($ceil(shapes[shape].y1 + reach));
      defect.amplitude = amplitude;
      defect.shape = shape;
      defects.push_back(defect);
    endfunction

    // rows whose distances are random, so that the context changes from pixel to pixel
    function void add_random_rows(int first_row, int last_row, int every, int span);
      random_first_row = first_row;
      random_last_row = last_row;
      random_every = every;
      random_span = span;
    endfunction

    // a period of 1 gives one context along the row, 2 gives A,B,A,B and 3 gives A,B,C,A,B,C
    function void add_periodic_rows(int first_row, int last_row, int period, int span);
      band_t band;
      band.first_row = first_row;
      band.last_row = last_row;
      band.period = period;
      band.slope = 0;
      band.offset = 0;
      for (int i = 0; i < 4; i++)
        for (int j = 0; j < 4; j++) band.values[i][j] = shortint'(int'($urandom_range(0, 2 * span)) - span);
      bands.push_back(band);
    endfunction

    // a ramp along the row with every other row raised by offset: gy is 0 and gyy is twice the offset, so the
    // curvature level sits exactly on an edge for offsets of 3 and 6
    function void add_ramp_rows(int first_row, int last_row, int slope, int offset);
      add_periodic_rows(first_row, last_row, 1, 0);
      bands[bands.size() - 1].slope = slope;
      bands[bands.size() - 1].offset = offset;
    endfunction

    // the extreme distances, for the edge test of |-32768|
    function void add_extreme_rows(int first_row, int last_row, int period);
      shortint choices [4] = '{-16'sh8000, 16'sh7FFF, -16'sh7FFF, 16'sh0000};
      add_periodic_rows(first_row, last_row, period, 0);
      for (int i = 0; i < 4; i++)
        for (int j = 0; j < 4; j++) bands[bands.size() - 1].values[i][j] = choices[$urandom_range(3)];
    endfunction

    static function real magnitude(real x, real y);
      return $sqrt(x * x + y * y);
    endfunction

    function real shape_distance(int index, real x, real y);
      shape_t shape;
      real qx, qy, outside, inner, t, length2, px, py;
      shape = shapes[index];
      case (shape.kind)
        RECTANGLE: begin
          qx = ((x > (shape.x0 + shape.x1) / 2.0) ? x - (shape.x0 + shape.x1) / 2.0 : (shape.x0 + shape.x1) / 2.0 - x)
               - (shape.x1 - shape.x0) / 2.0;
          qy = ((y > (shape.y0 + shape.y1) / 2.0) ? y - (shape.y0 + shape.y1) / 2.0 : (shape.y0 + shape.y1) / 2.0 - y)
               - (shape.y1 - shape.y0) / 2.0;
          outside = magnitude((qx > 0.0) ? qx : 0.0, (qy > 0.0) ? qy : 0.0);
          inner = (qx > qy) ? qx : qy;
          if (inner > 0.0) inner = 0.0;
          return outside + inner;
        end
        DISC: return magnitude(x - shape.x0, y - shape.y0) - shape.size;
        default: begin
          px = shape.x1 - shape.x0;
          py = shape.y1 - shape.y0;
          length2 = px * px + py * py;
          t = (length2 > 0.0) ? ((x - shape.x0) * px + (y - shape.y0) * py) / length2 : 0.0;
          if (t < 0.0) t = 0.0;
          if (t > 1.0) t = 1.0;
          return magnitude(x - shape.x0 - t * px, y - shape.y0 - t * py) - shape.size;
        end
      endcase
    endfunction

    function real signed_distance(int x, int y);
      real best, value;
      best = FAR;
      foreach (shapes[i]) begin
        value = shape_distance(i, real'(x), real'(y));
        if (value < best) best = value;
      end
      return best;
    endfunction

    static function shortint to_steps(real pixels);
      real steps;
      steps = pixels * 32.0;
      if (steps > 32767.0) return 16'sh7FFF;
      if (steps < -32768.0) return -16'sh8000;
      return shortint'($rtoi(steps + ((steps < 0.0) ? -0.5 : 0.5)));
    endfunction

    function bit random_row(int y);
      return y >= random_first_row && y <= random_last_row && (y - random_first_row) % random_every == 0;
    endfunction

    function shortint distance(int x, int y);
      foreach (bands[i])
        if (y >= bands[i].first_row && y <= bands[i].last_row && bands[i].slope != 0)
          return shortint'(bands[i].slope * (((x % 256) + 256) % 256) - 1000 + ((y % 2 != 0) ? bands[i].offset : 0));
        else if (y >= bands[i].first_row && y <= bands[i].last_row)
          return bands[i].values[y % 4][((x % bands[i].period) + bands[i].period) % bands[i].period];
      if (random_row(y)) return shortint'(int'($urandom_range(0, 2 * random_span)) - random_span);
      return to_steps(signed_distance(x, y));
    endfunction

    function byte difference(int x, int y);
      int value;
      value = (noise > 0) ? int'($urandom_range(0, 2 * noise)) - noise : 0;
      foreach (defects[i]) begin
        if (x < defects[i].x0 || x > defects[i].x1 || y < defects[i].y0 || y > defects[i].y1) continue;
        if (defects[i].shape >= 0 && to_steps(shape_distance(defects[i].shape, real'(x), real'(y))) > 15) continue;
        if (defects[i].shape >= 0 && to_steps(shape_distance(defects[i].shape, real'(x), real'(y))) < -15) continue;
        value += defects[i].amplitude;
      end
      if (value > 127) value = 127;
      if (value < -127) value = -127;
      return byte'(value);
    endfunction
  endclass

endpackage
