R21: R17's layout with the finish's hold swap, hold met at the top
==================================================================

R21 is ``make signoff THREADS=14`` at commit ``72e398f``, run from 22:09 to 23:00 in the build
folder of R16 to R20. The top's wire ECO is off (``layers_slack`` empty), so the stage passed R17's
ECO database and parasitics through (74 s); the tile's databases and the top's stages up to its ECO
were R17's (inputs unchanged). Every figure here comes from R21's logs, release summary and
sign-off report; ``runs/signoff.csv`` is its ``--record``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - tile: sign-off (4 threads, beside the top)
     - **SIGNOFF PASS**, 26 checks; setup +14.9 ps (SS), hold +6.7 ps (FF)
     - 16 min
   * - top: wire ECO (off), finish
     - threshold swap as in R17 (3,792 cells, -53.8 -> -27.3 ps); hold swap: 6 cells on 6
       endpoints to RVT, hold -0.59 -> +3.13 ps at FF, setup unchanged
     - 1 min, 4 min
   * - top: sign-off (10 threads)
     - **SIGNOFF FAIL**, 27 checks passed; slack fails only on setup/func/SS: -26.6 ps, 210
       endpoints, TNS -1,877 ps (as R17). Hold +3.6 ps at FF, +7.8 ps at TT, +13.2 ps at SS;
       the two pending hold rows are now stale and were removed. Port skew 36.2 ps, clock slew
       46.3 ps
     - 29 min
   * - own checks (4 threads, beside)
     - scan (17,533 flops on 9 chains), four-state reset, targets (SLVT 2.92%, gated 98.96%),
       power ratios (7.25%, 16.24%, estimates) pass; flat timing fails: top setup -21.1 ps,
       crossing -11.3 ps at SS; top hold now +2.9 ps at FF (R17 -0.9 ps), crossing hold +9.8 ps
     - 
   * - whole run
     - 
     - 51 min

What changed against R17: only the six cells of the hold swap (``input7292``, ``input7208``,
``input8807``, ``input8565``, ``input7027`` from LVT to RVT and the BUFx12f ``wire1126`` from SLVT
to RVT, each keeping over 60 ps of setup). Setup is R17's. The top remains not signed off on
setup alone; ``signoff/pending`` carries the row with R19's and R20's wire ECO tries.

``r21_top_final.png`` is R21's finished top, drawn by ``scripts/layout_picture.py``; its cells and
routes are R17's.
