// Random numbers for the testbench, the same in every simulator
package spf_tb_pkg;

  class tb_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e3779b97f4a7c15 + 64'h2545f4914f6cdd1d;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    // 0 to n - 1
    function int below(int n);
      longint unsigned span = longint'(n);
      return int'(next() % span);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Register file accesses in the workload window, counted at the macros' own enables
  int     macro_monitors = 0;
  bit     macro_window = 1'b0;
  longint stream_macro_reads = 0;
  longint stream_macro_writes = 0;
  longint pending_macro_reads = 0;
  longint pending_macro_writes = 0;

endpackage
