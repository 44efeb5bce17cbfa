R06: the top's first global routing, stopped
============================================

The clock-tree database of R05 went into the routing stage. The run was stopped after global
routing and the first repair, because the routes' own parasitics moved the timing far from the
clock-tree stage's. A second session from the same database repeated the global routing alone
and wrote its checkpoint for diagnosis. The routing scripts were those of commit ``8a82334``.

Global routing
--------------

With critical-net weighting the router asked the timer for every net's slack in each maze pass
(the stack was in ``FastRouteCore::CalculatePartialSlack``), and its first pass had not ended
after 20 minutes. Without weighting it finished in about 22 minutes on 12 threads and left an
overflow of one track in ten cells:

::

   violation type: Horizontal congestion
       srcs: net:rf_add1_b[94]
       comment: capacity:0 usage:1 overflow:1
       bbox = (110.0100, 127.6800) - (110.5800, 128.2500)

Eight such cells lie on the west edge of ``u_tile_1``, where operand wires from pins over the
channel jog onto the tile (no horizontal layer is the top's there), and two in the north margin.
The stage now allows the detailed router to clear them.

Timing on the global routes
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree (R05)
     - Global routes
   * - Setup WNS (SS)
     - -24.3 ps
     - -1,014 ps (-439 ps after repair_design, -306 ps after 1,400 repair moves)
   * - Hold WNS (FF)
     - -27.6 ps
     - -449.5 ps, 1,057 endpoints
   * - Spine register clock arrival (SS)
     - 413 to 496 ps
     - 413 to 826 ps; 17 registers above 750 ps

The worst hold path shows the cause. A leaf net of the tree builder's ungated register tree
reaches its flop with a slew of 1,205 ps:

::

   71.7   14.6   34.7  279.7 ^ clkbuf_3_1_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
        1205.1  400.3  680.0 ^ u_result.g_fma[1].u_pipe.g_stage[3].stage_valid_reg/CLK
                      -418.4   slack (VIOLATED)

That net clocks 11 ungated flops spread over 70 um of the spine (x 176 to 246 um), and its
guides lie on M1 to M3 (12 on M1, 48 on M2, 37 on M3, 10 on M4, 1 on M5). The clock layers
(M4 to M7) bind only the clock nets that drive no register, so a leaf net is routed like a signal,
while the clock-tree stage estimated it on M5. The fix for the next run is to keep leaf nets
short (a cluster diameter for the tree builder, in particular on the sparse ungated register
tree) and to estimate leaf nets at the clock-tree stage with the lower layers' resistance, so that
the tree is built for the wires it will get.

Trials on the clock-tree database
---------------------------------

Three changes were tried on copies of the R05 database and judged at global routing, outside the
flow (none is committed):

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - Tree builder with ``-sink_clustering_max_diameter 20 -sink_clustering_size 10``
     - the same tree, leaf for leaf (same buffers, same balance figures); stopped
   * - Clock wires estimated on M3 instead of M5 while the tree is built
     - the same tree again (spine minus tile -5.9 ps at SS on the new estimate); stopped
   * - ``repair_clock_nets -max_wire_length 25`` after the tree
     - 166 buffers on 44 clock nets; on the global routes setup -1,092 ps, hold -347 ps, spine
       register arrivals 491 to 912 ps at SS: no better

The last trial's worst hold path shows where the long wires are. The tree builder puts the 182
clock-gate inputs on a tree of their own, as it does for macros, and clusters only the register
sinks, so that tree's leaves run far:

::

   59.2   20.2   81.7  385.3 ^ clkbuf_leaf_13_core_clk/Y (BUFx8_ASAP7_75t_L)
   1.6   16.8  165.3  550.6 ^ u_ldb.u_request_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)

The next run builds the clock-gate level by hand, per column like the tile trunk, so that no
leaf of the tree builder spans more than a column's slice.

Not done
--------

No detailed routing, GDS, sign-off run or flat timing of the routed top exists. The run used 12
threads, since nothing else ran beside it.
