// Reference model self-test

package ks_model_selftest_pkg;

  import ks_model_pkg::*;

  function automatic int check_word(string what, word_t seen, word_t expected);
    if (seen === expected)
      return 0;
    $display("model self-test: %s gives %08h, expected %08h", what, seen, expected);
    return 1;
  endfunction

  function automatic int check_digits(word_t a, int base_log, int levels, digit_array_t expected);
    digit_array_t seen = decompose(a, base_log, levels);

    for (int j = 0; j < levels; j++)
      if (seen[j] != expected[j]) begin
        $display("model self-test: digits of %08h at beta %0d, l %0d: level %0d is %0d, expected %0d",
                 a, base_log, levels, j + 1, seen[j], expected[j]);
        return 1;
      end
    return 0;
  endfunction

  function automatic int check_element(ks_config_t cfg, int beat, int group, int index, int level);
    int g, i, j;

    key_element(cfg, beat, g, i, j);
    if (g == group && i == index && j == level)
      return 0;
    $display("model self-test: key beat %0d is (%0d, %0d, %0d), expected (%0d, %0d, %0d)",
             beat, g, i, j, group, index, level);
    return 1;
  endfunction

  // Returns the number of hand-computed values that the model misses.
  function automatic int check_model();
    int failures = 0;
    ks_config_t order = '{poly_size: 512, glwe_dim: 2, out_dim: 20, base_log: 2, levels: 3};
    ks_config_t tiny = '{poly_size: 4, glwe_dim: 1, out_dim: 1, base_log: 4, levels: 1};
    word_t acc[] = new[8];
    word_t mask[];
    word_t body;
    word_t bodies[] = new[1];
    key_beat_t keys[] = new[4];
    word_t results[];

    // Round to nearest with ties up
    failures += check_word("rounding of a tie", round_word(32'h1280_0000, 4, 2), 32'h13);
    failures += check_word("rounding below a tie", round_word(32'h127f_ffff, 4, 2), 32'h12);
    failures += check_word("rounding across the top", round_word(32'hff80_0000, 4, 2), 32'h00);
    failures += check_word("rounding at 32 bits", round_word(32'h89ab_cdef, 4, 8), 32'h89ab_cdef);

    // Check balanced digits with carries
    failures += check_digits(32'hf800_0000, 4, 2, '{0, -8, 0, 0, 0, 0, 0, 0});
    failures += check_digits(32'h8000_0000, 4, 2, '{-8, 0, 0, 0, 0, 0, 0, 0});
    failures += check_digits(32'hfe00_0000, 2, 4, '{0, 0, 0, -2, 0, 0, 0, 0});
    failures += check_digits(32'h89ab_cdef, 4, 8, '{-7, -6, -5, -4, -3, -2, -1, -1});
    failures += check_digits(32'h1234_5678, 4, 8, '{1, 2, 3, 4, 5, 7, -8, -8});
    failures += check_digits(32'hb000_0000, 1, 3, '{0, -1, 0, 0, 0, 0, 0, 0});

    // Check the key stream order
    failures += check_element(order, 0, 0, 0, 1);
    failures += check_element(order, 5, 0, 1, 3);
    failures += check_element(order, 3071, 0, 1023, 3);
    failures += check_element(order, 3072, 1, 0, 1);
    if (!key_last(order, 3071) || key_last(order, 3072)) begin
      $display("model self-test: TLAST of key beats 3071 and 3072 is wrong");
      failures++;
    end

    // Extract at N = 4
    acc = '{32'h1000_0000, 32'h0, 32'h8000_0000, 32'h1, 32'h5, 32'h9, 32'h9, 32'h9};
    extract(tiny, acc, mask, body);
    failures += check_word("mask word 0", mask[0], 32'h1000_0000);
    failures += check_word("mask word 1", mask[1], 32'hffff_ffff);
    failures += check_word("mask word 2", mask[2], 32'h8000_0000);
    failures += check_word("mask word 3", mask[3], 32'h0);
    failures += check_word("body", body, 32'h5);

    // Switch keys at N = 4, n = 1, one level of base 16
    acc[2] = 32'h0;
    acc[3] = 32'h2000_0000;
    extract(tiny, acc, mask, body);
    bodies[0] = body;
    foreach (keys[b])
      keys[b] = '0;
    keys[0][31:0] = 32'd3;
    keys[0][63:32] = 32'h100;
    keys[1][31:0] = 32'd7;
    keys[1][63:32] = 32'hffff_ffff;
    keys[2][31:0] = 32'h1234_5678;
    keys[3][63:32] = 32'h1234_5678;
    key_switch(tiny, 1, mask, bodies, keys, results);
    failures += check_word("output 0", results[0], 32'h0000_000b);
    failures += check_word("output 1", results[1], 32'hffff_ff03);
    for (int m = 2; m < 8; m++)
      failures += check_word($sformatf("padding output %0d", m), results[m], 32'h0);

    return failures;
  endfunction

endpackage
