// Key-switching reference model

package ks_model_pkg;

  typedef logic [31:0] word_t;
  typedef logic [255:0] key_beat_t;
  typedef int digit_array_t[8];

  typedef struct {
    int poly_size;
    int glwe_dim;
    int out_dim;
    int base_log;
    int levels;
  } ks_config_t;

  // Sizes of a pass

  function automatic int groups(ks_config_t cfg);
    return (cfg.out_dim + 8) / 8;
  endfunction

  function automatic int input_words(ks_config_t cfg);
    return cfg.glwe_dim * cfg.poly_size;
  endfunction

  function automatic int packet_beats(ks_config_t cfg);
    return (cfg.glwe_dim + 1) * cfg.poly_size / 4;
  endfunction

  function automatic int group_beats(ks_config_t cfg);
    return input_words(cfg) * cfg.levels;
  endfunction

  function automatic int key_beats(ks_config_t cfg);
    return groups(cfg) * group_beats(cfg);
  endfunction

  function automatic bit is_legal(ks_config_t cfg);
    if (cfg.poly_size != 512 && cfg.poly_size != 1024)
      return 0;
    if (cfg.glwe_dim < 1 || cfg.glwe_dim > 2 || cfg.glwe_dim * cfg.poly_size > 1024)
      return 0;
    if (cfg.out_dim < 1 || cfg.out_dim > 1023)
      return 0;
    if (cfg.base_log < 1 || cfg.base_log > 4)
      return 0;
    return cfg.levels >= 1 && cfg.levels <= 8;
  endfunction

  function automatic string describe(ks_config_t cfg);
    return $sformatf("N=%0d k=%0d n=%0d beta=%0d l=%0d", cfg.poly_size, cfg.glwe_dim, cfg.out_dim,
                     cfg.base_log, cfg.levels);
  endfunction

  // Pseudo-random numbers

  // Finalizer of a 32-bit hash, good enough to spread a counter over every bit.
  function automatic word_t mix(word_t x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic word_t next_random(inout word_t state);
    state = state + 32'h9e3779b9;
    return mix(state);
  endfunction

  function automatic int random_below(inout word_t state, input int limit);
    return int'(next_random(state) % word_t'(limit));
  endfunction

  // Sample extraction

  function automatic void extract(ks_config_t cfg, word_t acc[], output word_t mask[], output word_t body);
    int poly_size = cfg.poly_size;

    mask = new[input_words(cfg)];
    for (int p = 0; p < cfg.glwe_dim; p++) begin
      mask[p * poly_size] = acc[p * poly_size];
      for (int c = 1; c < poly_size; c++)
        mask[p * poly_size + c] = -acc[p * poly_size + poly_size - c];
    end
    body = acc[cfg.glwe_dim * poly_size];
  endfunction

  // Rounding and digits

  function automatic word_t round_word(word_t a, int base_log, int levels);
    int bits = base_log * levels;
    logic [32:0] sum;

    if (bits >= 32)
      return a;
    sum = {1'b0, a} + (33'd1 << (31 - bits));
    return word_t'((sum >> (32 - bits)) & ((33'd1 << bits) - 33'd1));
  endfunction

  // Element j - 1 holds the digit of level j, level 1 being the most significant.
  function automatic digit_array_t decompose(word_t a, int base_log, int levels);
    digit_array_t digits = '{default: 0};
    word_t rest = round_word(a, base_log, levels);
    int base = 1 << base_log;
    int carry = 0;

    for (int j = levels; j >= 1; j--) begin
      int t = int'(rest & word_t'(base - 1)) + carry;
      rest = rest >> base_log;
      if (t >= base / 2) begin
        digits[j - 1] = t - base;
        carry = 1;
      end else begin
        digits[j - 1] = t;
        carry = 0;
      end
    end
    return digits;
  endfunction

  // Key stream order

  function automatic void key_element(ks_config_t cfg, int beat, output int group, output int index, output int level);
    level = beat % cfg.levels + 1;
    index = (beat / cfg.levels) % input_words(cfg);
    group = beat / group_beats(cfg);
  endfunction

  function automatic bit key_last(ks_config_t cfg, int beat);
    return beat % group_beats(cfg) == group_beats(cfg) - 1;
  endfunction

  function automatic bit is_padding(ks_config_t cfg, int group, int lane);
    return 8 * group + lane > cfg.out_dim;
  endfunction

  // Key-switch sum

  // Results of slot s are at s * 8 * G + m for output m.
  function automatic void key_switch(ks_config_t cfg, int slots, word_t masks[], word_t bodies[], key_beat_t keys[],
                                     output word_t results[]);
    int outputs = 8 * groups(cfg);
    int inputs = input_words(cfg);
    int digits[] = new[slots * inputs * cfg.levels];

    // Decompose every mask word once
    for (int s = 0; s < slots; s++)
      for (int i = 0; i < inputs; i++) begin
        digit_array_t d = decompose(masks[s * inputs + i], cfg.base_log, cfg.levels);
        for (int j = 1; j <= cfg.levels; j++)
          digits[(s * inputs + i) * cfg.levels + j - 1] = d[j - 1];
      end

    // Start from the bodies
    results = new[slots * outputs];
    foreach (results[x])
      results[x] = '0;
    for (int s = 0; s < slots; s++)
      results[s * outputs + cfg.out_dim] = bodies[s];

    // Subtract digit times key word
    for (int beat = 0; beat < key_beats(cfg); beat++) begin
      int group, index, level;
      key_element(cfg, beat, group, index, level);
      for (int lane = 0; lane < 8; lane++) begin
        word_t key = keys[beat][32 * lane +: 32];
        if (key == '0)
          continue;
        for (int s = 0; s < slots; s++) begin
          int digit = digits[(s * inputs + index) * cfg.levels + level - 1];
          results[s * outputs + 8 * group + lane] -= word_t'(digit) * key;
        end
      end
    end
  endfunction

endpackage
