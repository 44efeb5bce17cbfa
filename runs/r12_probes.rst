R12 probes: causes of R11a's setup and port-skew misses
=======================================================

Probes on R11a's databases and one placement trial, run after the R11a sign-off. No top was
routed in this pass and no sign-off run was made; every figure below names the database it was
read from.

Tile views refreshed
--------------------

``make views-sauger_tile THREADS=8`` brought the tile's ECO, finish and views in line with the
committed flow (the ECO and finish scripts had changed after R11's tile was built): the ECO added
2 delay cells (2 hold endpoints under 5 ps, none left) and rerouted the nets of 216 neighbouring
pins; the views were written one corner a session from the finished database. Tile insertion
(``sauger_tile_*.insertion``): 209.5 ps at SS, 122.8 ps at FF, 154.3 ps at TT. The tile was not
signed off again on this database; R11's sign-off (SIGNOFF PASS) stands for R11's finish.

The ``ld_entry[0]`` decode net (setup -95.3 ps, 54 slews)
---------------------------------------------------------

Read from R11a's ``7_finish.odb`` with its SPEF at SS (OpenROAD, SDC read between two SPEF reads):

* The worst path runs ``ld_entry[0]`` -> ``wire1119`` (BUFx12f) -> ``place6305`` (BUFx24, 127
  loads, 122.0 fF, of which 24.3 fF wire) -> ``place6303/A``. The BUFx24's output slew is 28 ps;
  at ``place6303/A`` it is 446 ps, with 149 ps of wire delay.
* The loads lie within 20 x 17 um (x 210.2-230.0 um, y 61.8-78.6 um), so the net is short. The
  extracted RC tree has 11.1 kohm of segments in all, and 3.7 kohm on the path from the driver to
  the farthest loads (``clone12926/A``, ``place6303/A``): the router's tree through 127 pins is
  long on M2 and M3, and the kit's blended resistance, which placement and global routing use,
  does not show it (the global-route estimate gave the same wire capacitance, 26.3 fF).
* No other signal net of the routed top has more than 92 loads; 135 have over 40, with slews up
  to 284 ps at their loads.

Fix: the place stage caps fanout at 64 before its repair (``flow/sauger_fpu/place_global.tcl``,
``set_max_fanout 64`` in the flow only; the SDC sets no fanout limit). Judged at placement on
R11's ``3_pdn.odb`` with the refreshed tile views (``flow/place.tcl``, 4 threads): repair found 5
fanout violations and added 9 buffers in 5 nets; no signal net is left over 64 loads apart from a
constant net of 3,878 loads (R11's placement had the decode net at 124 loads and two more over
64); placement WNS -0.62 ps (R11's placement -1.33 ps, with the older tile views). Whether it
removes the miss on extracted routes is open until the top is routed again.

Port skew (89.7 ps at SS on 17 result-pipe registers)
-----------------------------------------------------

Read from the same database: ``u_result.g_fma[1].u_pipe.g_stage[1].stage_valid_reg`` is clocked
straight from ``clkbuf_3_2_0_core_clk_regs``, one buffer level above the other leaves of the
ungated register tree (``clknet_3_3_0_core_clk_regs_split_1_buf`` and the like).

Trial: the clock tree stage's port-register balance was extended to group the ungated tree's
port registers by the buffer that clocks them and to move an early group onto a delay buffer of
its own. Run on R11's ``4_place.odb`` (``flow/cts.tcl``, 8 threads, stopped after the balance): it
found no such group more than 20 ps early at the stage's placement parasitics, and added no
buffer. So the 90 ps arise later, after the useful skew, the repairs and the routing, and a balance at
that point of the clock tree stage cannot see them.
The change was not kept. Open: a balance on the routed clock (in the timing ECO, on the routed
parasitics) or building the ungated tree's levels by hand, as for the lane gates.

Not run
-------

No routing, ECO, finish or sign-off of the top; no flat timing, scan or power run. The rule that
each corner's view is written in a tool session of its own was checked against
``flow/views.tcl`` and the Makefile, which already do so.
