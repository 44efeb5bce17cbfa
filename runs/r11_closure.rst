R11: closure pass on both levels
================================

R11 rebuilds both levels with the closure fixes: the tile from its clock tree, the top from
synthesis. Figures are at SS with 5% derates and 35 ps uncertainty, hold at FF, unless a
line says otherwise. The analysis runs named below were made on copies of R10b's databases.

Why
---

R10b signed off OPEN at the top on setup (-49.7 ps, the issue ports), input hold (-8.0 ps at FF),
seven slews and the east macro's VSS drop (2.53%), and flat timing missed across the tile
boundary by 64.4 ps. Each miss was split to its cause before anything was changed.

Causes and fixes
----------------

**Issue-port setup.** On R10b's worst twenty paths (all ``iss_fma1_valid`` into fma1_a lane 0)
the data path took 72.5 ps of port wire, 63.3 ps of input buffers, 55.0 ps for the AND4 that
qualified the select with the issue valid, 200 ps of select fan-out over 216 um of spine and
65 ps of AND-OR mux. On the clock side the reference register launched at 494.5 ps (late) and
the lane's registers captured at 417.4 ps (early): 57.5 ps of derate and 19.6 ps of real skew,
with no reconvergence credit for the 21 ps of common trunk, because the input delay has a
reference pin. Fixes in this run:

* RTL: the operand selects decode the source field alone (design review row 21). The lane gates
  still load only an accepted, used operand. The valid arrived 14.2 ps after the latest decoded
  source bit at that AND4.
* Useful skew (``flow/sauger_fpu/cts_repair.tcl``): each lane gate that still misses setup from
  an issue port after the clock-tree stage's repair gets one 24 ps delay buffer, while its
  registers stay within 40 ps after the mean. A trial that took every gate within 25 ps of a miss
  skewed 68 gates, moved the registers' mean 12 ps later, and cost the other ports' worst path
  25 ps, so only misses are taken.

**Crossing into the tiles and the tile's views.** The tile's Liberty view was 75.6 ps optimistic
on the worst crossing path. ``write_timing_model`` sets the derates aside (41.5 ps on that path)
and writes one setup value for an ideal edge at the pin, where the spine delivers a 211 ps slew
(39.0 ps). ``flow/views.tcl`` now re-times every input with the derates on at input transitions
of 0 to 320 ps and writes setup and hold as tables of the pin's transition, with the clock pin at
the top's tap transition. On R10b's layout the top then read the 14 worst crossing paths within
1.6 to 2.4 ps of flat timing (R10b's view: +10.1 ps on the path that flat timing read at -64.4
ps). The top's repair now sees these paths. The registers that launch into the tiles or capture
from them also join the port registers in the tree's balance.

