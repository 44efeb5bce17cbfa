R26: a plain ``make signoff`` from a clean checkout
=================================================

R26 is ``make signoff``, with no ``THREADS`` given, in a fresh clone of ``7b0acb6`` with an empty
build folder on a machine without earlier build folders, started at 21:19. Since ``7b0acb6`` the
release run takes 14 threads unless ``THREADS`` is given on the command line or in the
environment, and its side threads follow its thread count (``flow/release.mk``); before it, a
plain ``make signoff`` stopped at its settings check, since the Makefile's default of 4 threads
left the top none beside the 4 side threads. The stage inputs are those of ``91cf855``, as in R25:
the commits since changed only documents, the pending list's text, the release target and the
test driver. Every figure
here comes from R26's logs, stage reports, sign-off reports and own-check logs.

The thread plan that the run printed first (``build/release/threads.txt``)::

    release threads 14: tile build 14, top build and sign-off 10, tile sign-off and own checks 4 beside them

These are the counts of R25 (``make signoff THREADS=14``).

Result
------

Every stage figure that R25's record gives came out the same in R26, and so did every figure that
the two sign-off runs wrote to ``runs/signoff.csv`` (the file is unchanged by R26's
``--record``). The layout picture ``r26_top_finished.png`` (``scripts/layout_picture.py`` on the
finished top's ``7_finish.def``) is byte for byte the same as ``r25_top_finished.png``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R26
     - R25
   * - top route: extraction, setup at SS, hold at FF
     - -43.81 ps, +1.58 ps
     - the same
   * - top ECO: repair on its estimate from
     - -38.74 ps
     - the same
   * - top ECO: detailed routing violations by iteration
     - 23,607, 5,810, 4,724, 201, 16, 15, 15, 2, **0**; no DRT-1231
     - the same
   * - top ECO: extraction, setup at SS, hold at FF
     - -41.77 ps, +7.12 ps
     - the same
   * - top stage times: route, ECO, finish; peak memory
     - 88, 75, 5 min; 27.8 GB (ECO)
     - 103, 77 min; 27.6 GB
   * - tile sign-off
     - **SIGNOFF PASS**, 26 passed, setup +14.9 ps, hold +6.7 ps (16 min)
     - PASS, +14.9 / +6.7 ps
   * - top sign-off
     - **SIGNOFF OPEN**, 27 passed, only slack open: setup -26.3 ps at SS on 26 of 11,194
       endpoints (TNS -191.2 ps, ``iss_fma1_src_c[3]`` to ``error_events[2]_reg/D``), hold
       +1.3 ps at FF; routing, drc, lvs, clocks, coverage and mutants pass (32 min)
     - OPEN, the same figures
   * - scan shift
     - PASS, 17,536 scan flops on 9 chains, none off a chain
     - the same
   * - four-state reset
     - PASS, 2 of 2 bypass depths
     - the same
   * - flat timing
     - **FAIL**: setup tile +17.1, crossing +11.9, top -14.4 ps at slow; hold tile +6.7,
       crossing +9.9, top +1.3 ps at fast
     - the same
   * - targets
     - PASS, 233,699 cells, SLVT share 2.62%, gated flops 98.94%
     - the same
   * - power ratios (estimates: the memories' model is typical only)
     - PASS, idle 7.29%, scalar 16.26%
     - the same

The verdict lines count 26 passed checks at the tile and 27 at the top. R25's record gives 27
and 28 for the same verdicts and figures; R25's logs are not kept, so the difference of one was
not traced.

``build/release/summary.txt``::

    release build sauger_tile        PASS  31 min
    release build sauger_fpu         PASS  192 min
    release signoff sauger_tile      PASS  setup +14.9 ps, hold +6.7 ps, not passed: none, 16 min
    release signoff sauger_fpu       OPEN  setup -26.3 ps, hold +1.3 ps, not passed: slack, 32 min
    release scan shift               PASS  scan flops: 17536, on a chain 17536, off every chain 0
    release four-state reset         PASS  2 of 2 bypass depths
    release flat timing              FAIL  slow setup_slack_top_ps -14.4;
    release targets                  PASS  slvt_cell_share 0.0262; gated_flop_share 0.9894;
    release power ratios             PASS  idle_power_ratio 0.0729; scalar_power_ratio 0.1626;

make exited with 2, as the release target does unless every line passes: the top is not signed
off. The misses are the two rows of ``signoff/pending``: the top's setup at SS (-26.3 ps) and
flat timing's top setup (-14.4 ps). No limit was eased and no check removed.

What R26 shows: a plain ``make signoff`` from a clean checkout builds and signs off both levels
and repeats R25 exactly at the same thread counts. The whole run took 4 hours 25 minutes (21:19
to 01:45). A CI run of ``.ci/run`` at ``d6690c8`` in a clean clone with an empty HOME shared the
machine with the top's build (21 passed, 0 failed, 28 minutes 25 seconds), and the top's build
took 192 minutes against R25's 208.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - tile: build (14 threads)
     - from synthesis
     - 31 min
   * - tile: sign-off (4 threads, beside)
     - PASS, +14.9 / +6.7 ps
     - 16 min
   * - top: build (10 threads)
     - routing clean at the route stage and after the ECO
     - 192 min
   * - top: sign-off (10 threads)
     - OPEN: setup -26.3 ps (26 endpoints), hold +1.3 ps; every other check passes
     - 32 min
   * - own checks (4 threads, beside)
     - scan, reset, targets and power PASS; flat timing FAIL (top -14.4 ps)
     - n/a
   * - whole run
     - 21:19 to 01:45
     - 4 h 25 min
