R25: M7 track keepouts at the route stage, and the mended snapshot handshake
===========================================================================

R25 is ``make signoff THREADS=14`` in an empty build folder on a machine without earlier build
folders, started at 22:40 at ``117c740``. ``9ef751f`` (the AHB slave's six settling cycles after
``hresetn``) was committed before the top's synthesis read the RTL, and the later commits up to
``91cf855`` changed only documents, benches, the README and, in ``signoff/sauger_fpu.toml``, the
extra bench's plusargs and a waiver's reason, all before the top's sign-off read them. Every stage
input that the build recorded matches ``91cf855``. The tile's sign-off (23:09 to 23:26), whose
bench is the top-level bench on the whole RTL, read the RTL of ``9ef751f`` and the top-level
bench while its core-reset tests of the snapshot handshake were being added, before
``2f5d20e``; the tile's figures equal R23's. Every figure here comes from R25's logs, stage
reports, sign-off reports and own-check logs, apart from the one that names a probe.

What changed
------------

R23's routing, DRC and LVS faults at the top all lay on 11 port nets whose M7 wires ran on a track
within 0.072 um of a 0.544 um supply strap (the technology LEF's M7 spacing to a shape wider than
0.032 um). The straps lie off the 0.064 um track grid, so the global router counted those tracks
free. The route stage now blocks each such track before global routing
(``flow/sauger_fpu/route_pre.tcl``, ``flow/keepouts.tcl``): 345 blockages beside 109 M7 straps.
They stay through the timing ECO and the finish removes them before its checkpoint. A probe on
R25's ``3_pdn.odb`` placed and removed the 345 blockages and found none over a pin.

The register block's snapshot handshake changed (``117c740``, ``9ef751f``), so the top was built
from synthesis on. The tile's RTL did not change.

The top's stages
----------------

