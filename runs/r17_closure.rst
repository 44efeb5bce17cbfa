R17: the top's ECO routed to the end, and sign-off at -26.6 ps
==============================================================

R17 is ``make signoff THREADS=14`` at commit ``ff3f52e``, run from 12:04 to 14:12 in the build
folder of R16 (a clean clone's build of ``f399f48`` with the top's route stage of ``a4cdb2c``).
The Makefile reruns a stage only when the content of its inputs changes: ``ff3f52e`` changes
``flow/eco.tcl`` and the top's ``flow/sauger_fpu/eco_pre.tcl``, so the tile's ECO ran again and
wrote a database identical to R16's (same SHA-256), after which nothing of the tile ran again; at
the top every stage up to routing was R16's, and the ECO, the finish, both sign-offs and the own
checks ran. A clean clone at ``ff3f52e`` builds the same stages from the same inputs; that was not
run. Every figure here comes from R17's logs, reports and sign-off report, or from the probes
named below.

Run
---

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - build ``sauger_tile`` (its ECO again, 14 threads)
     - database identical to R16's; finish and views not rerun
     - 7 min
   * - sign-off ``sauger_tile`` (4 threads, beside the top)
     - **SIGNOFF PASS**; setup +14.9 ps (SS), hold +6.7 ps (FF), as in R14 and R16
     - 14 min
   * - top: ECO (10 threads)
     - read -54.1 ps; repair -37.2 ps on its estimate (949 cells resized, 635 of them threshold
       twins); 68 hold chains; detailed routing clean after 7 iterations (79 min), no DRT-1231;
       extraction -52.0 ps, TNS -5,731 ps, hold -1.6 ps (FF)
     - 83 min, peak 27.4 GB
   * - top: finish (threshold swap, fill, GDS)
     - 3,792 cells to SLVT, -53.8 -> -27.3 ps on 539 -> 220 endpoints; hold -0.59 ps at FF
       unchanged (the swap put no cell back)
     - 4 min
   * - sign-off ``sauger_fpu`` (10 threads)
     - **SIGNOFF FAIL**, 27 checks passed, slack failed: setup -26.6 ps at SS (210 endpoints,
       TNS -1,877 ps), hold -0.08 ps at FF (1 endpoint)
     - 22 min
   * - own checks (4 threads, beside)
     - scan, four-state reset, targets and power ratios pass; flat timing fails (below)
     - 
   * - whole run
     - 
     - 2 h 08 min

The ECO's routing
-----------------

R16's ECO had stopped twice in the detailed router's third iteration with DRT-1231, on
``u_ldb.u_ram_3.u_macro/rdata_out[11]`` and then ``rdata_out[12]``. A probe ran R16's ECO up to
its routing (2 threads, ``6_route.odb`` of R16) and listed, for the east memory's pins, whether
the ECO routed their nets again and where their loads sit: no new, resized or delay cell lies
within 1 um of any macro, the loads of every read-data net (ten AO21 cells each, from 73 um west
of the memory to 11 um east of it) stayed in place, and 40 of the 64 read-data nets were routed
again as the nets of neighbouring cells, while ``rdata_out[11]`` and ``rdata_out[12]`` kept their wires. In the
router's source (the worker's net setup), a pin enters a routing window where the net's kept
wires end on it, and the worker stops with DRT-1231 when none of that pin's access points of the
present run lies inside the window; a memory pin's kept wire can end where this run's pin access
puts no point. That is the reading from the source; the access points of R16's two runs were not
compared.

``ff3f52e`` therefore routes the memories' nets again with the ECO's nets whenever the ECO routes
(``eco_reroute_masters``, 832 pins and 593 nets at the top), and a DRT-1231 on any macro's pin now
clears the wires of every net on that macro before the retry, not only the named pin's. R17's
detailed routing ran its seven iterations (28,957 violations after the first, 0 after the
seventh) without DRT-1231 and without a retry. One run does not show that the error cannot come
back.

Setup
-----

