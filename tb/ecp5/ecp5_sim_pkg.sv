// Shared state of the ECP5 primitive models: run seed, PLL commands, counters.
package ecp5_sim_pkg;

  // PLL REGISTRY
  // Each EHXPLLL model enters its path and its VCO multiple of the reference, so
  // the testbench can find a PLL by function and take it out of lock.
  localparam int MAX_PLLS = 4;

  string pll_path [MAX_PLLS];
  int    pll_vco_ratio [MAX_PLLS];
  bit    pll_hold [MAX_PLLS];     // forced out of lock while set
  int    pll_count = 0;

  function automatic int register_pll(string path, int vco_ratio);
    int index;
    index = pll_count;
    if (index >= MAX_PLLS) begin
      $display("ERROR: ecp5 model: more than %0d PLLs", MAX_PLLS);
      return MAX_PLLS - 1;
    end
    pll_path[index] = path;
    pll_vco_ratio[index] = vco_ratio;
    pll_hold[index] = 1'b0;
    pll_count = pll_count + 1;
    return index;
  endfunction

  function automatic bit pll_held(int index);
    return pll_hold[index];
  endfunction

  function automatic int find_pll(int vco_ratio);
    int found;
    found = -1;
    for (int i = 0; i < pll_count; i++)
      if (pll_vco_ratio[i] == vco_ratio) found = (found == -1) ? i : -2;
    return found;
  endfunction

  // DIVIDER STARTS
  // Releases of every CLKDIVF, and how many started on the second edge.
  int divider_releases = 0;
  int divider_late = 0;

  function automatic void count_divider_start(bit late);
    divider_releases = divider_releases + 1;
    divider_late = divider_late + late;
  endfunction

  // INPUT SAMPLING
  // Inputs that change inside the capture window of a DDR input register are
  // counted here and captured with a seeded random value.
  int window_hits = 0;

  function automatic void count_window_hit();
    window_hits = window_hits + 1;
  endfunction

  // PAD DISCOVERY
  // A board model can name the pins it is wired to. From 10 fs it drives
  // every one of them high, then from 20 fs an 8-bit pin number, one bit
  // each 10 fs, most significant first, and low at 100 fs. A BB that sees
  // the sequence reports its driver against that number. Pins are counted
  // in groups of 36, one group a board model.
  localparam int PIN_GROUP = 36;
  localparam int GROUPS = 8;
  localparam int KEPT = 8;

  int     group_pins [GROUPS];            // BBs found, per group
  int     group_on [GROUPS];              // BBs driving now
  longint group_from [GROUPS];
  longint closed_from [GROUPS][KEPT];
  longint closed_to [GROUPS][KEPT];
  int     closed_count [GROUPS];

  function automatic void pad_found(int pin);
    group_pins[pin / PIN_GROUP] = group_pins[pin / PIN_GROUP] + 1;
  endfunction

  function automatic void pad_drive(int pin, bit on, longint t);
    int group, slot;
    group = pin / PIN_GROUP;
    if (on) begin
      if (group_on[group] == 0) group_from[group] = t;
      group_on[group] = group_on[group] + 1;
    end else if (group_on[group] > 0) begin
      group_on[group] = group_on[group] - 1;
      if (group_on[group] == 0) begin
        slot = closed_count[group] % KEPT;
        closed_from[group][slot] = group_from[group];
        closed_to[group][slot] = t;
        closed_count[group] = closed_count[group] + 1;
      end
    end
  endfunction

  // SEEDED HASH
  function automatic int unsigned mix(int unsigned state, int unsigned value);
    state = state ^ value;
    state = state * 32'h0100_0193;
    state = state ^ (state >> 15);
    return state;
  endfunction

  function automatic int unsigned hash_path(string path, int unsigned seed);
    int unsigned state;
    state = 32'h811C_9DC5 ^ seed;
    for (int i = 0; i < path.len(); i++)
      state = mix(state, path[i]);
    return state;
  endfunction

endpackage