.. list-table::
   :header-rows: 1

   * - Stage (10 threads)
     - R25
     - R22/R23
   * - clock tree: worst setup at SS, hold at FF (placement parasitics)
     - -31.96 ps, -18.11 ps
     - n/a
   * - route: first global routes
     - -21.5 ps
     - -38.1 ps (R22)
   * - route: end of repair on global routes
     - +5.8 ps, hold +8.0 ps
     - +1.1 ps (R22)
   * - route: detailed routing violations after iterations 0 to 9
     - 21,753, 6,000, 5,352, 213, 34, 19, 18, 18, 1, **0**
     - 28 left after 20 (R22)
   * - route: extraction, setup at SS, TNS, hold at FF
     - -43.81 ps, -8,244 ps, +1.58 ps
     - -31.3 ps, -6,043 ps (R22)
   * - route: stage time, peak memory
     - 103 min, 26.8 GB
     - 120 min, 34.6 GB (R22)
   * - ECO: repair on its estimate
     - -38.74 -> -12.65 ps, 329 cells resized (234 threshold twins), 53 hold delay cells
     - -25.07 ps -> +0.03 ps (R22)
   * - ECO: detailed routing (10,336 neighbouring pins and 832 memory pins' nets)
     - 23,607, 5,810, 4,724, 201, 16, 15, 15, 2, **0**; no DRT-1231
     - DRT-1231, full routing, 31 left (R23)
   * - ECO: extraction, setup at SS, TNS, hold at FF
     - -41.77 ps, -1,162 ps, +7.12 ps
     - -32.53 ps, -1,096 ps, +5.43 ps (R23)
   * - ECO: stage time, peak memory
     - 77 min, 27.6 GB
     - 161 min, 36.2 GB (R23)
   * - finish: threshold swap
     - -42.60 -> -42.63 ps, 3,339 cells to SLVT, endpoints under zero 200 -> 59, hold 7.32 -> 2.56 ps
     - -33.27 -> -3.53 ps (R23)
   * - finish: LVT capture registers (first run in a stage)
     - 116 registers, -42.63 -> -27.82 ps, hold 2.56 -> 1.33 ps
     - n/a
   * - finish: hold swap
     - 1 cell, 2 endpoints left under 3 ps (``operand[2302]_reg/SI`` 1.33 ps, ``operand[924]_reg/SI`` 2.57 ps)
     - none under 3 ps (R23)

The threshold swap left the worst slack where it was because the worst path was SLVT throughout
already. The capture-register swap took 14.8 ps off it.

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - R25
   * - tile sign-off
     - **SIGNOFF PASS**, 27 checks passed, setup +14.9 ps, hold +6.7 ps (16 min)
   * - top sign-off
     - **SIGNOFF OPEN**, 28 checks passed, only slack open: setup -26.3 ps at SS on 26 of 11,194
       endpoints (TNS -191.2 ps), hold +1.3 ps at FF (31 min)
   * - top: routing, drc (the 129 of the die's 645 windows that the deck ran), lvs
     - **PASS** (R23: FAIL on the 11 port nets)
   * - scan shift
     - PASS, 17,536 scan flops on 9 chains
   * - four-state reset
     - PASS, 2 of 2 bypass depths
   * - flat timing
     - **FAIL**: setup tile +17.1, crossing +11.9, top -14.4 ps at slow; hold tile +6.7,
       crossing +9.9, top +1.3 ps at fast
   * - targets
     - PASS, 233,699 cells, SLVT share 2.62%, gated flops 98.94%
   * - power ratios (estimates: the memories' model is typical only)
     - PASS, idle 7.29%, scalar 16.26%

Excerpt of the top's ``release/summary.txt``::

    release build sauger_fpu         PASS  208 min
    release signoff sauger_tile      PASS  setup +14.9 ps, hold +6.7 ps, not passed: none, 16 min
    release signoff sauger_fpu       OPEN  setup -26.3 ps, hold +1.3 ps, not passed: slack, 31 min
    release flat timing              FAIL  slow setup_slack_top_ps -14.4;

The worst sign-off path (``timing/func/SS/setup.rpt``) runs from ``iss_fma1_src_c[3]`` through the
source decode and its select buffers to the protocol-error logic and ``error_events[2]_reg``.
Its clock hangs on the register block's subtree (``clkbuf_regs_0_core_clk``), below the clock
stage's delay buffer ``clk_port_early_4_buf``, and splits from the port budget's reference
register (``operand[256]_reg``) at ``clk_tree_buf``, 189 ps into the tree. At the late arrival,
its clock comes at 478.6 ps and the reference's at 515.1 ps, so it is 36.5 ps early (a probe on
R25's finished database, outside the flow). The setup check takes its early arrival for the
capture edge, 423.7 ps with the 5% derate and the early source latency, 91.4 ps before the
reference's late launch edge. On
placement parasitics the clock stage found groups of port registers early 37 times (20.1 to
71.3 ps before the mean), 19 of them directly below the subtree's buffers and 18 below an earlier
delay buffer, and put a BUFx4 in front of each. Of the six ``error_events`` registers, [2] and [5]
(+4.2 ps) have the least slack, both at 478.6 ps. The other 25 endpoints are operand registers
of the FMA1 c feeder (``operand[1420]_reg`` to ``[1438]_reg``, -16.6 ps at worst), where the select net's last wire into the AND-OR mux takes
most of 159 ps. The flat timing's worst top path is the same as the sign-off's.

What R25 shows: the keepouts took the top's routing to zero violations at the route stage and
after the ECO, and routing, DRC and LVS pass at sign-off for the first time since R21. The ECO met
no DRT-1231. Setup moved to other paths (R23: -2.7 ps on one endpoint). The register block's
subtree is the next step, at the clock stage.

``r25_top_finished.png`` is the finished top (``7_finish.def``), drawn by
``scripts/layout_picture.py``.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - tile: build (14 threads)
     - from synthesis, as R22
     - 29 min
   * - tile: sign-off (4 threads, beside)
     - PASS, +14.9 / +6.7 ps
     - 16 min
   * - top: build (10 threads)
     - routing clean at the route stage and after the ECO
     - 208 min
   * - top: sign-off (10 threads)
     - OPEN: setup -26.3 ps (26 endpoints), hold +1.3 ps; every other check passes
     - 31 min
   * - own checks (4 threads, beside)
     - scan, reset, targets and power PASS; flat timing FAIL (top -14.4 ps)
     - n/a
   * - whole run
     - 22:40 to 03:14
     - 4 h 34 min
