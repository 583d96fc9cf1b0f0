// Bench model of the engine's arithmetic
package attn_ref_pkg;

  localparam int ELEMENTS = 64;
  localparam int BEAT_VALUES = 16;
  localparam int SEGMENTS = 32;

  localparam logic [15:0] BF16_ZERO = 16'h0000;
  localparam logic [15:0] BF16_NAN = 16'h7FC0;
  localparam logic [15:0] BF16_POS_INF = 16'h7F80;
  localparam logic [15:0] BF16_NEG_INF = 16'hFF80;

  typedef struct packed {
    logic signed [63:0] value;
    logic nan;
    logic positive_inf;
    logic negative_inf;
  } score_t;

  // The methods are static members of a class so that the simulator builds
  // each of them once instead of copying it into every caller.
  class attn_ref;

    // decoded FP8 codes: E4M3 in units of 2^-9, E5M2 in units of 2^-16
    static longint e4m3_value[256];
    static bit e4m3_nan[256];
    static longint e5m2_value[256];
    static bit e5m2_nan[256];
    static bit e5m2_inf[256];

    // sigmoid fit
    static longint sigmoid_base[SEGMENTS + 1];
    static longint sigmoid_rise[SEGMENTS];

    static function void build_tables();
      for (int code = 0; code < 256; code++) begin
        int exponent;
        int mantissa;
        longint magnitude;

        exponent = (code >> 3) & 15;
        mantissa = code & 7;
        e4m3_nan[code] = (exponent == 15) && (mantissa == 7);
        if (exponent == 0) begin
          magnitude = mantissa;
        end else begin
          magnitude = longint'(8 + mantissa) << (exponent - 1);
        end
        e4m3_value[code] = code[7] ? -magnitude : magnitude;

        exponent = (code >> 2) & 31;
        mantissa = code & 3;
        e5m2_nan[code] = (exponent == 31) && (mantissa != 0);
        e5m2_inf[code] = (exponent == 31) && (mantissa == 0);
        if (exponent == 0) begin
          magnitude = mantissa;
        end else if (exponent == 31) begin
          magnitude = 0;
        end else begin
          magnitude = longint'(4 + mantissa) << (exponent - 1);
        end
        e5m2_value[code] = code[7] ? -magnitude : magnitude;
      end

      // nodes at i/4, rounded half up
      for (int i = 0; i <= SEGMENTS; i++) begin
        real exact;
        exact = 65536.0 / (1.0 + $exp(-real'(i) / 4.0));
        sigmoid_base[i] = longint'($floor(exact + 0.5));
      end
      for (int i = 0; i < SEGMENTS; i++) begin
        sigmoid_rise[i] = sigmoid_base[i + 1] - sigmoid_base[i];
      end
    endfunction

    // q.k with E4M3 on both sides, in units of 2^-25
    static function score_t query_key_dot(logic [511:0] query, logic [511:0] key);
      score_t score;
      score = '0;
      for (int i = 0; i < ELEMENTS; i++) begin
        logic [7:0] a;
        logic [7:0] b;
        a = query[8 * i +: 8];
        b = key[8 * i +: 8];
        if (e4m3_nan[a] || e4m3_nan[b]) begin
          score.nan = 1'b1;
        end else begin
          score.value += (e4m3_value[a] * e4m3_value[b]) <<< 7;
        end
      end
      return score;
    endfunction

    // dO.v with E5M2 against E4M3, in units of 2^-25
    static function score_t gradient_value_dot(logic [511:0] gradient, logic [511:0] value);
      score_t score;
      score = '0;
      for (int i = 0; i < ELEMENTS; i++) begin
        logic [7:0] a;
        logic [7:0] b;
        a = gradient[8 * i +: 8];
        b = value[8 * i +: 8];
        if (e5m2_nan[a] || e4m3_nan[b]) begin
          score.nan = 1'b1;
        end else if (e5m2_inf[a]) begin
          if (e4m3_value[b] == 0) begin
            score.nan = 1'b1;
          end else if (a[7] ^ b[7]) begin
            score.negative_inf = 1'b1;
          end else begin
            score.positive_inf = 1'b1;
          end
        end else begin
          score.value += e5m2_value[a] * e4m3_value[b];
        end
      end
      if (score.positive_inf && score.negative_inf) begin
        score.nan = 1'b1;
      end
      return score;
    endfunction

    // sigmoid argument, units of 2^-12, saturated to 17 bits
    static function longint sigmoid_argument(longint score, int scale, int bias);
      longint scaled;
      longint x;
      int shift;
      shift = scale - 13;
      if (shift >= 0) begin
        scaled = score <<< shift;
      end else begin
        scaled = score >>> (-shift);
      end
      x = scaled + 16 * longint'(bias);
      if (x > 65535) begin
        x = 65535;
      end
      if (x < -65536) begin
        x = -65536;
      end
      return x;
    endfunction

    // p in units of 2^-16
    static function longint sigmoid(longint x);
      longint magnitude;
      longint f;
      magnitude = (x < 0) ? -x : x;
      if (magnitude > 65535) begin
        magnitude = 65535;
      end
      if (magnitude >= 32768) begin
        f = sigmoid_base[SEGMENTS];
      end else begin
        int index;
        longint offset;
        index = int'(magnitude >> 10);
        offset = magnitude & 1023;
        f = sigmoid_base[index] + ((sigmoid_rise[index] * offset + 512) >>> 10);
      end
      return (x >= 0) ? f : 65536 - f;
    endfunction

    // p * v in units of 2^-16, magnitude rounded half away from zero
    static function longint weight_term(longint p, logic [7:0] value_code);
      longint magnitude;
      longint value;
      value = e4m3_value[value_code];
      magnitude = (value < 0) ? -value : value;
      magnitude = (p * magnitude + 256) >> 9;
      return value_code[7] ? -magnitude : magnitude;
    endfunction

    // BF16 of sign * magnitude * 2^exponent, round to nearest even
    static function logic [15:0] bf16_round(bit negative, logic [127:0] magnitude, int exponent);
      int length;
      int drop;
      logic [127:0] kept;
      logic [127:0] rest;
      logic [127:0] half;
      int biased;
      if (magnitude == 0) begin
        return BF16_ZERO;
      end
      length = 0;
      for (int i = 0; i < 128; i++) begin
        if (magnitude[i]) begin
          length = i + 1;
        end
      end
      drop = length - 8;
      if (drop > 0) begin
        kept = magnitude >> drop;
        rest = magnitude & ((128'd1 << drop) - 1);
        half = 128'd1 << (drop - 1);
        if (rest > half || (rest == half && kept[0])) begin
          kept = kept + 1;
        end
        if (kept == 256) begin
          kept = kept >> 1;
          drop = drop + 1;
        end
      end else begin
        kept = magnitude << (-drop);
      end
      biased = drop + exponent + 7 + 127;
      if (biased >= 255) begin
        return negative ? BF16_NEG_INF : BF16_POS_INF;
      end
      if (biased <= 0) begin
        $display("ERROR: bench model reached a BF16 subnormal");
        return BF16_ZERO;
      end
      return {negative, 8'(biased), kept[6:0]};
    endfunction

    // 64 outputs of a forward row over keys 0 to keys-1
    static function void forward_row(
      input logic [511:0] query,
      ref logic [511:0] key_rows[1024],
      ref logic [511:0] value_rows[1024],
      input int keys,
      input int scale,
      input int bias,
      output logic [15:0] outputs[ELEMENTS]
    );
      longint total[ELEMENTS];
      bit nan[ELEMENTS];
      for (int j = 0; j < ELEMENTS; j++) begin
        total[j] = 0;
        nan[j] = 1'b0;
      end
      for (int k = 0; k < keys; k++) begin
        score_t score;
        longint p;
        score = query_key_dot(query, key_rows[k]);
        if (score.nan) begin
          for (int j = 0; j < ELEMENTS; j++) begin
            nan[j] = 1'b1;
          end
          continue;
        end
        p = sigmoid(sigmoid_argument(score.value, scale, bias));
        for (int j = 0; j < ELEMENTS; j++) begin
          logic [7:0] code;
          code = value_rows[k][8 * j +: 8];
          if (e4m3_nan[code]) begin
            nan[j] = 1'b1;
          end else begin
            total[j] += weight_term(p, code);
          end
        end
      end
      for (int j = 0; j < ELEMENTS; j++) begin
        if (nan[j]) begin
          outputs[j] = BF16_NAN;
        end else begin
          outputs[j] = bf16_round(total[j] < 0, 128'(total[j] < 0 ? -total[j] : total[j]), -16);
        end
      end
    endfunction

    // dS of one key
    static function logic [15:0] score_gradient(
      logic [511:0] query,
      logic [511:0] gradient,
      logic [511:0] key,
      logic [511:0] value,
      int scale,
      int bias
    );
      score_t score;
      score_t gradient_dot;
      longint p;
      longint g;
      longint magnitude;
      score = query_key_dot(query, key);
      gradient_dot = gradient_value_dot(gradient, value);
      if (score.nan || gradient_dot.nan) begin
        return BF16_NAN;
      end
      p = sigmoid(sigmoid_argument(score.value, scale, bias));
      g = p * (65536 - p);
      if (gradient_dot.positive_inf || gradient_dot.negative_inf) begin
        if (g == 0) begin
          return BF16_NAN;
        end
        return gradient_dot.positive_inf ? BF16_POS_INF : BF16_NEG_INF;
      end
      magnitude = (gradient_dot.value < 0) ? -gradient_dot.value : gradient_dot.value;
      return bf16_round(gradient_dot.value < 0, 128'(magnitude) * 128'(g), -57);
    endfunction

  endclass

endpackage
