R04: lane tile routed and signed off as OPEN (commit 7b31b18)
=============================================================

The tile from R01 was taken through scan stitching, clock tree, global and detailed routing,
fill, finishing and GDS, and ``signoff run signoff/sauger_tile.toml`` ran every check on it. The
verdict was SIGNOFF OPEN: 25 checks passed, ``mutants`` stayed open on its pending row, and
``record`` was open because ``runs/signoff.csv`` has no row yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS, extracted
     - +13.0 ps
   * - Hold slack, FF, extracted
     - +5.8 ps
   * - Cells without fill and taps
     - 25,261, 3,183.6 um2, 63.7% utilization
   * - Router violations
     - 0 (8,968 after the first pass, 0 after eight)
   * - DRC, LVS
     - pass (9,415 markers of the kinds that stock blocks show, counted apart)
   * - Static IR drop
     - 0.26% (tile share 1%)
   * - Power on the workload (TT)
     - 11.8 mW, of which clock 1.9 mW
   * - Clock latency, skew
     - 229.7 ps mean at SS (166.1 TT, 130.7 FF), 44.6 ps skew
   * - Scan chain
     - one chain of 1,714 flops, stitched by location, inverting at each flop
   * - Detailed routing time
     - 76 minutes on 4 threads

Four faults of the first sign-off run were mended in the flow and configuration. The tie net
that fed the unstitched scan inputs kept the name ``scan_out`` after stitching, so the netlist
showed two drivers on the port, and the stitch script now renames it. Scan counts as inserted
at layout, not at synthesis, so that equivalence compares the functional paths only. The scan
ports got functional budgets. The ports got buffers before the clock tree.

The setup misses of the flow's own clock-tree and global-route timing (down to -78 ps) were all
``scan_en`` paths, which the flow times with the enable free. Repair after global routing cleared
them.

Open: hold at FF has 5.8 ps of margin, and flat timing at the top can read 4 to 6 ps worse. The
views for the top were written from this layout; the Makefile still takes them from placement
unless ``VIEW_SOURCE=7_finish`` is given. ``flow/scan_stitch.tcl`` and ``flow/stream.py`` are not
yet among the hashed inputs of their stages. The picture is ``tile_routed.png``.

R04b: the same layout signed off again and recorded
---------------------------------------------------

The tile's finishing stage was run again once the GDS writer stopped writing timestamps (the
layout is otherwise the same database), and ``signoff run signoff/sauger_tile.toml --record``
gave the same verdict and figures: SIGNOFF OPEN with 25 checks passed and ``mutants`` open on its
pending row, setup +13.0 ps, hold +5.75 ps, 11.8 mW, lines and branches 100% covered.
``runs/signoff.csv`` holds its 15 figures.
