R13: the first ``make signoff`` from a clean checkout, and the trials that followed it
======================================================================================

R13 is ``make signoff THREADS=14`` run in a fresh clone of commit ``a5a778d`` with an empty build
folder (started 17:55, ended 21:29, 3 hours 34 minutes). Every figure in R13's own sections was
read from its databases, reports and logs; the trials R13b and R13c ran from its databases with
later flow changes and are marked as such.

Run
---

``make signoff`` built the tile on 14 threads, signed it off on 4 threads beside the top's build on
10, and ran the project's own checks on 4 threads beside the top's sign-off on 10.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - build ``sauger_tile`` (synthesis to GDS and views)
     - done
     - 27 min
   * - sign-off ``sauger_tile``
     - **SIGNOFF PASS**, 26 passed; setup +14.9 ps (SS), hold +6.7 ps (FF)
     - 15 min
   * - build ``sauger_fpu`` (synthesis to GDS, timing ECO included)
     - done
     - 151 min (routing 79, ECO 54)
   * - sign-off ``sauger_fpu``
     - **SIGNOFF OPEN**, 25 passed; open: slack, clocks, electrical (all on the pending list)
     - 24 min
   * - scan shift (``scripts/check_scan.sh``)
     - PASS: 9 chains, 17,533 flops, every one shifted in the finished top
     - 10 min
   * - four-state reset (``scripts/check_reset_x.sh``)
     - PASS at ``BYPASS_DEPTH`` 1 and 2, through a reset of each domain in traffic
     - 1 min
   * - flat timing (``scripts/flat_timing.sh``)
     - FAIL: top setup -54.6 ps at SS; tile +17.1, crossing +2.3; hold tile +6.7, crossing +9.2,
       top +2.1 ps at FF
     - 4 min
   * - targets (``scripts/check_targets.py``)
     - PASS: SLVT share 2.40%, gated flops 98.96% (17,350 of 17,533), 233,120 cells
     - under 1 min
   * - power ratios (``scripts/power_activity.sh``)
     - PASS (estimates): idle 6.65 mW, 7.05% of full load; scalar 15.17 mW, 16.08%; full load
       94.32 mW of standard cells at SS; the memories' 19.9 mW beside them
     - 22 min

``make`` ended with exit status 1, since flat timing failed and the top's sign-off is OPEN;
``build/release/summary.txt``:

.. code-block:: text

   release build sauger_tile        PASS  27 min
   release build sauger_fpu         PASS  151 min
   release signoff sauger_tile      PASS  setup +14.9 ps, hold +6.7 ps, not passed: none, 15 min
   release signoff sauger_fpu       OPEN  setup -48.1 ps, hold -4.8 ps, not passed: slack clocks electrical, 24 min
   release scan shift               PASS  scan flops: 17533, on a chain 17533, off every chain 0
   release four-state reset         PASS  2 of 2 bypass depths
   release flat timing              FAIL  slow setup_slack_top_ps -54.6;
   release targets                  PASS  slvt_cell_share 0.0240; gated_flop_share 0.9896;
   release power ratios             PASS  idle_power_ratio 0.0705; scalar_power_ratio 0.1608;

The sign-off runs ran in the clone, which has no locked limits beside it, so ``lock`` reads N/A
there; ``signoff lock`` passes in the project's own checkout. The tile's build repeats R11 exactly:
the same figures to the last digit (setup 14.899 ps, hold 6.674 ps, 25,271 cells, 108,228 um of
wire). The tile's views give an insertion of 209.5 ps at SS, 122.8 ps at FF and 154.3 ps at TT.

Top sign-off (R13)
------------------

Read from ``build/signoff/sauger_fpu/report.json``:

.. code-block:: text

   OPEN  slack        33 of 36 items passed
     setup/func/SS  -0.048063 ns, iss_fma0_src_c[3] to operand[656]_reg/D; 391 of 11188 endpoints miss
     hold/func/FF   -0.004787 ns, rf_fma0_c[106] to operand[618]_reg/D; 14 of 11185 endpoints miss
   OPEN  clocks       14 of 16 items passed
     port_skew/func/SS/core_clk  0.089077 ns (at most 0.05555), u_result.g_fma[1].u_pipe.g_stage[1].stage_valid_reg/CLK
                                 at 0.3837, mean 0.4728; 18 of 3257 port registers over
     port_skew/func/TT/core_clk  0.062183 ns; 10 of 3257 port registers over
   OPEN  electrical   11 of 13 items passed
     slew/func/SS   2 pins over; worst place4479/Y 0.3388 ns (at most 0.32), place4483/Y 0.3306 ns
   SIGNOFF OPEN sauger_fpu (not signed off): 25 passed; open: slack, clocks, electrical