.. list-table::
   :header-rows: 1

   * - Figure (SS, top)
     - R14
     - R17
   * - Route stage's extraction
     - -64.5 ps
     - -52.8 ps (R16's stage)
   * - ECO's repair, on its estimate
     - -11.1 ps (clones and buffers)
     - -37.2 ps (sizing and threshold swaps alone)
   * - ECO's extraction after routing
     - -89.2 ps
     - -52.0 ps, TNS -5,731 ps
   * - Finish's threshold swap
     - -45.4 ps
     - -27.3 ps
   * - Sign-off
     - -45.6 ps, 192 endpoints
     - **-26.6 ps, 210 endpoints, TNS -1,877 ps**

The sizing-only ECO kept the extracted parasitics of every net that it did not rewire, so its
routed result (-52.0 ps) stayed near its start (-54.1 ps) instead of falling to -89.2 ps as the
clones of R14 did; but it did not keep its own estimate of -37.2 ps either, since the nets of
7,840 rerouted cells and neighbours took new routes (the worst path after the ECO ran through a
BUFx3, ``place4785``, of 165 ps). The finish's threshold swap then found far more to take than in
R14, 3,792 cells, and stopped at -27.3 ps with the worst paths SLVT throughout. Sign-off read
-26.6 ps.

The worst path (sign-off, ``timing/func/SS/setup.rpt``; the same path in the finish's report)::

   512.63 ^ u_issue.g_fma_control[1].long_path_reg/CLK   reference register (budget's clock)
  1067.63 ^ input external delay                        555 ps issue budget
  1120.96 ^ iss_fma1_src_b[2] (in)                      53.33 ps of input wire
  1197.78 v _25789_/Y (AND2x4_ASAP7_75t_SL)            select decode
  1345.11 v place4788/Y (BUFx12f_ASAP7_75t_SL)         119.74 ps with its wire
  1449.20 v _26586_/Y (AO222x2_ASAP7_75t_SL)
  1509.82   data arrival time
  1537.09 ^ operand[1060]_reg/CLK
  1482.56   data required time (35 ps uncertainty, 19.53 ps setup)
   -27.26   slack (VIOLATED)

The common clock path from the port to ``clkbuf_0_core_clk`` takes 215.8 ps on the launch side and
191.2 ps on the capture side: these paths get no reconvergence credit (the port budget's reference
pin), so 24.6 ps of each is derate on a shared path.

Hold
----

Sign-off read -0.08 ps at FF on ``rf_add0_b[117]`` to ``operand[1909]_reg/D``, the only endpoint
under zero, and 1.4 to 2.7 ps on ``operand[1577]``, ``[611]``, ``[1645]`` and
``u_ldb.request_entry[38]``. The ECO had placed chains for every endpoint under 8 ps on its view
(68), and ``operand[1909]_reg`` was not among them: the ECO's view of input hold was about 8 ps
better than the final layout's. The ECO's hold margin is now 15 ps (``9c4adff``); R18 runs it.
At TT hold passes at +5.2 ps.

Other checks
------------

Port skew 36.2 ps at SS (bar 55.6 ps; R14 39.8 ps), 0 of 3,257 port registers over; slews pass
(worst ``place4489/Y`` 304.1 ps against 320 ps); IR drop VDD 1.34% and VSS 1.44% at the east memory
(bar 2%); DRC, LVS (metal traced to pins), routing, clocks, mutants (29 of 30, control 75% by the
main bench) pass. Targets: 233,631 cells (8 x 25,271 tile cells and 31,463 top cells), SLVT share
2.92%, gated flops 98.96%. Power ratios (estimates): idle 7.25%, scalar 16.24%.

Flat timing (``scripts/flat_timing.sh``, 4 threads): tile +17.1 ps setup and +6.7 ps hold; top
setup -21.1 ps; the crossing from the issue control into the tiles -11.3 ps at SS (R14 -7.7 ps);
top hold -0.9 ps at FF; crossing hold +9.8 ps. The crossing was not examined in R17.

Probe: useful skew at the operand lane gates
--------------------------------------------

On R16's routed database and extraction (1 thread), 1,447 endpoints failed setup under 141 clock
drivers, which clock 2,023 of the top's 3,821 registers. A BUFx2 (about 25 ps at SS) put before
the clock pin of each of the 117 lane gates whose registers fail and whose launched paths keep at
least 55 ps took TNS from -17,389 to -11,300 ps and 1,447 to 1,183 failing endpoints, but the worst
slack from -54.1 to -60.6 ps, and hold from -1.4 to -7.4 ps (47 endpoints under zero). Up to two
cells (131) read -61.6 ps, TNS -9,766 ps and hold -14.0 ps. The port budgets count from the mean
clock arrival of all the top's registers, and delaying half of them moved that mean by 14.1 ps
(479.1 -> 493.2 ps at SS), so the reference register moved with them: the delayed registers
gained about 11 ps and every other port path lost 14 ps. Useful skew at the lane gates is not
taken further.

Picture
-------

``r17_top_final.png`` is the finished top (``7_finish.def``), drawn by
``scripts/layout_picture.py``.

Hand-off (``make handoff``)
---------------------------

``make handoff THREADS=4 HANDOFF_RUN=R17`` ran at 15:26 in a clone at ``ff3f52e`` whose
``build`` was R17's build folder, while R18's ECO ran there (it had not yet reached the files that
the hand-off reads). The top's databases are R17's, judged by R17's sign-off; the tile's are the
same databases that R16 and R17 built, judged by the tile's sign-off that R18 ran at 14:28 UTC
(PASS), since R18's run replaced R17's tile report. ``build/handoff/summary.txt``:

.. code-block:: text

   sauger_tile handoff PASS: 18 files, verdict of its sign-off PASS
   sauger_fpu typical Liberty OPEN: flow/sauger_fpu/settings.tcl gives the tiles and the memories no typical view
   sauger_fpu handoff PASS: 14 files, verdict of its sign-off FAIL

The top's read-back timed setup -26.6 ps at SS and hold -0.1 ps at FF, as sign-off did. Its port
groups at SS, the block's own timing against its SS Liberty model (ps):

.. code-block:: text

   group           ports   own setup  no derate      model    own hold  no derate      model
   iss_input          96       -26.6       41.2       -3.8        11.8       65.1       54.9
   ld_input          271        -0.6       66.5       30.5        45.6      102.8       87.2
   rf_input         2560       128.1      189.1      153.7        11.0       66.1       52.3
   res_output       1216       112.5      134.5      135.1       139.1      146.9      150.3

The release 1.0 views (R13) stay the ones that ``doc/integration.rst`` describes; R17's are not a
release.

Release bars at the tile (``signoff run --release``)
----------------------------------------------------

``signoff run signoff/sauger_tile.toml --release -j 4 --out build/signoff_release/sauger_tile``
on the same tile databases (clone at ``ff3f52e``, 15:39 to 16:04):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 961 s
           fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)
   SIGNOFF FAIL sauger_tile (not signed off): 26 passed; failed: mutants

As in R13: at a release only the design's own bench counts, and without the clock-gate enable
checker, which runs in an extra bench, seven control mutants on stage clock-gate enables survive
(for example ``'!gate_en' stuck at 0`` in ``u_add_odd.u_gate_a2.enable``). The release run of the
top was not made; its slack fails anyway.
