package hog_model_pkg;

  localparam int BINS = 9;
  localparam int ITERATIONS = 10;
  localparam int ANGLE_90 = 4608;
  localparam int ANGLE_180 = 9216;
  localparam int HALF_BIN = 512;
  localparam int GAIN = 4975;
  localparam int ROUNDING = 8192;
  localparam int BIN_LIMIT = 65535;
  localparam int ATAN [ITERATIONS] = '{2304, 1360, 719, 365, 183, 92, 46, 23, 11, 6};

  // stated word widths of the lane
  localparam int XY_MIN = -8192;
  localparam int XY_MAX = 8191;
  localparam int Z_MIN = -16384;
  localparam int Z_MAX = 16383;

  typedef struct packed {
    int  theta;
    int  magnitude;
    int  index;
    int  fraction;
    bit  flat;
    bit  folded;
    bit  rotated;
    bit  in_range;
  } lane_angle_t;

  typedef struct packed {
    logic [3:0]  bin;
    logic [87:0] votes;
  } lane_out_t;

  typedef struct packed {
    logic [143:0] data;
    logic [15:0]  user;
    logic         last;
  } hist_beat_t;

  typedef struct packed {
    logic [31:0] data;
    logic        user;
    logic        last;
  } pix_beat_t;

  // lane arithmetic
  function automatic lane_angle_t lane_angle(int gx, int gy);
    lane_angle_t result;
    int x;
    int y;
    int z;
    int x_next;
    int y_next;
    int t;

    result = '0;
    result.in_range = 1'b1;

    if (gy < 0 || (gy == 0 && gx < 0)) begin
      gx = -gx;
      gy = -gy;
      result.folded = 1'b1;
    end
    result.flat = (gy == 0);

    if (gx < 0) begin
      x = gy;
      y = -gx;
      z = ANGLE_90;
      result.rotated = 1'b1;
    end else begin
      x = gx;
      y = gy;
      z = 0;
    end

    x = 8 * x;
    y = 8 * y;
    for (int i = 0; i < ITERATIONS; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z = z + ATAN[i];
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z = z - ATAN[i];
      end
      x = x_next;
      y = y_next;
      if (x < XY_MIN || x > XY_MAX || y < XY_MIN || y > XY_MAX || z < Z_MIN || z > Z_MAX)
        result.in_range = 1'b0;
    end

    result.theta = result.flat ? 0 : z;
    result.magnitude = (x * GAIN + ROUNDING) >>> 14;

    t = result.theta - HALF_BIN;
    if (t < 0)
      t = t + ANGLE_180;
    result.index = t >>> 10;
    result.fraction = (t >>> 4) & 63;
    if (result.index < 0 || result.index > 8 || result.magnitude > 1443)
      result.in_range = 1'b0;
    return result;
  endfunction

  function automatic int upper_bin(int index);
    return (index == 8) ? 0 : index + 1;
  endfunction

  // votes in the lane port order, i = 4s + 2t + h
  function automatic logic [87:0] lane_votes(int magnitude, int fraction, int dx, int dy);
    logic [87:0] votes;
    int column_weight [2];
    int row_weight [2];
    int bin_weight [2];
    int vote;

    column_weight[0] = 15 - 2 * dx;
    column_weight[1] = 2 * dx + 1;
    row_weight[0] = 15 - 2 * dy;
    row_weight[1] = 2 * dy + 1;
    bin_weight[0] = 64 - fraction;
    bin_weight[1] = fraction;

    votes = '0;
    for (int s = 0; s < 2; s++)
      for (int t = 0; t < 2; t++)
        for (int h = 0; h < 2; h++) begin
          vote = (magnitude * column_weight[s] * row_weight[t] * bin_weight[h] + ROUNDING) >>> 14;
          votes[11 * (4 * s + 2 * t + h) +: 11] = vote[10:0];
        end
    return votes;
  endfunction

  function automatic lane_out_t lane(int gx, int gy, int dx, int dy);
    lane_angle_t angle;
    lane_out_t result;

    angle = lane_angle(gx, gy);
    result.bin = angle.index[3:0];
    result.votes = lane_votes(angle.magnitude, angle.fraction, dx, dy);
    return result;
  endfunction

  // luma frame with replicated border
  class hog_frame;
    int width;
    int height;
    byte unsigned pixel [];

    function new(int width, int height);
      this.width = width;
      this.height = height;
      pixel = new[width * height];
      foreach (pixel[i])
        pixel[i] = 0;
    endfunction

    function int at(int x, int y);
      if (x < 0)
        x = 0;
      if (x >= width)
        x = width - 1;
      if (y < 0)
        y = 0;
      if (y >= height)
        y = height - 1;
      return pixel[y * width + x];
    endfunction

    function void put(int x, int y, int value);
      pixel[y * width + x] = value[7:0];
    endfunction

    function int gx(int x, int y);
      return at(x + 1, y) - at(x - 1, y);
    endfunction

    function int gy(int x, int y);
      return at(x, y + 1) - at(x, y - 1);
    endfunction

    function logic [31:0] word(int n, int y);
      logic [31:0] result;
      for (int k = 0; k < 4; k++)
        result[8 * k +: 8] = pixel[y * width + 4 * n + k];
      return result;
    endfunction
  endclass

  // sums of one cell row, before saturation
  function automatic void row_sums(hog_frame frame, int row, ref int sums []);
    int columns;
    int cell_row;
    int t;
    int column;
    int bin;
    lane_out_t out;

    columns = frame.width / 8;
    sums = new[columns * BINS];
    foreach (sums[i])
      sums[i] = 0;

    for (int y = 8 * row - 4; y <= 8 * row + 11; y++) begin
      if (y < 0 || y >= frame.height)
        continue;
      cell_row = (y - 4) >>> 3;
      t = (cell_row == row) ? 0 : 1;
      for (int x = 0; x < frame.width; x++) begin
        out = lane(frame.gx(x, y), frame.gy(x, y), (x - 4) & 7, (y - 4) & 7);
        for (int s = 0; s < 2; s++) begin
          column = ((x - 4) >>> 3) + s;
          if (column < 0 || column >= columns)
            continue;
          for (int h = 0; h < 2; h++) begin
            bin = (h == 0) ? int'(out.bin) : upper_bin(int'(out.bin));
            sums[column * BINS + bin] += int'(out.votes[11 * (4 * s + 2 * t + h) +: 11]);
          end
        end
      end
    end
  endfunction

  function automatic hist_beat_t cell_beat(int row, int column, int columns, ref int sums []);
    hist_beat_t beat;
    int value;

    beat = '0;
    for (int b = 0; b < BINS; b++) begin
      value = sums[column * BINS + b];
      if (value > BIN_LIMIT)
        value = BIN_LIMIT;
      beat.data[16 * b +: 16] = value[15:0];
    end
    beat.user = {row[7:0], column[7:0]};
    beat.last = (column == columns - 1);
    return beat;
  endfunction

  // register file of the ring node, as far as it is predictable
  class hog_register_model;
    bit          enable;
    bit          lock;
    logic [15:0] geometry;
    bit          geometry_error;
    logic [15:0] scratch;

    function new();
      reset();
    endfunction

    function void reset();
      enable = 1'b0;
      lock = 1'b0;
      geometry = {8'd135, 8'd240};
      geometry_error = 1'b0;
      scratch = 16'h0000;
    endfunction

    static function bit geometry_valid(logic [15:0] value);
      return value[7:0] >= 8 && value[7:0] <= 240 && value[15:8] >= 2;
    endfunction

    // a locked node keeps its geometry, so frames are sized from the register
    function int width_cells();
      return geometry[7:0];
    endfunction

    function int height_cells();
      return geometry[15:8];
    endfunction

    // status and the frame count depend on the core's timing
    function bit predicted(int address);
      return address != 3 && address != 4;
    endfunction

    function logic [15:0] read(int address);
      case (address)
        0: return {8'h48, 4'd2, 4'd4};
        1: return {14'd0, lock, enable};
        2: return geometry;
        3: return {14'd0, geometry_error, 1'b0};
        5: return scratch;
        default: return 16'h0000;
      endcase
    endfunction

    function void write(int address, logic [15:0] data);
      case (address)
        1: begin
          enable = data[0];
          if (data[1])
            lock = 1'b1;
        end
        2: begin
          if (geometry_valid(data) && !lock)
            geometry = data;
          else
            geometry_error = 1'b1;
        end
        3: begin
          if (data[1])
            geometry_error = 1'b0;
        end
        5: scratch = data;
        default: ;
      endcase
    endfunction
  endclass

  // expected output of the pixel stream, beat by beat as the input takes it
  class hog_stream_model;
    hist_beat_t expected [$];
    int  frames_completed;
    int  frames_dropped;
    int  frames_abandoned;
    int  beats_dropped;
    bit  frame_error;
    int  saturated_bins;

    bit  active;
    bit  dropping;
    int  columns;
    int  rows;
    int  beats_per_line;
    int  total_beats;
    int  taken;
    int  rows_pushed;
    hog_frame frame;

    function new();
      frames_completed = 0;
      frames_dropped = 0;
      frames_abandoned = 0;
      beats_dropped = 0;
      frame_error = 1'b0;
      saturated_bins = 0;
      core_reset();
    endfunction

    // a core reset loses the frame in progress and every cell not yet sent
    function void core_reset();
      expected.delete();
      active = 1'b0;
      dropping = 1'b0;
      taken = 0;
      rows_pushed = 0;
      frames_completed = 0;
    endfunction

    function void start(bit enable, int width_cells, int height_cells);
      columns = width_cells;
      rows = height_cells;
      beats_per_line = 2 * width_cells;
      total_beats = beats_per_line * 8 * height_cells;
      taken = 0;
      rows_pushed = 0;
      if (enable) begin
        active = 1'b1;
        frame = new(8 * width_cells, 8 * height_cells);
      end else begin
        dropping = 1'b1;
        frames_dropped++;
      end
    endfunction

    function void push_row(int row);
      int sums [];

      row_sums(frame, row, sums);
      foreach (sums[i])
        if (sums[i] > BIN_LIMIT)
          saturated_bins++;
      for (int c = 0; c < columns; c++)
        expected.push_back(cell_beat(row, c, columns, sums));
      rows_pushed = row + 1;
    endfunction

    // row r is emitted by the first touches of row r+2 in input line 8r+13, which begin once word 1
    // of that line has formed gradient beat 0
    function int first_touch_threshold(int row);
      return (8 * row + 13) * beats_per_line + 2;
    endfunction

    function void advance();
      int height;

      height = 8 * rows;
      while (rows_pushed <= rows - 3 && taken >= first_touch_threshold(rows_pushed))
        push_row(rows_pushed);
      if (rows_pushed == rows - 2 && taken >= (height - 3) * beats_per_line)
        push_row(rows - 2);
      if (taken == total_beats) begin
        push_row(rows - 1);
        frames_completed++;
        active = 1'b0;
      end
    endfunction

    function void push(pix_beat_t beat, bit enable, int width_cells, int height_cells);
      int line;
      int word;

      if (beat.user) begin
        if (active) begin
          frame_error = 1'b1;
          frames_abandoned++;
        end
        active = 1'b0;
        dropping = 1'b0;
        start(enable, width_cells, height_cells);
      end else if (!active && !dropping) begin
        beats_dropped++;
        return;
      end

      // a disabled frame lasts until the next start of frame
      if (dropping) begin
        beats_dropped++;
        return;
      end

      line = taken / beats_per_line;
      word = taken % beats_per_line;
      if (beat.last != (word == beats_per_line - 1))
        frame_error = 1'b1;
      for (int k = 0; k < 4; k++)
        frame.put(4 * word + k, line, beat.data[8 * k +: 8]);
      taken++;
      advance();
    endfunction
  endclass

  // known answers of the specification
  function automatic int self_test();
    int errors;
    lane_angle_t angle;
    hog_frame stripes;
    int sums [];

    errors = 0;

    // ten iterations end 9 units above 90 degrees, still inside bin 4 with no fraction
    angle = lane_angle(0, 50);
    if (angle.theta != 4617 || angle.index != 4 || angle.fraction != 0) begin
      $display("model: (0, 50) gives theta %0d idx %0d frac %0d", angle.theta, angle.index, angle.fraction);
      errors++;
    end

    angle = lane_angle(-160, 0);
    if (angle.theta != 0 || angle.index != 8 || angle.fraction != 32) begin
      $display("model: (-160, 0) gives theta %0d idx %0d frac %0d", angle.theta, angle.index, angle.fraction);
      errors++;
    end

    angle = lane_angle(50, 0);
    if (angle.theta != 0 || angle.index != 8 || angle.fraction != 32) begin
      $display("model: (50, 0) gives theta %0d idx %0d frac %0d", angle.theta, angle.index, angle.fraction);
      errors++;
    end

    angle = lane_angle(0, 0);
    if (angle.magnitude != 0 || !angle.flat) begin
      $display("model: (0, 0) gives magnitude %0d", angle.magnitude);
      errors++;
    end

    for (int gx = -255; gx <= 255; gx++)
      for (int gy = -255; gy <= 255; gy++) begin
        angle = lane_angle(gx, gy);
        if (!angle.in_range) begin
          if (errors < 10)
            $display("model: (%0d, %0d) leaves the stated word widths", gx, gy);
          errors++;
        end
      end

    // the diagonal stripes saturate bin 2 of every inner cell
    stripes = new(64, 32);
    for (int y = 0; y < 32; y++)
      for (int x = 0; x < 64; x++)
        stripes.put(x, y, (((x + y) >> 1) & 1) ? 255 : 0);
    for (int row = 1; row <= 2; row++) begin
      row_sums(stripes, row, sums);
      for (int c = 1; c <= 6; c++)
        if (sums[c * BINS + 2] <= BIN_LIMIT) begin
          $display("model: stripes leave bin 2 of cell (%0d, %0d) at %0d", row, c, sums[c * BINS + 2]);
          errors++;
        end
    end

    return errors;
  endfunction

endpackage
