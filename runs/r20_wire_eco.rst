R20: the wire ECO with a plain global route
===========================================

R20 is ``make signoff THREADS=14`` at commit ``82eba08``, started at 20:40 in the build folder of
R16 to R19. It differs from R19 (``runs/r19_wire_eco.rst``) only in the wire ECO's global route:
a plain ``global_route`` instead of the incremental one, which in R19 had rerouted none of the
selected nets. The tile's databases and the top's stages up to its timing ECO were R17's (inputs
unchanged); the wire ECO, the finish and the sign-off ran. The run was stopped at 22:07 in the
top's sign-off, once the finish's figures had shown the result; every figure below comes from the
stage logs and reports of the run, kept outside the repository.

Run
---

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - top: wire ECO (10 threads)
     - the same 284 nets as R19 (1,425 endpoints under 10 ps at SS); the global router routed
       exactly those 284, and 36 of them kept a guide of more than three routing cells below M4;
       detailed routing 8 iterations (7,773, 3,913, 3,875, 69, 5, 7, 4, 0 violations);
       extraction -78.9 ps at SS, TNS -9,586 ps; hold -0.49 ps at FF
     - 71.6 min, peak 27.1 GB
   * - top: finish
     - threshold swap: 3,514 cells (6 put back for hold), -81.6 -> -67.0 ps, 597 -> 231
       endpoints, TNS -5,858 ps; hold swap: 11 cells on 12 endpoints, hold -0.72 -> +3.02 ps at
       FF, setup unchanged
     - 4 min
   * - top: sign-off
     - stopped before its first report
     - 

Where the nets went, and what it cost
-------------------------------------

The selected nets moved up. In R20's finished DEF, against R17's (um of routing by layer):

.. list-table::
   :header-rows: 1

   * - Net
     - R17
     - R20
   * - ``net4784`` (worst path of R17)
     - M2 79, M3 26, M4 10, M6 10
     - M2 1, M3 1, M4 43, M5 12, M6 55
   * - ``net4497`` (into ``u_tile_0``)
     - M2 110, M4 34
     - M2 3, M3 3, M4 43, M6 98
   * - ``net4461``
     - M2 53, M4 35, M6 55
     - M2 2, M4 57, M5 16, M6 84
   * - ``net4097`` (not selected)
     - M5 9, M6 171
     - M2 29, M3 13, M4 57, M5 12, M6 89

The detailed router, however, had 7,773 violations after its first iteration and routed again,
over eight iterations, nets around the new routes. ``net4097`` (``place4100``, a BUFx10 of the
``iss_fma0_src_a`` select decode), which no edit had named and which ran 171 um on M6 in R17,
came back with 29 um of M2 and 57 of M4, and the worst path after the finish ran from
``place4100/Y`` to ``clone13550/Y`` in 174.9 ps (``iss_fma0_src_a[2]`` to ``operand[201]_reg``,
-67.0 ps). The top's worst slack after the stage was -78.9 ps against -53.8 ps at its start.

The finish's hold swap gave +3.02 ps at FF on the finish's extraction, as in R19.

Conclusion
----------

Moving the worst nets up works in the global router, but the detailed router's repair of the
violations that the new routes cause reroutes unselected nets of the same crowded spine, and
the ones that it moved came out slower than the selected ones gained. ``72e398f`` turns the stage
off at the top (``layers_slack`` empty: the stage passes the ECO's database through), so that the
flow finishes from R17's ECO with the hold swap; R21 runs that. A wire ECO that holds the other
nets' wires (for instance with the routes of unselected nets on the upper layers kept fixed) was
not tried.

Picture
-------

``r20_top_final.png`` is R20's finished top (``7_finish.def``), drawn by
``scripts/layout_picture.py``.
