R14: ``make signoff`` with the clock-stage change, the fanout cap of 32 and setup repair in the top's ECO
=========================================================================================================

R14 is ``make signoff THREADS=14`` run in a fresh clone of commit ``a24ee32`` with an empty build
folder, started at 23:53 and ended at 04:32 (4 hours 39 minutes). Before the top's ECO stage began, the clone was brought to commit
``9a8d45e``, which changes only ``flow/eco.tcl`` and ``flow/sauger_fpu/eco_pre.tcl``; every stage
before the top's ECO ran with the files of ``a24ee32``, and the top's ECO, finish and sign-off with
those of ``9a8d45e``. The tile's stages ran before the change, so a rebuild at ``9a8d45e`` reruns
the tile's ECO (its inputs changed); that rerun was not made. Every figure here was read from R14's
databases, reports and logs.

Run
---

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - build ``sauger_tile`` (synthesis to GDS and views, 14 threads)
     - done; finish setup +14.65 ps, hold +5.73 ps, the same as R13
     - 30 min
   * - sign-off ``sauger_tile`` (4 threads, beside the top's build)
     - **SIGNOFF PASS**, 26 passed; setup +14.9 ps (SS), hold +6.7 ps (FF), the same as R13
     - 15 min
   * - build ``sauger_fpu`` (10 threads)
     - done
     - 211 min (routing 104, ECO 87, peak 27.6 GB)
   * - sign-off ``sauger_fpu`` (10 threads)
     - **SIGNOFF FAIL**, 25 passed; failed: slack, clocks, electrical. Setup -45.6 ps on its
       pending row; the hold, slew and port-skew rows had nothing under them, which fails them
     - 25 min
   * - sign-off ``sauger_fpu`` again, ``--only slack,clocks,electrical -j 2``, with those three
       rows removed (own ``--out``, beside trial R15's ECO)
     - **SIGNOFF PARTIAL**: slack OPEN (35 of 36, setup on its pending row), clocks PASS (16 of
       16), electrical PASS (13 of 13)
     - 56 min
   * - scan shift (``scripts/check_scan.sh``)
     - PASS
     - 12 min
   * - four-state reset (``scripts/check_reset_x.sh``)
     - PASS
     - 1 min
   * - flat timing (``scripts/flat_timing.sh``)
     - FAIL: setup top -33.6 ps, crossing -7.7 ps, tile +17.1 ps at SS; hold top -3.4 ps, crossing
       +3.3 ps, tile +6.7 ps at FF
     - 4 min
   * - targets (``scripts/check_targets.py``)
     - PASS: 233,752 cells, SLVT 2.93%, 98.96% of flops behind clock gates
     - 
   * - power ratios (``scripts/power_activity.sh``)
     - PASS (estimates): idle 7.27% (6.887 mW), scalar 16.26% (15.408 mW) of 94.778 mW at SS;
       memories 19.886 mW beside them
     - 4 min of analysis

The top's sign-off against R13
------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - R13
     - R14
   * - Setup at SS
     - -48.1 ps, 391 endpoints
     - -45.6 ps, 192 endpoints (worst ``iss_fma0_src_c[2]`` to ``operand[717]_reg/D``)
   * - Hold at FF
     - -4.8 ps, 14 endpoints
     - +0.6 ps (``rf_add0_a[116]`` to ``operand[1652]_reg/D``); TT +5.7 ps, SS +9.6 ps
   * - Port registers' clock at SS (bar 55.6 ps)
     - 89.1 ps, 18 registers over
     - 39.8 ps, none over (TT 31.9 ps, FF 26.9 ps)
   * - Signal slews at SS (bar 320 ps)
     - 2 pins over, worst 338.8 ps
     - none over, worst ``place5063/Y`` 296.8 ps
   * - Clock slew at TT (bar 60 ps)
     - passed
     - 50.0 ps
   * - Static IR drop (bar 2%)
     - VDD 1.34%, VSS 1.44%
     - VDD 1.34%, VSS 1.44%
   * - Mutants
     - 29 of 30, control 20 of 20
     - 29 of 30, control 20 of 20 (75% by the main bench alone)
   * - DRC, LVS
     - clean
     - clean (0 shorts, 0 of 35,836 nets open)

Port skew
---------

The clock stage's change of ``afa394e`` acted as in trial R13b: the stage found seven groups of
ungated port registers 27 to 81 ps before the mean after legalization, moved them onto delay
buffers in three rounds, and ended with the earliest group 19.7 ps before the mean. Sign-off read
39.8 ps at SS, the latest register ``u_issue.g_fma_control[0].late_reg`` (520.1 ps against the
mean 480.3 ps).

Setup: what the ECO's repair did
--------------------------------

The route stage's repair on the global routes ended at -6.4 ps on its estimate. The ECO read
-69.7 ps on the route stage's extraction (R13: -74.1 ps, R13c: -69.5 ps). ``repair_design`` added
2 buffers, and ``repair_timing -repair_tns 30`` resized 878 cells (566 of them threshold twins),
cloned 45 and swapped pins on 120, and read -11.1 ps and TNS -713 ps on its own estimate. The five
output pins over 304 ps were sized up, and 64 hold endpoints under 3 ps got one delay cell each:
50 at their own pins, and 14 operand registers, whose setup did not cover a cell, before an earlier
pin of their hold path (8 ``rf_`` input buffers and 6 hold buffers, with 214.6 to 250.1 ps of
setup). The 275 nets that changed pins and the nets of 24,934 pins of neighbouring cells were
routed again. The detailed router went 28,393 -> 6,397 -> 5,115 -> 179 -> 14 -> 0 violations; no
DRT-1231 arose, so the retry on it did not act.

On the ECO's own extraction the top read **-89.2 ps** (TNS -7,632 ps), 78 ps worse than the
repair's estimate. The repair had timed its clones and the nets that they took over without
parasitics (EST-0027: wire-load models), and on the worst path a cloned BUFx4 (``clone14220``)
took 135.9 ps to its far loads. The finish's threshold swap (3,427 cells to SLVT, 9 put back for
hold) then took -90.4 to -45.4 ps, 192 endpoints under zero, and sign-off read -45.6 ps.

The worst path at sign-off: the port's external delay counts from the reference register
``u_ldb.gen_entry[29].valid[7]_reg``, clocked at 513.6 ps with the late derate; from the port
(57.2 ps of input wire) through the input buffer, the select decode (``_28172_``, ``_28182_``)
and the select's buffer tree (``place4181``, ``rebuffer13274``, ``place4180``, ``place4179``
at 76.3 ps, ``clone14218`` at 63.4 ps) to the AND-OR mux, the data arrive at 1,547.7 ps; the
capture lane, skewed late by one delay buffer, is clocked at 1,553.1 ps after the early derate,
and the path misses by 45.4 ps.

