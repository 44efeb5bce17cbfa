Runs
====

Each row is a run that decided something. WNS and TNS are setup at SS with 5% derates and
35 ps uncertainty; hold is at FF once a clock tree exists. Placed cells exclude taps, fill and
hard macros. Pictures are in this folder beside each record.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - R01
     - tile
     - placement
     - +29.1
     - 0
     - n/a
     - n/a
     - n/a
     - 24,106
     - 3,051
   * - R02
     - top, depth 1
     - placement
     - -13.3
     - -830
     - n/a
     - n/a
     - n/a
     - 23,566
     - 3,472
   * - R03
     - top, depth 2
     - placement
     - -29.0
     - -3,293
     - n/a
     - n/a
     - n/a
     - 36,057
     - n/a
   * - R04
     - tile
     - sign-off (OPEN)
     - +13.0
     - 0
     - +5.8
     - 0
     - 0
     - 25,261
     - 3,184
   * - R04b
     - tile
     - sign-off (OPEN), recorded
     - +13.0
     - 0
     - +5.8
     - 0
     - 0
     - 25,261
     - 3,184
   * - R05
     - top
     - clock tree
     - -24.3
     - -4,403
     - -27.6
     - n/a
     - n/a
     - 30,842
     - 4,166
   * - R06
     - top
     - global route (stopped)
     - -1,014
     - n/a
     - -449.5
     - 10
     - n/a
     - n/a
     - n/a
   * - R07
     - top
     - detailed route, iteration 0 (stopped)
     - -26.4 (global routes)
     - -6,254
     - +8.1 (global routes)
     - 0
     - 23,872
     - 31,316 (clock tree)
     - n/a
   * - R08
     - tile, rebuilt
     - sign-off (OPEN), same figures as R04b
     - +13.0
     - 0
     - +5.8
     - 0
     - 0
     - 25,261
     - 3,184
   * - R08
     - top
     - sign-off (FAIL), routed and finished
     - -58.2
     - -54,930 (flow)
     - -17.3 (estimate)
     - 0
     - 0 (router)
     - 31,546
     - 4,250
   * - R09
     - tile, tie cells
     - sign-off (OPEN), recorded
     - +16.5
     - 0
     - +4.8
     - 0
     - 0
     - 25,252 (clock tree)
     - 3,184
   * - R09
     - top
     - sign-off (FAIL on stale pending rows; misses: setup, hold, slew, VSS drop)
     - -49.7
     - -35,504 (flow)
     - -8.0
     - 0
     - 0 (router)
     - 30,876
     - 4,234
   * - R10a
     - top, timing ECO on R09's routing
     - sign-off stopped: 101 nets unrouted
     - -52.4
     - n/a
     - -0.41
     - 0
     - 0 (router), 101 opens
     - 30,977
     - n/a
   * - R10b
     - top, finish on R09's routing with its parasitics read first
     - sign-off (OPEN)
     - -49.7
     - -2,854 (flow)
     - -8.0
     - 0
     - 0
     - 30,876
     - 4,234
   * - R11
     - tile, closure pass (views with derated input tables)
     - sign-off (PASS), recorded
     - +14.9
     - 0
     - +6.7
     - 0
     - 0
     - 25,271
     - 3,184
   * - R11a
     - top, closure pass, finished from its routing
     - sign-off (FAIL on a new port-skew miss; open: setup, hold, slews)
     - -95.3
     - -2,713 (flow)
     - -1.5
     - 0
     - 0
     - 30,920
     - 4,158
   * - R12p
     - top, placement trial: fanout cap of 64 at placement (``runs/r12_probes.rst``)
     - placement
     - -0.6
     - -0.6
     - -
     - -
     - -
     - -
     - -
   * - R13
     - tile, release run (``make signoff`` at ``a5a778d``, ``runs/r13_release.rst``)
     - sign-off (PASS), recorded; release bars FAIL (mutants, main bench alone)
     - +14.9
     - 0
     - +6.7
     - 0
     - 0
     - 25,271
     - 3,184
   * - R13
     - top, release run (``make signoff`` at ``a5a778d``)
     - sign-off (OPEN: setup, hold, slews, port skew), recorded
     - -48.1
     - -4,808
     - -4.8
     - 0
     - 0
     - 30,952
     - 4,141
   * - R13b
     - top, clock-stage trial: early ungated port registers delayed after legalization (``afa394e``)
     - clock tree
     - -31.9 (placement parasitics)
     - -5,612
     - -15.2
     - -
     - -
     - -
     - -
   * - R13c
     - top, trial: fanout cap 32 at placement with the clock-stage change
     - routing (route stage's extraction)
     - -69.5
     - -
     - -
     - -
     - -
     - -
     - -
   * - R14
     - tile, ``make signoff`` at ``a24ee32`` (``runs/r14_closure.rst``)
     - sign-off (PASS), recorded
     - +14.9
     - 0
     - +6.7
     - 0
     - 0
     - 25,271
     - 3,184
   * - R14
     - top, same run; the top's ECO of ``9a8d45e`` (setup repair with clones, hold chains before
       earlier pins, slews sized up)
     - sign-off (FAIL: setup open; the hold, slew and port-skew rows had nothing left under them),
       recorded
     - -45.6
     - -3,295
     - +0.6
     - 0
     - 0
     - 31,584
     - 4,249
   * - R16
     - tile, ``make signoff`` at ``f399f48`` (``runs/r16_closure.rst``)
     - sign-off (PASS), recorded
     - +14.9
     - 0
     - +6.7
     - 0
     - 0
     - n/a
     - n/a
   * - R16
     - top, same run; route stage of ``a4cdb2c`` (repair on incremental global routes)
     - route stage (extraction); ECO stopped unfinished by the session's stop (DRT-1231 twice)
     - -52.8
     - -15,555
     - -1.4 (flow, route stage)
     - 0
     - 0 (router)
     - n/a
     - n/a
   * - R17
     - tile, ``make signoff`` at ``ff3f52e`` in R16's build folder (``runs/r17_closure.rst``);
       its ECO reran to an identical database
     - sign-off (PASS), recorded
     - +14.9
     - 0
     - +6.7
     - 0
     - 0
     - 25,271
     - n/a
   * - R17
     - top, same run; R16's stages to routing, the ECO (memories' nets rerouted) and after anew
     - sign-off (FAIL: setup, hold), recorded
     - -26.6
     - -1,877
     - -0.08
     - 0
     - 0
     - 31,463
     - 4,229
   * - R18
     - top, ``make signoff`` at ``9c4adff`` (ECO hold margin 15 ps) in R17's build folder
       (``runs/r18_hold_margin.rst``)
     - ECO routing stopped unconverged (DRT-1231 retry, then 5,925 violations for 15 iterations)
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,925 (router)
     - n/a
     - n/a
   * - R19
     - top, ``make signoff`` at ``114d37d`` (wire ECO with an incremental global route; hold
       swap in the finish) in R17's build folder (``runs/r19_wire_eco.rst``)
     - finish; sign-off's timing reports, stopped before its report
     - -33.8
     - n/a
     - +3.8
     - 0
     - 0 (router)
     - 31,463
     - n/a
   * - R20
     - top, ``make signoff`` at ``82eba08`` (wire ECO with a plain global route) in the same
       build folder (``runs/r20_wire_eco.rst``)
     - finish; stopped in sign-off
     - -67.0 (finish)
     - -5,858 (finish)
     - +3.02 (finish)
     - 0
     - 0 (router)
     - 31,463
     - n/a
   * - R21
     - top, ``make signoff`` at ``72e398f`` (wire ECO off, hold swap in the finish) in the same
       build folder (``runs/r21_hold_swap.rst``)
     - sign-off (FAIL: setup only), recorded
     - -26.6
     - -1,877
     - +3.6
     - 0
     - 0
     - 31,463
     - 4,229
   * - R22
     - both, ``make signoff`` in a clean clone at ``4de7edd`` (resistance-aware global routing
       at the top's route stage) (``runs/r22_resistance_aware.rst``)
     - tile: sign-off PASS (+14.9 / +6.7 ps, as R17); top: ECO, failed (FLW-0028 after four DRT-1231 stops); no sign-off
     - -31.3 (top route stage, extracted)
     - -6,043 (same)
     - -1.2 (same)
     - n/a
     - 28 (router, route stage)
     - n/a
     - n/a
   * - R23
     - both, ``make signoff`` at ``f3b3a59`` (the ECO routes the whole top again after
       DRT-1231) in R22's build folder (``runs/r23_full_eco_route.rst``)
     - tile: sign-off PASS (+14.9 / +6.7 ps); top: sign-off (FAIL: setup on 1 endpoint,
       routing, drc and lvs on 11 port nets), recorded; own checks all PASS
     - -2.7
     - -2.7
     - +4.9
     - n/a
     - 43 (sign-off routing), 11 (drc windows)
     - 31,132
     - 4,181
   * - R24
     - top, ``make signoff`` at ``cffa924`` (wire ECO stage reroutes the ECO's violation nets
       with M7 tracks beside straps blocked; LVT capture registers in the finish) in R23's build
       folder
     - wire ECO stage only: 3,478 violations after iteration 0 (2,761 M1 and 703 M2 spacing),
       3,469 after 20 iterations; stopped at the session's end, no finish or sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,469 (router, wire ECO stage)
     - n/a
     - n/a
   * - R25
     - both, ``make signoff`` in an empty build folder from ``117c740`` (M7 track keepouts at the
       top's route stage; the register block's mended handshake, stage inputs as at ``91cf855``)
       (``runs/r25_strap_keepouts.rst``)
     - tile: sign-off PASS (+14.9 / +6.7 ps); top: routing clean at the route stage and after the
       ECO, sign-off OPEN (setup on 26 endpoints; routing, drc and lvs pass), recorded; own checks
       PASS but flat timing (top -14.4 ps)
     - -26.3
     - -191.2
     - +1.3
     - n/a
     - 0 (router, sign-off routing and drc)
     - 31,531
     - 4,219
   * - R26
     - both, plain ``make signoff`` (14 threads by the release target's default) in an empty build
       folder from ``7b0acb6``, stage inputs as at ``91cf855`` (``runs/r26_release_threads.rst``)
     - repeats R25 in every recorded figure: tile sign-off PASS (+14.9 / +6.7 ps); top sign-off
       OPEN (setup on 26 endpoints; routing, drc and lvs pass), recorded; own checks PASS but flat
       timing (top -14.4 ps)
     - -26.3
     - -191.2
     - +1.3
     - n/a
     - 0 (router, sign-off routing and drc)
     - 31,531
     - 4,219
