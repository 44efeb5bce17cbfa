R08: both levels rebuilt from the repository, the top detail-routed, finished and signed off
=============================================================================================

The machine's build folder was empty at the start of this run, so both levels were built again
from the committed files: the tile from synthesis to its views on 8 threads, the top from
synthesis to its clock tree on 10 threads and through routing and finishing on 14. Figures are at
SS with 5% derates and 35 ps uncertainty, hold at FF, unless a line says otherwise. The flow
scripts are those of commit ``f0fe7ad``; the sign-off runs name theirs below.

Rebuilt stages against the earlier records
------------------------------------------

Every stage that R04b and R07 had reached came out with the same figures, so those records stand
for this build:

.. list-table::
   :header-rows: 1

   * - Stage
     - Earlier run
     - This build
   * - Tile, detailed routing
     - 8,968 violations after the first iteration, 0 after eight (R04b)
     - the same counts, iteration by iteration; 38 minutes on 8 threads
   * - Tile, sign-off (``signoff run``, whole)
     - OPEN: setup +13.03 ps, hold +5.751 ps, 11.82 mW, mutants open (R04b)
     - OPEN with the same figures; ``runs/signoff.csv`` unchanged by ``--record``
   * - Top, placement
     - TNS -401 ps (R05)
     - TNS -400.94 ps
   * - Top, clock tree
     - WNS -34.91 ps, TNS -5,700 ps, hold -35.82 ps (R07)
     - WNS -34.91 ps, TNS -5,699.73 ps, hold -35.82 ps; 17 minutes on 10 threads
   * - Top, global routing and repair
     - -121 ps before repair, 127 hold buffers (R07)
     - -121.32 ps and -36.20 ps hold before repair; 76 buffers, 1,578 resized, 33 clones,
       127 hold buffers; no congestion

Detailed routing of the top
---------------------------

R07 had stopped the router after its first iteration. Here it ran to the end on 14 threads, in
1 hour 57 minutes and 30.6 GB at the peak:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Minutes
   * - 0
     - 23,872
     - 27.8
   * - 1
     - 6,596
     - 28.1
   * - 2
     - 6,221
     - 18.7
   * - 3
     - 460
     - 14.3
   * - 4
     - 78
     - 4.5
   * - 5, 6 (guides)
     - 42, 42
     - 5.5, 4.9
   * - 7 (stubborn)
     - 0
     - 12.9

After the first iteration 4,550 of the 6,596 violations were on M2 and 1,190 on M3, and 6,549
lay in the spine, over the clusters of cells (``scripts/drc_summary.py`` on the router's
iteration report; ``top_drc_iter1.png`` draws them in magenta with ``scripts/layout_picture.py``
on the global-route checkpoint). The 42 that stood through iterations 5 and 6 were
lane clocks against registers' pins on M2 and six nets at one spot next to ``u_ldb.u_ram_1``'s
west edge (x = 197 um, y = 58 um). The route stage now stops at 20 iterations and goes on with
what is left (``flow/sauger_fpu/route_pre.tcl``); this run needed eight. Wire length 668,230 um,
480,137 vias, no antenna violation.

Timing on the extracted routes
------------------------------

Extraction moved setup from the global routes' -26.4 ps (R07) to -83.14 ps (TNS -54,930 ps at the
flow's report), and hold to -4.09 ps (TNS -13.84 ps). The worst setup paths are the late issue
ports into the operand registers, as at every stage since R02: ``iss_fma0_valid`` arrives at
555 ps, passes an AND5 and three buffers that fan it out to a lane's select, and an AO222 that
drives the select lines takes 162 ps. The hold misses are the load ports ``ld_data`` into the
macros' write-data pins, whose views are typical only.

Two ways to act on the routed database were tried and neither went into this build:

* The ECO stage put 22 delay cells before the 22 hold endpoints under 5 ps, with setup slack to
  spare at each. Its router then ran its first iteration at the full route's pace (2,778
  violations met at 30% after 6 minutes, as the full route's first iteration had): after an ECO
  the router's first three iterations still visit the whole top, which would have cost about an
  hour. The run was stopped, and the top now finishes from its routing; ``make eco-sauger_fpu``
  and ``TOP_FINISH_SOURCE=6_eco`` keep the ECO on demand.
