R16: ``make signoff`` with repair on incremental global routes at the top
==========================================================================

R16 is ``make signoff THREADS=14`` run in a fresh clone of commit ``f399f48`` with an empty build
folder, started at 05:54. Before the top's route stage began (06:47), the clone was brought to
commit ``a4cdb2c``, which changes only ``flow/sauger_fpu/route_pre.tcl`` (repair with incremental
global routing); the stage's input record shows the new file's hash. Every stage before the top's
route stage ran with the files of ``f399f48``, which already held the sizing-only ECO and the hold
margin of 8 ps (``c53db81``). Every figure here was read from R16's databases, reports and logs,
or from the probes named below.

Run
---

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - build ``sauger_tile`` (synthesis to GDS and views, 14 threads); its ECO reran with the
       flow of ``9a8d45e``
     - done
     - 30 min
   * - sign-off ``sauger_tile`` (4 threads, beside the top's build)
     - **SIGNOFF PASS**; setup +14.9 ps (SS), hold +6.7 ps (FF), the same as R13 and R14
     - 
   * - top: synthesis to clock tree (10 threads)
     - clock-tree database identical in timing to R14's (the route stage read the same -72.18 ps
       on its first global routes)
     - 18 min
   * - top: route stage (10 threads)
     - extraction -52.8 ps, TNS -15,555 ps (R14: -64.5 ps, -9,558 ps); 0 routing violations
     - 97 min, peak 26.3 GB
   * - top: ECO (10 threads)
     - repair read -37.2 ps on its estimate; detailed routing stopped twice by DRT-1231 on memory
       pins and started again each time; still routing when the session's stop ended the run
     - over 2 hours (from 08:24)
   * - top: finish, sign-off, own checks
     - not reached
     - 

Why the route stage changed: where R14's repair went
-----------------------------------------------------

