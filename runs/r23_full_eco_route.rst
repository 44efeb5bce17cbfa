R23: the top's ECO routed again along its global routes after DRT-1231
======================================================================

R23 is ``make signoff THREADS=14`` at ``f3b3a59`` in the clone and build folder of R22
(``/var/cache/sauger-r22``), started at 06:34. ``f3b3a59`` changes only ``flow/eco.tcl`` (a new
setting, ``eco_access_fallback``, whose default keeps the old behaviour) and the top's
``flow/sauger_fpu/eco_pre.tcl``. The tile's ECO stage ran again because ``flow/eco.tcl`` is one of
its inputs; it wrote a ``6_eco.odb`` with the same SHA-256 as R22's, so no later tile stage and no
top stage before the ECO ran again. Every figure here comes from R23's logs, stage reports,
sign-off reports and own-check logs.

What changed
------------

R22's ECO stopped four times with DRT-1231 (no access point) on scan pins that its log had not
named, and its answer, removing the named pin's net and routing again, found a new pin each time.
``signoff help closing`` (asap7, at 20,000 cells and more) reports for an ECO on a routed block
that removing every wire and keeping the guides took 20 minutes there and kept slack within 7 ps.
With ``eco_access_fallback all`` (the top's setting), the first DRT-1231 removes the wires of every
signal net, clock nets included, and the router runs once more along the global routes; a second
DRT-1231 would stop the stage. Since R22's route stage had left 28 violations after 20 iterations,
the ECO's full routing stops after 30 iterations and leaves what is left to sign-off's DRC
(``eco_violations_fatal 0``), as the route stage does.

The ECO
-------

The ECO's steps before routing repeated R22's exactly: -25.07 ps at SS on the route stage's
extraction, 161 threshold swaps and 56 cells added or resized by repair, 2 slews sized, 66 delay
cells for hold endpoints under 8 ps, and the nets of the 15 violation nets, 11,869 neighbouring
pins and the memories' 832 pins routed again. The router met DRT-1231 on the same pin as R22's
first attempt, ``operand[358]_reg/SE``, at the start of its first iteration. The stage then removed
the wires of all 29,915 signal nets and routed the top again:

.. list-table::
   :header-rows: 1

   * - Full routing in the ECO (10 threads)
     - Result
   * - violations after iterations 0 to 4
     - 25,199, 5,809, 5,346, 394, 76
   * - violations after iterations 5 to 29
     - 50, 50, 28, 27, 27, 27, 18, 15, 15, 15, 15, 15, 40, 31, 31, 31, 27, 27, 27, 27, 39, 39,
       31, 31, 31
   * - detailed routing time
     - 150 min (iterations 0 to 4: 67 min)
   * - wire by layer (um)
     - M2 88,735, M3 149,846, M4 99,057, M5 46,281, M6 64,360, M7 210,827
   * - extraction, worst setup and TNS at SS
     - -32.53 ps, -1,095.89 ps (R22's route stage: -31.3 ps, -6,043 ps)
   * - extraction, worst hold at FF
     - +5.43 ps
   * - stage time and peak memory
     - 161 min, 36.2 GB

No second DRT-1231 came. The 31 violations left lie on 11 north and south port nets
(``rf_add0_b[112]``, ``rf_add0_b[6]``, ``rf_add0_a[213]``, ``rf_add0_a[69]``, ``rf_add1_a[123]``,
``rf_fma0_a[105]``, ``rf_fma0_c[196]``, ``rf_fma0_c[4]``, ``res_fma0_data[113]``,
``ld_data[105]``, ``ld_data[136]``): 16 shorts on M6, 11 metal spacing on M7 and 4 cut spacing on
V6. Each such net runs over a tile row on M7 along the edge of a top supply strap: the
route of ``rf_add0_b[112]`` runs on the M7 track at x = 205.136 um, 0.062 um from the VDD
strap's edge at 205.058 um, where the tech LEF's M7 spacing table asks 0.072 um from a shape
wider than 0.032 um, for 48 um, and drops to M6 inside the tile's outline, where it meets the tile's
M6 strap. The M7 track pitch is 0.064 um and the straps (0.544 um) lie off that grid, so the
tracks next to each strap edge are unusable; the router kept these long wires there through its
iterations.

``r23_top_finished.png`` is the finished layout with the 31 violations of the ECO's report marked
(magenta: the long M7 runs over the tiles).

The finish
----------

The wire ECO stage was a pass-through (``layers_slack`` empty). The finish's threshold swap took
setup from -33.27 to -3.53 ps at SS (3,477 cells to SLVT, none put back for hold; endpoints under
zero 139 -> 5; the top's own SLVT share 17.1%), hold 5.22 -> 4.71 ps at FF; the hold swap found
no endpoint under 3 ps. The five endpoints left were operand registers of the FMA pipe 0 feeder
(``operand[10]``, ``[2]``, ``[16]``, ``[6]``, ``[5]_reg``), at the end of paths that were SLVT
throughout. 4 minutes.

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - R23
   * - tile sign-off
     - **SIGNOFF PASS**, 26 checks passed, setup +14.9 ps, hold +6.7 ps (17 min)
   * - top sign-off
     - **SIGNOFF FAIL**, 24 min: slack OPEN (setup -2.7 ps at SS on 1 of 11,188 endpoints,
       ``iss_fma0_src_a[3]`` to ``operand[10]_reg/D``; hold +4.9 ps at FF); routing, drc and lvs
       FAIL on the 11 nets above; every other check passes
   * - top: routing
     - 4 V6 cut spacing, 23 M7 metal spacing, 16 M6 shorts, 6 shorts to VDD or VSS
   * - top: drc (129 of the die's 645 windows)
     - 6 of M7.S.1 and 5 of V6.S.1-2-3, at the same nets
   * - top: lvs
     - 2 shorts: VDD to ``rf_add0_a[213]`` to ``rf_fma0_a[105]``, VSS to ``res_fma0_data[113]``
       to ``rf_add0_b[112]`` to ``rf_add1_a[123]``
   * - scan shift
     - PASS, 17,533 scan flops on 9 chains
   * - four-state reset
     - PASS, 2 of 2 bypass depths
   * - flat timing
     - **PASS**: setup tile +17.1, crossing +1.8, top +3.9 ps at slow; hold tile +6.7, crossing
       +3.9, top +4.2 ps at fast (R21: crossing -11.3, top -21.1 ps)
   * - targets
     - PASS, SLVT share 2.45% of all cells, gated flops 98.96%
   * - power ratios (estimates: the memories' model is typical only)
     - PASS, idle 7.12%, scalar 16.14%

The worst sign-off path (``timing/func/SS/setup.rpt``) runs from ``iss_fma0_src_a[3]`` through
the select buffers ``place4107``, ``place4106`` (BUFx6f) and ``place4105`` (BUFx12f, 91.6 ps) to
the AND-OR mux, all SLVT, into ``operand[10]_reg``, an RVT SDFHx1 whose setup time is 21.1 ps;
the clock path to it passes the lane gate of ``u_feed_fma0_a.g_lane[0]``.

The top's setup went from -26.6 ps (R21) to -2.7 ps and its flat timing passes. What is left is
the routing of 11 port nets and the one endpoint; R24 takes both on (``cffa924``).

Summary
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - tile: build (14 threads)
     - ECO again, the same database; nothing else ran
     - 11 min
   * - top: ECO (10 threads)
     - DRT-1231 once, then every signal wire removed and the top routed again; 31 violations
       after 30 iterations; -32.5 ps extracted
     - 161 min
   * - top: finish
     - threshold swap -33.27 -> -3.53 ps, hold 4.71 ps
     - 4 min
   * - top: sign-off (10 threads)
     - FAIL: setup -2.7 ps (1 endpoint), hold +4.9 ps, routing, drc, lvs on 11 nets
     - 24 min
   * - own checks (4 threads, beside)
     - all PASS, flat timing included
     - n/a
