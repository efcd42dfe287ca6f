// Bench random numbers

  // Use a local generator so that a seed gives the same run on RTL and on netlists
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void random_seed(int value);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(value) * 64'hbf58_476d_1ce4_e5b9);
    if (random_state == 0)
      random_state = 64'd1;
    repeat (4) void'(random_word());
  endfunction

  function automatic logic [63:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % 64'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [7:0] random_mask();
    logic [63:0] word;
    logic [7:0] mask;
    word = random_word();
    mask = word[7:0];
    if (mask == 0)
      mask = 8'hff;
    return mask;
  endfunction
