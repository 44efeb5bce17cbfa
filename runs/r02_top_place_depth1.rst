R02: top placed at 1111 ps, bypass depth 1 (commit a69fee4)
===========================================================

The top was synthesized with ``BYPASS_DEPTH`` 1 and placed around the eight tiles and four
buffer macros, with the tiles' timing views from R01's placement, at SS with 5% derates and 35 ps
uncertainty and ideal clocks. The run is ``make place-sauger_fpu``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized own cells
     - 23,028 (3,821 scan flops, 186 clock gates)
   * - Placed own cells (no taps, tiles or macros)
     - 23,566
   * - Die
     - 425.520 x 146.340 um (aspect 2.91), spine 40.5 um, channels 3.888 um
   * - Setup WNS / TNS at SS
     - -13.3 ps / -830 ps (20 endpoints in the report below zero)
   * - Flops behind clock gates (own)
     - 97.72%
   * - SLVT cells (own)
     - 83 (0.35%)
   * - Placement time
     - 446 s on 4 threads

Before timing repair the worst path was -187 ps, at a macro's write mask (``ld_lanes`` fanning
out to 64 mask pins per macro). Repair took that path into the clear. The worst paths left are
the operand selects, which the architecture names as the main risk: ``iss_fma1_valid`` arrives at
555 ps and drives the select decode for FMA1's operands, whose fanout is buffered across the
spine to the operand registers of column 0::

    Startpoint: iss_fma1_valid (input port clocked by core_clk)
    Endpoint: operand[1149]_reg
       45   37.77  106.13   74.84  879.00 ^ place6796/Y (BUFx5_ASAP7_75t_L)
       19   12.27   79.02   67.99  954.19 ^ place6795/Y (BUFx2_ASAP7_75t_L)
                                  1034.27   data required time
                                 -1047.58   data arrival time
                                   -13.30   slack (VIOLATED)

The miss is within the -55 ps allowed at this stage. The own placed count, 23,566, is above the
plan's 18,000: the buffer control (3,300 cells against 900 planned, mostly the 512 valid bits
and their lookups) and the register block account for most of the difference.

The scratch runs that led to this floorplan showed that a full M6 obstruction in the tile
abstract closes M7 over the tiles in global routing (30,000 overflow after 75 minutes). The top
now reads a copy of the abstract without it and blocks M6 over each tile itself.

Not checked here: hold, clock tree, routing, IR drop.