**Hold on the input ports.** Every stage after the clock tree now reads its parasitics (placement
estimates, or the routes' SPEF) before the SDC, so the reference register is picked on wires.
The clock-tree and route stages keep the M5 clock estimate after the SDC re-sources the kit's wire
resistance. The timing ECO is a make stage at both levels and passes a clean routing through.

**Slews.** The top routes its repaired netlist afresh (its incremental router had failed), so the
final global routes took other paths than those that ``repair_design`` saw. The route stage now
runs ``repair_design`` once more on the final global routes: in R11 it found 18 slew violations
there and added 6 buffers before detailed routing.

**VSS drop at the macros.** The spine's M7 straps repeat every 10.6 um per rail, and each 8.36 um
macro held one VDD M7 strap and no VSS strap, so VSS current ran along the thin M6 straps. Each
macro now stands midway between a VSS and a VDD bump in its column's east half, and its macro
grid has two M7 straps per rail. A PSM drop estimate (sign-off's resistances, sources and R10b's
instance power; it read 17.56 mV on R10b where sign-off read 17.69 mV) gave 2.48% -> 1.38% VSS
and 1.30% VDD on the placed layout.

Tile (flow of commit ``1164b12``)
---------------------------------

The tile was rebuilt from its clock tree (``make views-sauger_tile THREADS=8``): clock tree 63 s,
route 21 minutes, ECO 10 minutes, finish 66 s, views of the three corners side by side. Its
first try stopped in the ECO with DRT-1231 (``res_add_data[55]_reg/D`` had no access point after
three delay cells were legalized next to it, on a net the ECO had not touched); the ECO now
routes the nets of every cell within 1 um of a new cell again (216 pins in the rerun), and the
rerun routed clean. The ECO put 2 delay cells before the two hold endpoints under 5 ps.

``signoff run signoff/sauger_tile.toml -j 3 --record``: **SIGNOFF PASS**, 27 checks passed.

.. list-table::
   :header-rows: 1

   * - Tile
     - R09
     - R11
   * - Verdict
     - OPEN (control mutants)
     - PASS
   * - Setup at SS / hold at FF (ps)
     - +16.5 / +4.8
     - +14.9 / +6.7
   * - Mutants, all / control
     - 28 of 30 / 13 of 20
     - 29 of 30 / 20 of 20 (extra bench)
   * - Placed cells / cell area (um2)
     - 25,266 / 3,184
     - 25,271 / 3,184
   * - Power at TT (mW), static drop
     - 11.83, 0.26%
     - 11.83, 0.26%

The control mutants are caught by the clock-gate enable checker, which runs in a sign-off extra
bench because the main bench may not reach inside the design. An extra bench does not count at a
release, where the main bench alone catches 12 of the 20 (60%, bar 70%).

The views of this tile were written with the SPEF read before the SDC, whose ``set_load`` OpenSTA
then times wrongly: their clock-to-output arcs are about 27 ps slow. On R10b's tile,
``res_add_data[0]`` at the smallest load reads 377 ps written that way and 350 ps with the SPEF
read again after the SDC (343 ps in R10b's own view, whose clock pin had an ideal edge). The top of R11 was built and signed off
with these views, which is pessimistic on the tile's outputs only. The views step reads the
SPEF again after the SDC since commit ``6eb326f``; the tile's views were not written again.

.. image:: r11_tile_routed.png
   :width: 100%

Top (flow of commit ``8914f98``)
--------------------------------

The top was rebuilt from synthesis with R11's tile views (``make finish-sauger_fpu THREADS=12``):
synthesis 21 s, floorplan and grid 60 s, placement 188 s, clock tree 439 s, route 98 minutes
(detailed routing 0 violations after 9 iterations), finish 276 s. The ECO and the finish were then
run by their scripts, not by make, because a changed ``flow/eco.tcl`` made make start the tile's
ECO again (stopped before it wrote anything).

* Placement (with R09's tile views, before R11's tile): WNS -25.6 -> -3.0 ps from the select
  change alone; -7.0 ps with the new macro positions and the tile views of the new method.
* Clock tree: 35 lane gates skewed by one buffer; the stage ended at -38.4 ps, TNS -1,453 ps (R09:
  -51.4 ps, -13,231 ps). Registers' mean 499.1 ps at SS, spine 10.8 ps after the tiles.
* Route: the repair on the global routes ended at -26.1 ps, its worst endpoint a crossing into a
  tile (``u_tile_3/ctl_fma_long``), which the old views had hidden. The second ``repair_design`` on
  the final global routes found 18 slews and added 6 buffers. The extracted routes read -140.2 ps
  with the stage's reference register: one net, the ``ld_entry[0]`` decode into the buffer
  control (BUFx24 with 127 loads, 121.8 fF), put about 200 ps of wire before its far loads.
* ECO, first try (``repair_timing`` on): ``repair_design`` buffered that net (-130.1 -> -59.3 ps),
  ``repair_timing`` resized 416 cells and cloned 9 (-24 ps), 2 delay cells went in and 11 hold
  endpoints under 3 ps were left for their setup. The detailed router stopped after 45 minutes
  with DRT-1231 (``operand[2045]_reg/SI`` had no access point). The ECO now runs without
  ``repair_timing``.
* R11a: the finish from the routing (``FINISH_SOURCE=6_route``), threshold swap of 3,875 cells:
  setup -130.1 -> -96.9 ps, endpoints under zero 518 -> 161, hold -1.9 ps.

By class at the finish's extraction (R11a): issue ports -28.9 ps on 140 endpoints (R10b -49.7 ps,
223), ``ld_`` ports -96.9 ps on 21, ``rf_`` ports met, paths into the tiles met, hold -3.2 ps at FF
on 6 endpoints (``rf_`` inputs into skewed lanes).

``signoff run signoff/sauger_fpu.toml -j 4 --record`` on R11a, with the pending rows written for
R11a's setup, FF hold and slews before the run (the rows for TT hold and the VSS drop taken out,
since both now pass), 69 minutes beside the ECO try R11b and the CI run: **SIGNOFF FAIL**, 26
checks passed (DRC, LVS, routing, parasitics, IR drop with VDD 1.34% and VSS 1.44%, mutants with
control 20 of 20, coverage, gate-level simulation, equivalence, crossings, levels and goals among
them). ``slack`` and ``electrical`` are open on their rows: setup -95.3 ps (``ld_entry[0]`` to
``error_events[3]_reg``, 144 endpoints), hold -1.5 ps at FF on one endpoint (``rf_fma1_c[177]``
into ``operand[1457]_reg``), and 54 slews, worst 453 ps at ``clone12926/A``. ``clocks`` failed on
a miss that no row named: port skew of 89.7 ps at SS (61.5 ps at TT) on 17 of 3,257 port
registers, result-pipe registers of the ungated tree such as
``u_result.g_fma[1].u_pipe.g_stage[1].stage_valid_reg`` at 383.9 ps against the mean of
473.6 ps. Its row was added after the run. The mutants check notes that at a release, where only
the main bench counts, the top's control mutants stand at 75%.

