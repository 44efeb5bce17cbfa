R07: the top's clock tree rebuilt, and global routing that holds its timing
==========================================================================

R06 had stopped at global routing with setup at -1,014 ps. This run took the top from its
placement (unchanged since R05) through the clock tree three times and global routing twice,
each read at its worst paths before the next. Figures are at SS with 5% derates and 35 ps
uncertainty, hold at FF.

Clock tree
----------

The tree builder's log showed why R06's clock-gate leaves ran long. It treats the 182
clock-gate inputs as macro sinks and clusters them in groups of four up to 204.8 um across, and
it clusters the 76 ungated registers by buffer load alone:

::

   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 204.8 um.
   [INFO CTS-0090]  Sinks will be clustered based on buffer max cap.

With both cluster kinds held to 25 um (``-macro_clustering_max_diameter``,
``-sink_clustering_max_diameter``) the clock-gate tree went from 46 to 23 clusters, but 24
clock nets that reach registers or gates were still 30 to 160 um long (half-perimeter), on the
sparse trees' upper levels. The router takes any clock net that reaches a register or a gate
for a leaf and routes it on M2 and M3. The cts_tree hook now cuts each such net longer than
30 um into 20 um squares with a buffer each (59 buffers), so the long wires drive buffers only.
The memories' clock buffers moved one level up the register tree, since one level down their
long wire had put the write pins 47 ps behind the flops at FF, where they need 50 ps of hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - R05
     - Clustering only
     - Clustering, leaves cut, memory clocks up
   * - Setup WNS / TNS (ps)
     - -24.3 / -4,403
     - -32.5 / -4,299
     - -34.9 / -5,700
   * - Hold WNS / TNS (ps)
     - -27.6 / n/a
     - -58.1 / -1,667
     - -35.8 / -808
   * - Spine minus tile registers, SS / FF (ps)
     - -2.4 / -7.0
     - +6.6 / -1.3
     - -7.3 / -8.8

The hold misses left are shift paths into scan inputs (operand registers to valid flops,
-35.8 ps) and load ports to the macros' write pins (-14 ps). Repair reports RSZ-0064 on them
although their setup slack is 300 to 900 ps, and the ECO stage takes them (below).

Global routing
--------------

On the new tree, global routing still read setup at -1,056 ps. The worst path was no longer a
clock: an inverter and an AND5 of the load-entry decode drove 58 fF each, with slews near
780 ps, on nets whose pins lie within 25 um of each other at y = 71 um. Their guides ran down
the channel between tiles 4 and 5, 200 um along the die's south margin and back up on M5. The
macro columns are the cause. Each macro blocks M1 to M4 over 28 of the spine's 40.5 um, so the
spine's horizontal wires there have the 6 um above and below the macro on M2 and M4, and M6
over it. Counted from the guides at the centre of ``u_ldb.u_ram_1``:

.. list-table::
   :header-rows: 1

   * - Layer
     - Wires across x = 204 um
   * - M2
     - 223
   * - M4
     - 191
   * - M6
     - 313
   * - through the die margins
     - 166

With a quarter of every layer held back that is about 860 tracks for about 900 wires. The top
now holds back a tenth of M4 to M7 and a quarter of M2 and M3. Global routing then read setup
-121 ps and hold -36 ps, and reported no congestion.

The repair that follows stopped in the incremental router (``GRT-0228 Horizontal edge usage
exceeds the maximum allowed ... usage=65535 limit=3300``). The top now repairs on the first
routes' parasitics and routes the repaired netlist afresh.

Repair on the global routes and detailed routing
------------------------------------------------

Repair on the first routes' parasitics took setup from -118.6 ps to -26.4 ps (1,578 cells
resized, 76 buffers, 33 clones; endpoint TNS -6,254 ps on 860 endpoints, of which the worst 30%
were repaired) and hold from -36.2 ps to +8.1 ps with 127 hold buffers. The repaired netlist was
routed again without congestion.

Detailed routing on 8 threads did not converge. Its first iteration took 57 minutes (20 GB) and
left 23,872 violations; the run was stopped in the second. The route stage now writes a
checkpoint of the global routes (``6_groute.odb`` and its guides) and every iteration's
violations, and the run was repeated on 14 threads to read where they lie.

Not done
--------

No GDS, ECO, sign-off run, flat timing or shift simulation of the routed top exists. The ECO
stage's selection of hold endpoints and insertion of delay cells ran only on the clock-tree
database with placement parasitics (276 endpoints, 478 cells, hold +5.0 ps after it); its
rerouting has not run.