Against R11a: setup -95.3 to -48.1 ps, slews 54 to 2 pins, and the verdict FAIL to OPEN (every miss is now on
the pending list); hold -1.5 to -4.8 ps (1 to 14 endpoints); port skew unchanged (89.7 to 89.1 ps).
VSS and VDD drop 1.44%, 30,952 placed top cells, SLVT 2.40% over both levels, the outline 62,270.6
um2 (goal met), DRC and LVS clean, mutants 29 of 30 and control 20 of 20 (75% by the main bench
alone).

Where the top's setup goes
--------------------------

The fanout cap of 64 at placement (R12p) removed the ``ld_entry[0]`` miss: one path from
``ld_entry`` is left, at -28.5 ps on the route stage's extraction. What remains is the issue
ports. On the route stage's extraction (``6_route.odb`` with its SPEF, an OpenROAD session with the
SDC read between two SPEF reads) 1,254 endpoints missed, led by ``iss_fma0_src_c`` (210 endpoints,
-74.1 ps) and ``iss_add1_src_a`` (224, -55.1 ps); the ECO took -75.1 to -74.3 ps (repair_design only,
no setup repair at the top) and the finish's threshold swap to -48.6 ps (3,406 cells to SLVT).

The worst path, read there: the issue port (68 ps of input wire, 145 ps of slew), its input buffer
and six levels of select decode to ``place4174`` (BUFx6f, 60 loads, 56.5 fF), then 155 ps through
the AO22 at the far end of that net, of which 86 ps is wire; the reference register's clock path
(useful skew, 503.4 ps at SS) and the capture lane's (444.9 ps after the 5% derates) leave 440 ps
for the port-to-register logic, and it took 514 ps.

Over the 400 worst paths, the largest single wire delay on each path, by the fanout of that net:

.. list-table::
   :header-rows: 1

   * - Fanout of the net
     - Paths
     - Largest wire delay (ps)
     - Mean (ps)
   * - 48 to 63
     - 29
     - 85.7
     - 83.7
   * - 32 to 47
     - 74
     - 58.0
     - 44.1
   * - 16 to 31
     - 7
     - 32.4
     - 28.1
   * - under 16
     - 290
     - 58.6
     - 34.8

So the select nets with more than 32 loads carry the longest routed wires on the worst paths, as
the ``ld_entry[0]`` net did in R11a at 127 loads; placement and global routing estimate them on the
kit's blended wire resistance and do not see it.

Port skew
---------

Read from R13's ``5_cts.odb`` on placement parasitics (the registers' mean 497.5 ps at SS): 18 port
registers of the ungated tree sit 52 to 80 ps before the mean, such as ``add_valid[1]_reg``,
``ld_ready_reg``, ``u_ldb.request_release_reg`` and ``u_result.g_fma[1].u_pipe.g_stage[1].stage_valid_reg``
on ``clkbuf_3_2_0_core_clk_regs`` (4 registers, -80 ps), ``res_*_valid_reg`` on
``clkbuf_3_1_0_core_clk_regs`` (6, -76 ps) and the error and event registers on a split leaf (8,
-52 ps). Sign-off's 18 registers over the bar are these. The tree stage's port-register balance
had seen them within 20 ps; a trial of the same move at the end of the stage's repair, before the
stage's legalization, saw them at -54 ps at most; after the legalization (9.4 um of average
displacement, setup -18 to -32 ps and hold +8 to -12 ps in that trial) they read -80 ps. So the
move belongs after the legalization.

R13b (trial, flow of ``afa394e``, CTS only, from R13's ``4_place.odb`` on 4 threads): the top's
clock stage legalizes, then moves each early group of ungated port registers onto a delay buffer
of its own, and legalizes again. Three rounds moved 7, 3 and 1 groups, and the port registers'
offsets from the mean went from -80.4..+36.2 ps to -32.2..+35.9 ps (bar 55.6 ps). The same run's
routing was stopped after 25 minutes when memory ran short beside R13's ECO (the two took 46 of
47 GB); no routed figure was taken from it.