* ``repair_timing -setup`` on the routed database with its SPEF (a session outside the flow, on
  2 threads, after ``global_route -start_incremental``) took WNS from -83.1 ps to -69.8 ps in 30
  passes and TNS from -54,930 ps to -52,379 ps, and then stopped with RSZ-0074 (no tree from the
  global routes for a new buffer's net). Setup repair after routing gains little here; the
  issue ports' paths need room at placement.

GDS
---

The first GDS put the north tile row, which the top mirrors (``FS``), one tile height low, over
the spine: sign-off's ``lvs`` reported ``gds/cells``, four tiles not at their place. KLayout takes
a relative LEF path from the DEF's folder, did not find the top's copy of the tile abstract, made
the tile an empty dummy and placed its mirror about a zero height. ``flow/stream.py`` now makes
every LEF path absolute, stops when one is missing, and ends with status 1 on a fault: KLayout
had ended its own checks' ``SystemExit`` with status 0 and no message. Both checks were seen to
fail (a missing LEF, the tile's layout left out). The tile's finish ran again for the changed
script, and its views did not change; ``signoff run signoff/sauger_tile.toml --only drc,lvs`` on
its new GDS passed both (DRC on 36 of 66 windows, the same 9,415 markers of rules that stock
blocks break as in R04b).

Own checks on the finished top
------------------------------

* Scan shift (``make check-scan-sauger_fpu``, Icarus, 14 minutes): 9 chains, 17,533 of 17,533
  flops on a chain, every chain shifts (2,035 to 2,432 core flops, 59 hclk).
* Flat timing (``make flat-timing``, both routed netlists, every tile's SPEF, one corner a
  session, 6 minutes each): setup inside the tiles +13.0 ps, across the boundary -31.7 ps, in the
  top -80.9 ps; hold inside the tiles +7.2 ps, across -2.1 ps, in the top -2.9 ps. Tile
  registers' clock minus the spine's: +26.0 ps at SS, +19.6 ps at FF (mean arrivals 463.5 and
  437.5 ps at SS).

* Power (``scripts/power_activity.sh`` on both routed netlists with their SPEF, at SS, macros
  left out at 19.886 mW, estimates since the macro's view is typical only; 36 minutes to build,
  2 to simulate, 6 to analyse): idle 6.261 mW, scalar 14.737 mW, full load 93.697 mW, so idle is
  6.68% and scalar 15.73% of full load.

Sign-off
--------

``signoff run signoff/sauger_fpu.toml -j 8 --record`` on commit ``f0fe7ad``'s layout, 43
minutes: **SIGNOFF FAIL**, 23 checks passed, five failed, and ``levels`` open through the tile's
own OPEN. Its figures are in ``runs/signoff.csv``: setup -58.2 ps, hold -17.3 ps, 4,250.2 um2 of
the top's own cells, 668,231 um of wire, 145.5 mW at TT on the workload with the macros.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drc
     - pass on 129 of the die's 645 windows (the command's draw); 87,770 markers of 17 rules that
       stock blocks break too are not judged
   * - lvs
     - 6 of 7: 8 shorts, one a tile, where each tile drives its constant-0 flag outputs from one
       tie net (``scan_out_tied`` in the tile's netlist) and the top's netlist keeps the nets apart
   * - slack
     - setup -58.2 ps at SS (989 of 11,108 endpoints, the late issue ports); hold -17.3 ps at FF
       (45 endpoints, the worst the load ports into ``u_ldb.u_ram_3``'s write-data pins, an
       estimate), -0.07 ps at TT (one operand register)
   * - clocks
     - port skew 97.3 ps at SS against 55.6 (49 of 3,256 port registers, worst
       ``error_events[2]_reg`` at 534.8 ps against a mean of 437.5); clock slew 83.9 ps at TT
       against 60 (657 of 3,821 register pins: each lane clock gate, an ICGx4, drives its 32
       operand registers with no buffer below it)
   * - electrical
     - 18 pins over the 320 ps slew limit at SS, worst 356 ps at a placement buffer and 344 ps at
       the load buffer's clock-gate enable
   * - ir
     - VSS 3.24% (22.7 mV) at ``u_ldb.u_ram_3``, the east-most macro, against 2%; VDD within the
       bar
   * - mutants
     - pass; survivors listed by the command include the issue-control gate enable's reset term
       and the core reset in the buffer read valid, as in earlier runs
   * - design, bench, coverage, gatesim, equiv, rtl, structure, crossings, grid, macros, routing,
       power, parasitics, corners, placement, size, sdc, constrained, exceptions, goals
     - pass

The misses were written into ``signoff/pending`` while the run went on, so the run read the list
without them and counted them as failures. ``signoff run --only slack,electrical`` with the list
in place (its own ``--out``) then reported both checks open on those rows, with the same figures,
and ``--only lvs,ir,clocks`` reported all three open in the same way. A whole run with the list in
place would therefore end OPEN at the top only if nothing else moved; it was not repeated.

Open after this run
-------------------

Setup at the issue ports (a placement matter), the macros' hold and VSS feed, the port skew and
lane-gate slew of the top's clock tree, the tiles' tie cells, and the ECO's routing cost, each in
``signoff/pending`` or the README's open items.
