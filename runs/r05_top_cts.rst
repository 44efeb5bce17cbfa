R05: the top's clock tree, scan chains and balance against the tiles
====================================================================

The top was placed again from the routed tile's views (``make place-sauger_fpu``: WNS -17.1 ps,
TNS -401 ps at placement) and taken through its clock-tree stage three times, and a fourth after two fixes. Each attempt was
read at the stage's own timing report and the worst paths before the next was started. The
figures are at SS with 5% derates and 35 ps uncertainty, hold at FF, on placement estimates. The
kept database was built from commit ``af603e4``.

First attempt
-------------

The tree builder split core_clk into a tree for the 182 clock-gate inputs and one for 76 ungated
flops, and the flow's trunk and balance loop went on top. Before repair the worst setup path
was a policy synchronizer into ``u_tile_0/ctl_fma_iso_en`` at -172 ps. Its launch flop saw a
clock slew of 422 ps, because the memories' clock pins had been hung on the same leaf net, 90 um
away. Each memory now gets a clock buffer of its own beside its pins, driven from the net one
level above that leaf.

Second attempt
--------------

With the memories fixed the worst paths were the operand lane-gate enables from the issue ports:

::

   u_feed_fma1_c.g_lane[0].u_lane_gate.u_icg/CLK   345 ps (the lane's flops at about 432 ps)
   library setup time (ICGx1)                      108 ps
   slack                                          -161.8 ps

Below each of the 80 lane gates the tree builder had put two levels of buffers (490 in all), so
a gate saw its clock about 90 ps before its own 32 flops. The clock-tree hook now removes them,
gives each lane gate an ICGx4 that drives its flops directly and puts a delay buffer in front of
the gate. The flops stay where they were (moved -14 to +5 ps, median -6 ps) and the gate's
clock moves later. Before repair the worst enable slack went from -162 to -77 ps, and 1,893
operand-register endpoints were still short by a median of 28 ps. Setup repair of every violating
endpoint had not finished its first pass after 20 minutes, so the top repairs the worst 30% (the
rest share their fan-out trees).

Third attempt (kept)
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Scan chains
     - 9: chains 0 to 7 are tile k's 1,714 flops plus 321 to 718 spine flops (2,035 to 2,432 in
       all), chain 8 is 59 ``hclk`` flops; none ends on a synchronizer's first stage
   * - Tile registers, spine registers (mean, SS)
     - 452.4 ps, 450.0 ps (spine minus tile -2.4 ps); at FF 263.3 and 256.3 ps (-7.0 ps)
   * - Delay buffers at the root
     - 1, in front of the register tree
   * - Setup after repair (SS)
     - WNS -24.3 ps, TNS -4,403 ps
   * - Hold after repair (FF)
     - WNS -27.6 ps, TNS -540 ps
   * - Own cells (no taps, fill or macros)
     - 30,842 (75.7% LVT, 21.0% RVT, 3.3% SLVT), of which 4,147 are port buffers
   * - Stage time
     - 22 minutes on 8 threads

The nine chains pass ``scripts/check_floorplan_top.tcl`` on this database, which traces each
from its scan input to its scan output.

Two faults of this database were mended and the top was rebuilt from its floorplan with the same
figures as in the table. The delay buffer at the clock root had its net's name, which a Verilog
reader refuses (Yosys stopped on the netlist), and the flow-mode constraint gave ``scan_en`` its
input delay against the ideal clock edge, so hold repair had put a chain of buffers on the port
for a check that no sign-off mode makes (``scan_en`` is constant in both). The constraint now
counts from the registers' mean arrival. The rebuilt placement was identical (WNS -17.06 ps,
TNS -400.94 ps), and the clock-tree stage took 18 minutes. Hold repair placed 2,082 buffers in
all, most of them on scan shift paths and memory inputs; a few still stand on ``scan_en``.

The hold misses left are memory write-address and write-data pins (-31 ps) and two scan inputs.
The picture is ``top_cts.png``: tiles grey, memories yellow, spine cells blue, flops red and clock
cells green.

Own checks on this database
---------------------------

``scripts/check_scan.sh sauger_fpu build/sauger_fpu/5_cts.odb build/sauger_tile/7_finish.v``
traced and shifted all nine chains (997 s of Icarus simulation, 1.1 GB):

::

   chain  scan ports                 clock         flops inverters  shifted output    result
   0      scan_in[0] -> scan_out[0]  core_clk       2035         0     2035 inverted  PASS
   7      scan_in[7] -> scan_out[7]  core_clk       2432         0     2432 true      PASS
   8      scan_in[8] -> scan_out[8]  hclk             59         0       59 inverted  PASS
   scan flops: 17533, on a chain 17533, off every chain 0

``scripts/flat_timing.sh`` was tried with the clock-tree netlist and a SPEF estimated from the
placement in place of the routed top (on the first database of the fourth attempt's figures,
before the net-name fix), so its figures are estimates and the run fails as it must (no routed
parasitics): tile minus spine clock mean +16.7 ps at SS (+13.8 ps at FF), setup +13.0 ps inside
the tiles, -32.7 ps across the tile boundary and -37.6 ps inside the top, hold +6.5, +15.5 and
-20.3 ps.
