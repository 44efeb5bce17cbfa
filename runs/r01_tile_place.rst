R01: lane tile placed at 1111 ps (commit ab430a9)
=================================================

The first full-size tile (two FMA lanes, two add lanes) was synthesized to scan flops and placed
at the real clock, SS corner, 5% derates and 35 ps setup uncertainty, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 25,209 (1,714 scan flops, 20 clock gates, 23,475 logic)
   * - Placed cells (no taps)
     - 24,106, 3,050.6 um2
   * - Die
     - 102.384 x 50.760 um, core 101.304 x 49.680 um (aspect 2.02)
   * - Starting utilization
     - 61.95% (target 62%), 61.04% after repair
   * - Setup WNS / TNS at SS
     - +29.1 ps / 0
   * - SLVT cells
     - 0
   * - Placement time
     - 234 s on 4 threads

The worst path runs from the addend register of E3 into the E4 alignment::

    Startpoint: u_fma_even.addend3[24]_reg
    Endpoint: u_fma_even.e4_sum_b[31]_reg
                                   1043.82   data required time
                                  -1014.71   data arrival time
                                     29.12   slack (MET)

Before the last lane revision the tile placed at -7.9 ps and then -3.5 ps, with the late-forward
select at E4 (``u_fma_*.e3_late_reg`` to ``e4_sum_*``) on the worst paths. The lane now loads the
addend register at the end of E3 with the value that the result register will hold in E4, which
takes the select out of E4. The next paths (+34 ps) start at the same register in the other lane.

The floorplan check (``scripts/check_floorplan.tcl``) passed on this placement. It was seen to fail
on a settings file at 70% and on a pin script that put odd-lane pins in the west half.

Not checked here: hold (no clock tree yet), routing, and the shift mode's timing.