R13c (trial, fanout cap of 32 at the top's placement with the clock-stage change, from R13's
``3_pdn.odb``; placement and clock tree on 4 threads, routing on 8): placement found 211 fanout
violations and added 288 buffers (placement TNS -91 ps, against -0.6 ps in R13); the clock stage's
early-register move took three rounds (7, 3 and 2 groups) and left the port registers' offsets at
-23.0..+34.6 ps at placement parasitics (R13: -80.4..+36.2). On the global routes, before the
route stage's repair, the worst setup read -72.2 ps against R13's -107.1 ps at the same point;
the repair then added 180 buffers in 106 nets for 127 slews (R13: 78 in 58) and 362 hold buffers
(R13: 1). Read on the route stage's extraction (``6_route.odb`` with its SPEF, the SDC between two
SPEF reads), against R13's routing read the same way:

.. list-table::
   :header-rows: 1

   * - Figure
     - R13 (cap 64)
     - R13c (cap 32)
   * - Setup endpoints missing at SS
     - 1,254
     - 1,052
   * - Worst setup (ps)
     - -74.1 (``iss_fma0_src_c``)
     - -69.5 (``iss_add1_src_b``)
   * - ``iss_fma0_src_c`` / ``iss_add1_src_a`` / ``iss_fma0_src_b`` (ps)
     - -74.1 / -55.1 / -50.3
     - -35.9 / -29.5 / -22.2
   * - ``iss_add1_src_b`` (ps)
     - -37.5
     - -69.5
   * - Port registers' clock offsets at SS (ps)
     - -80.4..+36.2 (placement parasitics)
     - -32.0..+41.5

So the clock-stage change holds through routing (bar 55.6 ps), and the cap of 32 helps most
issue-port groups and hurts one, whose cause was not read. The cap of 32 went into the flow
after this trial (``flow/sauger_fpu/place_global.tcl``); R13c had no ECO, finish or sign-off.

Hand-off (``make handoff``)
---------------------------

``make handoff THREADS=4`` in the same clone, from the databases that R13's sign-off judged (the
hand-off compares their hashes with the sign-off reports): the tile 18 files and the top 14, each
read back once (``build/handoff/summary.txt``):

.. code-block:: text

   sauger_tile handoff PASS: 18 files, verdict of its sign-off PASS
   sauger_fpu typical Liberty OPEN: flow/sauger_fpu/settings.tcl gives the tiles and the memories no typical view
   sauger_fpu handoff PASS: 14 files, verdict of its sign-off OPEN

The manifest names the clone's state as "commit a5a778d with uncommitted changes": the one
uncommitted file there was ``runs/signoff.csv``, which the sign-off runs' ``--record`` wrote. The
top's read-back timed setup -48.1 ps at SS and hold -4.8 ps at FF, as sign-off did. The top's SS
Liberty against the top's own timing by port group is in ``doc/integration.rst``.

Release bars (``signoff run --release``)
----------------------------------------

Run in the same clone with ``--out build/signoff_release/LEVEL``:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1265 s
           fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)
   SIGNOFF FAIL sauger_tile (not signed off): 26 passed; failed: mutants

At a release only the design's own bench counts for the mutants; the clock-gate enable checker,
which binds into the design, runs in an extra bench (the bench may not reach inside the design),
and without it 7 control mutants on stage clock-gate enables survive.

.. code-block:: text

   FAIL  slack        33 of 36 items passed
   FAIL  electrical   11 of 13 items passed
   FAIL  clocks       14 of 16 items passed
   PASS  mutants      2 of 2 items passed, 3846 s
   FAIL  levels       0 of 1 items passed
           fail sauger_tile: build/signoff_release/sauger_tile/report.json says FAIL
   SIGNOFF FAIL sauger_fpu (not signed off): 25 passed; failed: slack, clocks, electrical, levels

At a release the pending list does not excuse a miss, so the top's open setup, hold, slew and
port-skew items fail, and its levels check fails on the tile's release verdict. The top's
mutants pass at the release bars by its own bench alone.

Not run
-------

No ECO, finish or sign-off of a top with the clock-stage change of ``afa394e`` (R13b) or with the
fanout cap of 32 (R13c); the figures of those trials are placement, clock-tree and global-route
figures only, and R13c's extraction is the route stage's.