Since the clones' cost shows only once routed, the top's ECO now repairs by sizing and threshold
swaps alone (commit ``c53db81``). A probe of that ECO up to routing on R14's routed database read
-69.7 -> -43.5 ps (906 cells resized, 643 of them threshold swaps, no clones); trial R15 was to route
and sign it off (see below).

Hold
----

The ECO's hold chains go before the nearest pin of the hold path whose setup slack covers them;
in R13 the 14 misses were left because the operand registers' own setup (3 to 28 ps) did not. R14
placed all 64 (14 of them before an earlier pin) and sign-off read +0.6 ps at FF after the finish's threshold swap (the swap took the
ECO's +1.9 ps to +0.5 ps). Flat timing, which sees the tiles' registers and so picks another
reference register for the port budget, read -3.4 ps on ``rf_add0_a[116]`` into
``operand[1652]_reg``. The top's ECO now aims its chains at 8 ps (``c53db81``).

Flat timing
-----------

The crossing from the issue control's opcode registers into the tiles went from +2.3 ps (R13) to
-7.7 ps (``fma_op_e1[2]_reg`` to ``u_tile_0/u_fma_even.e3_significand[46]_reg``); the top setup
read -33.6 ps there against sign-off's -45.6 ps, the budget's reference register being another.
Neither cause was read further in R14.

Trial R15
---------

The ECO and finish stages of ``c53db81`` (sizing and threshold swaps alone, hold margin 8 ps) were
started at 04:21 on a copy of R14's routed top, on 10 threads, to be signed off with their own
``--out``. Before routing the ECO read -43.5 ps (as the probe), placed 171 delay cells for 165
hold endpoints under 8 ps, and routed again the nets of 36,294 neighbouring pins; its router was
in its first iterations (29,056 violations after the first) when the session's stop ended it. R15
has no routed figure.

Not run
-------

``make handoff`` and ``signoff run --release`` were not run on R14's databases; the hand-off views
of record stay R13's. The tile's ECO was not rerun with the flow of ``9a8d45e``.
