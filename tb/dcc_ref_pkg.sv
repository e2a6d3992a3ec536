package dcc_ref_pkg;

  typedef struct {
    int predictor;
    int widths [4];
    int size;
    int code;
    int rows;
    logic [1023:0] stream;
  } encoding_t;

  typedef struct {
    bit ok;
    logic [2047:0] block;
  } decoding_t;

  function automatic logic [7:0] channel(logic [2047:0] block, int x, int y, int c);
    return block[256 * y + 32 * x + 8 * c +: 8];
  endfunction

  function automatic logic [7:0] prediction(logic [2047:0] block, int predictor, int x, int y, int c);
    logic [7:0] left;
    logic [7:0] up;
    logic [7:0] up_left;

    case (predictor)
      0: return channel(block, 0, 0, c);
      1: return channel(block, 4 * (x / 4), 4 * (y / 4), c);
      default: begin
        if (x == 0 && y == 0) begin
          return channel(block, 0, 0, c);
        end
        if (y == 0) begin
          return channel(block, x - 1, 0, c);
        end
        if (x == 0) begin
          return channel(block, 0, y - 1, c);
        end
        left = channel(block, x - 1, y, c);
        up = channel(block, x, y - 1, c);
        up_left = channel(block, x - 1, y - 1, c);
        return left + up - up_left;
      end
    endcase
  endfunction

  function automatic int residual(logic [2047:0] block, int predictor, int x, int y, int c);
    logic [7:0] difference;

    difference = channel(block, x, y, c) - prediction(block, predictor, x, y, c);
    return int'($signed(difference));
  endfunction

  function automatic int width_of(int value);
    for (int n = 0; n < 8; n++) begin
      if (n == 0 && value == 0) begin
        return 0;
      end
      if (n > 0 && value >= -(1 << (n - 1)) && value <= (1 << (n - 1)) - 1) begin
        return n;
      end
    end
    return 8;
  endfunction

  function automatic int anchor_bits(int predictor);
    return predictor == 1 ? 128 : 32;
  endfunction

  function automatic bit is_anchor(int predictor, int x, int y);
    if (predictor == 1) begin
      return x % 4 == 0 && y % 4 == 0;
    end
    return x == 0 && y == 0;
  endfunction

  function automatic encoding_t encode(logic [2047:0] block);
    encoding_t best;
    encoding_t trial;
    int position;
    int r;

    best.size = 1 << 30;
    best.predictor = 0;
    foreach (best.widths[c]) begin
      best.widths[c] = 0;
    end

    // cheapest predictor, lower code on a tie
    for (int p = 0; p < 3; p++) begin
      trial.predictor = p;
      trial.size = 18 + anchor_bits(p);
      for (int c = 0; c < 4; c++) begin
        trial.widths[c] = 0;
        for (int i = 0; i < 64; i++) begin
          r = width_of(residual(block, p, i % 8, i / 8, c));
          if (r > trial.widths[c]) begin
            trial.widths[c] = r;
          end
        end
        trial.size += 64 * trial.widths[c];
      end
      if (trial.size < best.size) begin
        best.predictor = trial.predictor;
        best.size = trial.size;
        foreach (best.widths[c]) begin
          best.widths[c] = trial.widths[c];
        end
      end
    end

    if (best.size <= 512) begin
      best.code = 2;
      best.rows = 2;
    end else if (best.size <= 1024) begin
      best.code = 1;
      best.rows = 4;
    end else begin
      best.code = 0;
      best.rows = 0;
    end

    best.stream = '0;
    if (best.rows == 0) begin
      return best;
    end

    // header fields
    best.stream[1:0] = best.predictor[1:0];
    for (int c = 0; c < 4; c++) begin
      best.stream[2 + 4 * c +: 4] = best.widths[c][3:0];
    end
    position = 18;

    // anchors
    if (best.predictor == 1) begin
      for (int q = 0; q < 4; q++) begin
        best.stream[position +: 32] = block[256 * (4 * (q / 2)) + 32 * (4 * (q % 2)) +: 32];
        position += 32;
      end
    end else begin
      best.stream[position +: 32] = block[31:0];
      position += 32;
    end

    // residuals in raster order
    for (int i = 0; i < 64; i++) begin
      for (int c = 0; c < 4; c++) begin
        r = residual(block, best.predictor, i % 8, i / 8, c);
        for (int b = 0; b < best.widths[c]; b++) begin
          best.stream[position + b] = r[b];
        end
        position += best.widths[c];
      end
    end
    return best;
  endfunction

  function automatic int field(logic [1023:0] stream, int position, int bits);
    int value;

    value = 0;
    for (int b = 0; b < bits; b++) begin
      value[b] = stream[position + b];
    end
    return value;
  endfunction

  function automatic decoding_t decode(logic [1023:0] stream, int code);
    decoding_t result;
    int predictor;
    int widths [4];
    int position;
    int size;
    int limit;
    int r;
    logic [7:0] value;

    result.ok = 0;
    result.block = '0;
    limit = code == 2 ? 512 : 1024;

    predictor = field(stream, 0, 2);
    if (predictor > 2) begin
      return result;
    end
    size = 18 + anchor_bits(predictor);
    for (int c = 0; c < 4; c++) begin
      widths[c] = field(stream, 2 + 4 * c, 4);
      if (widths[c] > 8) begin
        return result;
      end
      size += 64 * widths[c];
    end
    if (size > limit) begin
      return result;
    end
    position = 18;

    // anchors
    if (predictor == 1) begin
      for (int q = 0; q < 4; q++) begin
        result.block[256 * (4 * (q / 2)) + 32 * (4 * (q % 2)) +: 32] = stream[position +: 32];
        position += 32;
      end
    end else begin
      result.block[31:0] = stream[position +: 32];
      position += 32;
    end

    // raster order keeps every gradient neighbour decoded before use
    for (int i = 0; i < 64; i++) begin
      for (int c = 0; c < 4; c++) begin
        r = field(stream, position, widths[c]);
        if (widths[c] > 0 && r[widths[c] - 1]) begin
          r -= 1 << widths[c];
        end
        position += widths[c];
        if (is_anchor(predictor, i % 8, i / 8) && r != 0) begin
          return result;
        end
        value = prediction(result.block, predictor, i % 8, i / 8, c) + 8'(r);
        result.block[256 * (i / 8) + 32 * (i % 8) + 8 * c +: 8] = value;
      end
    end

    // bits past the last field are zero
    for (int b = position; b < limit; b++) begin
      if (stream[b]) begin
        return result;
      end
    end
    result.ok = 1;
    return result;
  endfunction

endpackage