Flat timing (``scripts/flat_timing.sh``, run directly on R11a): setup inside the tiles +17.1 ps,
across the boundary -1.7 ps (R10b -64.4 ps), in the top -98.0 ps; hold +6.7, +11.4 and +0.7 ps;
tile registers 2.9 ps after the spine's at SS. FAIL on the two setup lines. Scan shift
(``scripts/check_scan.sh``): PASS, 9 chains, 17,533 flops.

R11b, the ECO without ``repair_timing`` (commit ``8bc0c72``), was started on R11's routing on 8
threads: ``repair_design`` added or resized 2 cells, 2 delay cells went in and 11 hold endpoints
were left, and the neighbours of the new cells gave 352 pins whose nets were routed again. Its
detailed routing was still in its first iteration after 40 minutes, with the sign-off run and the
CI run beside it, and it was stopped so that this pass could land; it has no result.

.. image:: r11_top_routed.png
   :width: 100%

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Top, sign-off
     - R10b
     - R11a
   * - Setup at SS (ps), endpoints
     - -49.7, 223 (issue ports)
     - -95.3, 144 (``ld_entry[0]`` decode net)
   * - Issue ports at the flow's extraction (ps)
     - -51.9
     - -28.9
   * - Hold at FF / TT (ps)
     - -8.0 / -6.1
     - -1.5 (1 endpoint) / met
   * - Slews over 320 ps at SS
     - 7, worst 359 ps
     - 54, worst 453 ps (one net)
   * - Static drop VDD / VSS
     - 1.31% / 2.53%
     - 1.34% / 1.44%
   * - Flat timing across the boundary, setup (ps)
     - -64.4
     - -1.7
   * - Power ratios idle / scalar (estimates)
     - 7.12% / 16.09%
     - 7.14% / 16.17%

Not checked
-----------

* The ECO without ``repair_timing`` (R11b) has no result, so the ECO stage as committed has not
  run to its end at the top; at the tile it has (R11).
* ``make signoff`` and ``make handoff`` have not run on R11's databases; the hand-off was read
  back on R10b's copies only.
* The tile's views were not written again after the SPEF re-read and the faster re-timing
  (commits ``6eb326f``, ``66a8fc1``), so the build's stage inputs no longer match the committed
  flow: make would write the tile's views again and rebuild the top.
* The useful skew's cost on the operand registers' paths into the tiles was read only in flat
  timing, where the crossing reads -1.7 ps at SS; its hold cost is the one FF endpoint above.