R14's route stage read -72.2 ps on its first global routes; its setup repair ended at -6.4 ps on
its own view, and the extraction after detailed routing read -64.5 ps. Probes on R14's databases
(2 threads each, beside R16's first stages) split that gap:

.. list-table::
   :header-rows: 1

   * - Probe
     - Worst setup at SS
     - TNS
   * - The route stage's repaired netlist (``6_groute.odb``), global routing run again, estimate
       from those routes
     - -45.4 ps
     - -3,391 ps
   * - The same netlist on the route stage's extraction (``6_route.spef``)
     - -64.2 ps
     - -9,380 ps
   * - The route stage from ``5_cts.odb`` with incremental global routing during repair, estimate
       on the final global routes (24 minutes, 2.0 GB)
     - -16.0 ps (the repair's own view -13.7 ps)
     - -686 ps

Without incremental routing (``route_pre.tcl`` since R07), the repair timed the nets that it
changed on placement estimates, and the fresh global routes after it took other paths, which gave
back 39 of the 66 ps that it had won. With incremental routing the repair's view and the final
routes agreed within 2.4 ps, and GRT-0228, which had stopped an earlier top in this mode, did not
arise. R16's route stage did what the probe did (-13.654 ps at the end of its repair, as in the
probe), and its extraction read -52.8 ps.

The rest of the gap between the global routes' estimate and the extraction is not a wire RC error.
On one netlist (R14's), summed over all 35,648 nets, the extraction had 4.9% more capacitance and
8.8% less resistance than the global routes' estimate. On R16's worst path (``iss_add1_src_b[3]``
to ``operand[2313]_reg``, -11.6 ps on the probe's global routes, -52.8 ps extracted) the data path
was 32 ps longer once routed, 20 ps of it on the input wire from the north pin to its buffer
(49.0 -> 69.3 ps), and the capture clock lost 6.5 ps more latency than the reference register's
clock did.

A further probe moved the 53 single-load input buffers of the issue ports next to their pins
(mean move 56.6 um) on the probe's routed-incrementally database and routed globally again: the
worst slack went from -26.8 to -28.6 ps and TNS from -2,646 to -4,057 ps (fresh global routes both
times). On the worst path after the move the port's wire still carried 12.5 fF, so the move had not
shortened it where it mattered; the probe settles nothing, and the buffers stay where placement
puts them.

Excerpt of the route stage's report (``reports/6_route_setup.rpt``, worst ``core_clk`` path at
SS, extracted)::

   510.67 ^ operand[1955]_reg/CLK                  reference register (budget's clock)
  1065.67 ^ input external delay                   555 ps issue budget
  1134.98 ^ iss_add1_src_b[3] (in)                 69.31 ps of input wire
  1337.08 v place4458/Y (BUFx12f_ASAP7_75t_SL)     72.67
  1440.62 v place4456/Y (BUFx6f_ASAP7_75t_L)       57.65
  1511.61 v _20166_/Y (AO222x2_ASAP7_75t_L)        70.98
  1581.13   data arrival time
  1582.01 ^ operand[2313]_reg/CLK
  1528.34   data required time (35 ps uncertainty, 18.67 ps setup)
   -52.79   slack (VIOLATED)

ECO
---

The ECO read -54.1 ps on the route stage's extraction. ``repair_design`` repaired 3 slews;
``repair_timing -repair_tns 30`` with sizing and threshold swaps alone resized 949 cells (314 up,
635 threshold twins; no buffers or clones) and read -37.2 ps on 377 endpoints on its estimate
(TNS -2,106 ps). Three output pins over 304 ps were sized up, and 68 hold endpoints under 8 ps got a
delay cell each, all placed (0 left). The nets of 23,902 pins of neighbouring cells were routed
again. In the detailed router's third iteration DRT-1231 stopped it on a memory pin
(``u_ldb.u_ram_3.u_macro/rdata_out[11]``, a pin that no ECO edit touched); the retry removed that
net's wires and started detailed routing again (34,131 violations after its first iteration).
Between 10:21 and 10:29 the router stopped again with DRT-1231, on the next pin of the same memory
(``rdata_out[12]``), and the retry started a third full detailed route. With each full route near
an hour, the run could not reach sign-off before the session's stop, which ended it; R16 has no
routed ECO, finish or sign-off figure of the top.

Both pins lie on the west edge of the east memory, where the macro's pins are reached on M4. No
ECO edit names them; the neighbouring-pin reroute and the legalization of 314 upsized cells act
around them, and a cell moved in front of the pins would take their access. That is a reading of
the log, not a finding: the cells beside the pins were not examined.

What R16 establishes
--------------------

.. list-table::
   :header-rows: 1

   * - Figure (SS, top)
     - R14
     - R16
   * - First global routes
     - -72.2 ps
     - -72.2 ps (same clock-tree database)
   * - End of the route stage's repair (its own view)
     - -6.4 ps
     - -13.7 ps
   * - Route stage's extraction
     - -64.5 ps, TNS -9,558 ps
     - -52.8 ps, TNS -15,555 ps
   * - ECO's repair on its estimate
     - -11.1 ps (with clones; -89.2 ps once routed)
     - -37.2 ps, 377 endpoints (sizing and threshold swaps alone)
   * - Sign-off
     - -45.6 ps, 192 endpoints
     - not reached

The incremental repair gained 11.7 ps of worst slack at the route stage's extraction, while TNS
grew from -9,558 to -15,555 ps; the cause of the TNS change was not read. Whether the top's sign-off gains the
same cannot be said before the ECO routes clean.

The tile
--------

The tile rebuilt with its ECO rerun (its flow had changed in ``9a8d45e``) and signed off PASS
(``signoff run signoff/sauger_tile.toml -j 4 --record``): setup +14.9 ps at SS, hold +6.7 ps at
FF, mutants 29 of 30 and control 20 of 20, the same as R14.

Picture
-------

``r16_top_routed.png`` is the top's route-stage database (``6_route.odb``), drawn by
``scripts/layout_picture.py``; no later database exists.
