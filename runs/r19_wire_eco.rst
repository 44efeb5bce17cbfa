R19: the first wire ECO, routed on its old guides, and the hold swap
==================================================================

R19 is ``make signoff THREADS=14`` at commit ``114d37d``, started at 19:05 in the build folder of
R16 and R17. ``27d57cf`` and ``114d37d`` add two things after R17's timing ECO:

- a wire ECO stage at the top, ``6_layers`` (``flow/layers.tcl``, settings in
  ``flow/sauger_fpu/layers_pre.tcl``): the nets on the setup paths under 10 ps at SS whose wire
  (driver output to load input) takes 6 ps or more lose their wires and are routed again, typed
  as clock nets for their global routes so that the global router keeps them on the clock layers
  (M4 to M7);
- a hold swap in the finish (``vt_hold_swap`` in ``flow/vt_swap.tcl``, settings in
  ``flow/sauger_fpu/finish_vt.tcl``): cells of the hold paths under 3 ps at FF go to a slower
  threshold flavour where the cell keeps 20 ps of setup. No wire moves.

``eco_pre.tcl`` went back to R17's text (the R17 and R18 hold history moved beside the hold swap),
so the ECO's inputs were R17's and make kept R17's ECO database; the record of its inputs, which
R18 had rewritten, was put back from R17's copy. The tile's finish ran again (``flow/vt_swap.tcl``
is among its inputs) and wrote the same database, so its views stayed. The run was stopped at
20:39, during the top's own checks; every figure below comes from the stage logs, the stage
reports and sign-off's timing reports of the run, kept outside the repository.

The probe that chose the nets
-----------------------------

On R17's finished database and extraction (``7_finish.spef``, SS), the worst path (-26.6 ps)
ran from ``iss_fma1_src_b[2]`` through the select decode to ``place4789`` (a BUFx6f), whose net
``net4784`` (three buffers, 99 um across) had 79 um of M2 and took 71.8 ps of wire. Of the
nets on the 210 failing paths, the largest wires were ``net4497`` (87.7 ps, 110 um of M2),
``net4784`` (71.8 ps), ``net4461`` (64.0 ps, 53 um of M2), ``net4701`` (53.7 ps) and ``net4247``
(48.6 ps). The platform's M2 has 46 ohm/um, M4 20 and M6 12. On R17's ECO database, 1,425
endpoints were under 10 ps at SS, and 284 nets on their paths had wires of 6 ps or more.

Run
---

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - tile: finish again, then sign-off (4 threads, beside the top)
     - same database; **SIGNOFF PASS**, 26 checks
     - 2 min, 21 min
   * - top: wire ECO (10 threads)
     - 284 nets selected; the incremental global route gave them no new routes (below); detailed
       routing 8 iterations (6,994 violations after the first, 0 after the eighth); extraction
       -60.1 ps, TNS -9,091 ps (R17's ECO: -53.8 ps, -5,731 ps); hold +0.17 ps at FF
     - about 68 min
   * - top: finish
     - threshold swap: 3,429 cells, -59.0 -> -34.6 ps, 643 -> 244 endpoints; hold swap: 5 cells
       to RVT on 5 endpoints, hold -0.41 -> +3.22 ps at FF, setup unchanged
     - 4 min
   * - top: sign-off (10 threads)
     - timing reports written: setup -33.8 ps at SS (core_clk), hold +3.8 ps at FF and +7.1 ps
       at TT; the run was stopped before the report
     - 
   * - first attempt (``27d57cf``)
     - read every wire on the paths as over 6 ps (arrivals in the session's unit, compared as
       seconds): 4,399 nets; stopped in its first routing iteration
     - 

What went wrong
---------------

The nets came back where they were: in the finished DEF ``net4784`` had 86 um of M2 (79 in
R17), ``net4497`` 109 (110) and ``net4246`` 54 (44). The stage had logged that 246 of the 284
nets kept guides of more than two routing cells below M4. A probe of the global router alone on
R17's ECO database (seven of the nets, wires removed) showed why: ``global_route
-start_incremental`` and ``-end_incremental`` in a session that reads a routed database reported
"rerouting 0 nets", with the nets typed as clock nets and their drivers reconnected, and with
the signal layers set to M4-M7 alike; the guides stayed as the route stage wrote them. The
detailed router then routed the nets again along those guides, and their new routes came out
worse than the old ones (the worst path now ran ``place4789`` to ``place4785``, a BUFx3, in
170.4 ps).

A plain ``global_route`` in the same probe routed the seven nets, and only them, in 3 seconds:
``net4784`` then had 99 um of guides on M6 and 20 on M5, ``net4497`` 142 on M4, and none of the
seven had a guide below M4. ``82eba08`` uses it, and the stage now stops if more than a quarter
of the nets keep guides below M4. R20 runs it.

Hold
----

The hold swap works as intended where no wire moves: sign-off read +3.8 ps at FF (R17 -0.08 ps)
after five input buffers of ``rf_`` paths went from LVT to RVT (``input7292``, ``input7208``,
``input8807``, ``input8565`` and the BUFx12f ``wire1126``; each kept over 60 ps of setup). On
R17's finished database the same procedure had taken hold from -0.59 to +3.13 ps at FF with six
cells.

R19 is not a sign-off result. R17's figures stand until a run with the corrected stage.

Picture
-------

``r19_top_final.png`` is R19's finished top (``7_finish.def``), drawn by
``scripts/layout_picture.py``; its cells are R17's, and only the routes of the 284 nets and the
threshold flavours of the finish differ.
