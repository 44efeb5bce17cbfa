R03: top placed at 1111 ps, bypass depth 2 (commit a69fee4)
===========================================================

The same top with ``BYPASS_DEPTH`` 2 (``make RTL_PARAMETERS=BYPASS_DEPTH=2 place-sauger_fpu`` in a
build folder of its own), placed through global placement, repair and detailed placement under
the same constraints and tile views as R02.

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 1 (R02)
     - Depth 2 (R03)
   * - Synthesized own cells
     - 23,028
     - 34,817
   * - Placed own cells (no taps, tiles or macros)
     - 23,566
     - 36,057
   * - Flops
     - 3,821
     - 4,849
   * - Setup WNS / TNS at SS
     - -13.3 ps / -830 ps
     - -29.0 ps / -3,293 ps
   * - Placement time (4 threads)
     - 446 s
     - 812 s

Depth 2 adds a stage-2 register for each of the four 256-bit buses and a fifth source on every
operand bit's mux, about 12,000 cells. Its placed count is twice the plan's 18,000, against 1.3
times for depth 1, so depth 1 stays. Peak throughput is the same at either depth; a depth-1
consumer that misses bypass stage 1 reads the register file after write-back.

Both depths place above 18,000. The plan's figure for the buffer control (900 cells) was low:
its 512 lane valid bits, their lookups and the masking take about 3,300.
