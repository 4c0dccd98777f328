// ============================================================================
// metastability_pkg.sv
// Random source and settings for synchronizer models
// ============================================================================

package metastability_pkg;

  real         window_ns = 0.150;
  int unsigned state     = 32'h0000_0001;
  int unsigned draws     = 0;

  function automatic void reseed(int unsigned seed);
    state = seed;
  endfunction

  // Linear congruential step, top bit taken
  function automatic logic resolve();
    state = state * 32'd1664525 + 32'd1013904223;
    draws++;
    return state[31];
  endfunction

endpackage
