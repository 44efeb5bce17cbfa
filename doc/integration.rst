Sauger-FPU integration notes
============================

Sauger-FPU is delivered as one hard block, ``sauger_fpu``, which holds eight placed copies of the
hard lane tile ``sauger_tile``. The core places ``sauger_fpu`` alone. The tile's views are
delivered as well, because the block's GDS and netlist refer to it and because its timing model is
what the block's own Liberty was built on. This page gives what the core's team needs to place
the block, feed it and time it. Every figure comes from run R10b (the top finished from R09's
routing with commit ``5ea360f``'s flow, the tile from R09) unless its row says otherwise, and the
views were written by ``make handoff`` from the databases that the R10b sign-off judged. Figures
that rest on the SRAM macro's typical-only view are estimates.

Run R11 (``runs/r11_closure.rst``) changed what these figures rest on, and its figures are not yet
carried into this page: the load-buffer macros moved west within their columns (between a VSS
and a VDD bump) with two M7 straps per rail over each, the tile's Liberty views now give setup
and hold as tables of the input transition with the derates included, the operand selects no
longer wait for the issue valid, and the top's layout is new. The pin map, the budgets and the
reset sequences did not change.

Hand-off views
--------------

``make handoff`` writes the views of each level to ``build/handoff/LEVEL/`` and lists every file
in ``build/handoff/manifest.txt`` with its size, its hash, the database that it came from and the
verdict of that database's sign-off run. It first checks that each database and GDS is the very
file that sign-off read (by the hashes in the sign-off report), and it then reads every view back
once in a tool session of its own.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - File
     - Contents
     - Read back
   * - ``LEVEL.gds``
     - Layout with the kit's cells merged in. The top holds the tile's layout. The memories are
       empty cells, since the kit ships no layout for them.
     - KLayout: one top cell, outline equal to the abstract's
   * - ``LEVEL.lef``
     - Abstract: signal pins, ``VDD`` and ``VSS`` pins, and obstructions over every layer used
     - OpenROAD: a pin for every port bit of the netlist, both supplies
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``sauger_tile_typical.lib``
     - Timing models at SS, FF and (tile only) TT, func mode
     - OpenSTA: every port of the netlist present, then timed in a wrapper (see below)
   * - ``LEVEL_CORNER.insertion``
     - Mean clock arrival at the level's registers for that corner, from the clock pin
     - 
   * - ``LEVEL.v``
     - Routed netlist without fill and taps
     - Links against the kit and the views below it
   * - ``LEVEL_SS.spef``, ``_TT``, ``_FF``
     - Sign-off's extraction. ASAP7 has one set of rules, so the three files are equal.
     - Every net with a load is annotated
   * - ``LEVEL_MODE_CORNER.sdc``
     - The constraints of each mode (``func``, ``shift``) at each corner as sign-off read them,
       in ps and fF
     - Read on the linked netlist with that corner's views and SPEF, ``check_setup`` clean

The top's typical Liberty is not delivered. The top's flow settings give the tiles and the
memories no typical view, so a typical session would time them as black boxes.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Level
     - Outline (um)
     - Pins
   * - ``sauger_fpu``
     - 425.520 x 146.340
     - 4,251 signal pins on M7 (north and south) and M6 (east and west); ``VDD`` and ``VSS`` on M9
   * - ``sauger_tile``
     - 102.384 x 50.760
     - 491 signal pins, all on the north edge on M5; ``VDD`` and ``VSS`` on M6

Pins of ``sauger_fpu`` by interface. Positions run from the south-west corner, along the edge
(x on the north and south edges, y on the east and west edges).

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 10 38

   * - Ports
     - Edge
     - Layer
     - Pins
     - Span along the edge (um)
   * - ``rf_*``
     - north
     - M7
     - 2,560
     - 2.768 to 422.160, each lane above its column
   * - ``iss_*``
     - north
     - M7
     - 96
     - 204.880 to 220.688
   * - ``core_clk``, ``core_rst_n``
     - north
     - M7
     - 2
     - 213.328 to 213.520
   * - ``res_*``
     - south
     - M7
     - 1,216
     - 2.832 to 403.536, each lane below its column
   * - ``ld_*`` (``ld_ready`` among them)
     - south
     - M7
     - 272
     - 86.160 to 422.096
   * - ``ahb_*``
     - east
     - M6
     - 83
     - 54.160 to 91.280
   * - ``hclk``, ``hresetn``
     - east
     - M6
     - 2
     - 91.728 and 92.176
   * - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - west
     - M6
     - 19
     - 54.928 to 91.408
   * - ``test_mode``
     - west
     - M6
     - 1
     - 56.848

Inside the block the north tiles are mirrored (``MX``), so every tile's pin edge faces the feeder
spine. The block routes signals up to M7, and M8 and M9 carry its power mesh only. Over the block
the core must not route signals on M1 to M9.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's own registers, not from the clock
pin. An input budget is the latest arrival after that point, and an output budget is the time
that the outside needs before the next edge at that point. Input minimum delays are 0, so the
block meets hold against a launch at that point. Drivers are BUFx2 and loads 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 36 10 12 14 28

   * - Ports
     - Dir
     - Clock
     - Budget (ps)
     - Note
   * - ``rf_*``
     - in
     - ``core_clk``
     - 610
     - register-file operands
   * - ``iss_*``
     - in
     - ``core_clk``
     - 555
     - issue fields and buffer read requests
   * - ``ld_valid``, ``ld_entry``, ``ld_lanes``, ``ld_data``
     - in
     - ``core_clk``
     - 445
     - 
   * - ``ld_ready``
     - out
     - ``core_clk``
     - 500
     - 
   * - ``res_*``
     - out
     - ``core_clk``
     - 500
     - 
   * - ``ahb_*``, ``hresetn``
     - in, out
     - ``hclk``
     - 1000
     - each way
   * - ``core_rst_n``
     - in
     - none
     - 1111
     - wire bound (``set_max_delay -ignore_clock_latency``), no hold
   * - ``scan_in``, ``scan_out``
     - in, out
     - both
     - 100 (func), 4000 (shift)
     - chain 8 on ``hclk``
   * - ``scan_en``, ``test_mode``
     - in
     - ``core_clk``
     - 4000 (shift)
     - held at 0 in func and at 1 in shift

The point that the budgets count from, at each corner:

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - Clock
     - Reference register (SS)
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - ``u_regs.u_core.count_clear_reg``
     - 466.4
     - 340.0
     - 268.6
   * - ``hclk``
     - ``u_regs.u_core.gen_policy[0]`` synchronizer
     - 166.8
     - 118.4
     - 91.4

These arrivals are sign-off's, with the BUFx2 driver on the clock pins and the 5% derates. The
delivered SDC names the reference register with ``-reference_pin``, so a tool that reads the
block flat counts from the same point. At sign-off all 3,256 ``core_clk`` port registers lie
within 44.0 ps of the mean at SS and the 57 ``hclk`` port registers within 5.5 ps.

Port paths at SS (R10b), worst slack by group, as sign-off times them:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14

   * - Ports
     - Count
     - Setup (ps)
     - Hold (ps)
   * - ``iss_*``
     - 96
     - -49.7
     - +5.4
   * - ``rf_*``
     - 2,560
     - +126.9
     - +8.3
   * - ``ld_*`` in
     - 271
     - +7.7
     - +58.2
   * - ``ld_ready``
     - 1
     - +162.7
     - +346.1
   * - ``res_*``
     - 1,216
     - +120.9
     - +151.7
   * - ``ahb_*`` in (those with a load)
     - 49
     - +1,051.2
     - +26.6
   * - ``ahb_*`` out
     - 34
     - +1,066.0
     - +144.0

The issue ports miss setup, and the buffer's request entry misses hold at FF by 8.0 ps (see the
last section).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 14 32

   * - Clock
     - Pin
     - Func
     - Shift
     - Domain
   * - ``core_clk``
     - north, M7, x 213.3 um
     - 1111 ps
     - 10 ns
     - pipes, feeders, load-data buffer, counters
   * - ``hclk``
     - east, M6, y 91.7 um
     - 2500 ps
     - 10 ns
     - AHB-Lite slave and POLICY

The two clocks are asynchronous. Every crossing lands on a two-stage synchronizer or on data held
by a synchronized handshake, and is bounded to 1111 ps in the SDC. ``core_clk`` runs from its pin
down the middle channel to a root buffer in the spine's centre, then along a balanced trunk to one
tap per column, which clocks the column's two tiles and the spine's registers and macro.

Insertion delay from the clock pin to the mean of the registers:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Point
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``sauger_fpu`` registers, ``core_clk``, sign-off (pin driven by BUFx2)
     - 466.4
     - 340.0
     - 268.6
   * - ``sauger_fpu`` registers, ``core_clk``, Liberty (``.insertion``, ideal edge, views of
       ``c43129f``)
     - 421.7
     - not delivered
     - 253.2
   * - ``sauger_tile`` registers, sign-off of the tile (pin driven by BUFx2)
     - 229.8
     - 166.2
     - 130.8
   * - ``sauger_tile`` registers, Liberty (``.insertion``, from the pin)
     - 209.3
     - 154.2
     - 122.7

Inside the block the tile registers' mean arrival is 2.6 ps after the spine's at SS and 7.9 ps at
FF (flat timing on the routed netlists, R09).

Resets
------

Each domain has its own active-low reset, and every flop has a synchronous reset or none. The
sequences below are those that the testbench checks.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Sequence
     - First accepted cycle
   * - ``core_rst_n``
     - May change at any time. A three-stage synchronizer asserts and releases the core reset on
       ``core_clk`` edges. ``ld_ready`` falls two or three cycles after ``core_rst_n`` falls.
     - With ``core_rst_n`` rising at least 40 ps before ``core_clk`` edge 1, ``ld_ready`` rises
       after edge 3 and the first cycle that accepts a transfer or an issue ends at edge 4. A
       later rise can add one cycle, so the scheduler must watch ``ld_ready``.
   * - ``hresetn``
     - The bus reset, asserted and released on ``hclk`` edges by the system.
     - An access in the first ``hclk`` cycle after ``hresetn`` rises completes normally.
   * - ``core_rst_n``, seen on AHB-Lite
     - An access to a core-side register while the core is in reset ends with ERROR.
     - OKAY from the third ``hclk`` rising edge after ``ld_ready`` rises. At the second, either
       response.
   * - Power-up
     - Both resets must overlap for at least three ``hclk`` cycles, so that the handshake
       synchronizers, which have no reset, settle.
     - As above for each domain.

Issue has no ready. An issue presented while ``ld_ready`` is low is ignored, and nothing reports
the loss. A reset of one domain alone leaves the other running.

Power
-----

The block's supply pins are its M9 straps: 70 for ``VDD`` and 70 for ``VSS``, 2.0 um wide on a
6 um pitch per rail, running north to south over the whole block (y 2.151 to 144.189 um). The
tile's are its M6 straps, 10 per rail, 0.288 um wide on a 5.4 um pitch, running east to west;
inside the block they are fed by the top's M7 straps.

Sign-off feeds the block from bumps of 16 um on a 50 um pitch per rail, modelled as three points
along each M9 strap of the bump's rail that lies wholly under the bump (171 ``VDD`` and 153
``VSS`` points, ``signoff/sauger_fpu.power.toml``). The core's bump map must give at least this.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Rail
     - Bump centres (um)
     - Count
   * - ``VDD``
     - x = 12.76 + 50 j (j = 0 to 8), y = 23.17, 73.17, 123.17
     - 27 bumps
   * - ``VSS``
     - x = 37.76 + 50 j (j = 0 to 7), y = 23.17, 73.17, 123.17
     - 24 bumps

The specification's static drop is 3% of the supply per rail, of which the top takes 2% and the
tile 1%, since their drops add. Each memory macro counts 3 mW, because its view gives no power
of its own.

.. list-table::
   :header-rows: 1
   :widths: 20 12 34 34

   * - Level
     - Share
     - ``VDD`` drop
     - ``VSS`` drop
   * - ``sauger_fpu`` (R10b)
     - 2%
     - 1.31% (9.19 mV, at ``u_ldb.u_ram_0``)
     - 2.53% (17.7 mV, at ``u_ldb.u_ram_3``), over its share
   * - ``sauger_tile`` (R09)
     - 1%
     - 0.26% (1.8 mV)
     - 0.23% (1.58 mV)

Sign-off took these drops at 146.0 mW (TT, the workload run, each tile at its own run's
11.83 mW). The standard-cell power at SS on the final netlists is 6.75 mW idle, 15.25 mW scalar
and 94.74 mW at full load, with the four memories' 19.9 mW beside it (estimates, R10b; see the
specification).

Scan and test
-------------

Every flop is a scan flop (SDFHx1, inverting output only). The chains are stitched by location
after placement, and ``reports/scan_chains.txt`` of the top's build gives their order.

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 58

   * - Chain
     - Clock
     - Flops
     - Order
   * - 0 to 3
     - ``core_clk``
     - 2,035, 2,237, 2,209, 2,055
     - ``scan_in[k]``, north tile ``u_tile_k``, spine flops of column k's north half,
       ``scan_out[k]``
   * - 4 to 7
     - ``core_clk``
     - 2,035, 2,204, 2,265, 2,434
     - ``scan_in[k]``, south tile ``u_tile_k``, spine flops of column k-4's south half,
       ``scan_out[k]``
   * - 8
     - ``hclk``
     - 59
     - ``scan_in[8]``, the register block's ``hclk`` flops, ``scan_out[8]``

A bit leaves chains 5 and 7 as it entered and every other chain inverted (each flop inverts).
In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz. ``test_mode``
opens every clock gate through its test enable, and ``scan_en`` puts every flop on its scan input.
In func mode both must be held at 0. No chain ends on the first stage of a synchronizer. The
shift simulation of all nine chains passes on the finished top (``make check-scan-sauger_fpu``).

Timing views and what they assume
---------------------------------

The Liberty models are written by ``flow/views.tcl`` from the routed database with sign-off's
parasitics, one corner a session, from the func constraints without their ``set_driving_cell``
and input delays. ``scan_en`` and ``test_mode`` are held at 0, so the models have no arcs on
them. Clock-to-output arcs count from the clock pin with a 23.5 ps edge at SS (15 ps at FF,
18 ps at TT), and ``LEVEL_CORNER.insertion`` gives the registers' mean arrival after that pin.
``write_timing_model`` leaves the derates out, so the flow times every input again with the 5%
derates on, at input transitions of 0 to 320 ps, and writes its setup and hold checks as tables
of the pin's transition. The top's models time the tiles by the tile models that its sign-off
read, and the memories by their typical view with 10% derates.

The hand-off times the SS model of each level as one cell in a wrapper, with the func SDC's
clocks, drivers and loads and each budget moved from the mean register arrival to the clock pin,
and sets it against the level's own timing at the same ports, with and without the derates
(``build/handoff/LEVEL/model_check.txt``):

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Ports (SS)
     - Own setup (ps)
     - Without derates
     - Model
     - Own hold (ps)
     - Without derates
     - Model
   * - ``iss_*``
     - -49.7
     - +17.7
     - +12.1
     - +5.4
     - +57.0
     - +66.0
   * - ``rf_*``
     - +126.9
     - +183.9
     - +187.8
     - +8.3
     - +61.5
     - +69.2
   * - ``ld_*`` in
     - +7.7
     - +76.4
     - +74.2
     - +58.2
     - +106.2
     - +113.1
   * - ``res_*``
     - +120.9
     - +142.6
     - +125.1
     - +151.7
     - +160.1
     - +179.1
   * - ``opr_*`` (tile)
     - +18.3
     - +78.8
     - +35.8
     - +18.4
     - +44.8
     - +42.8
   * - ``ctl_*`` (tile)
     - +102.6
     - +157.4
     - +120.3
     - +25.6
     - +52.2
     - +50.4
   * - ``res_*`` (tile)
     - +83.6
     - +94.6
     - +65.8
     - +129.0
     - +136.2
     - +165.6

The tile's rows come from the current flow, whose input checks carry the derates. Setup at the
tile's inputs reads 17 to 18 ps more optimistic through the model than in the tile's own timing.
That is the OCV on the clock path to the reference register: its late arrival is 248.0 ps at SS,
and the budgets above are moved by the mean of 229.8 ps. The outputs read 18 ps more pessimistic,
and hold at the inputs 2 to 24 ps more optimistic.

The top's rows come from models written before the flow re-timed the inputs (the views of commit
``c43129f``), because the re-timing takes over an hour a corner at the top and had not ended for
this run. Those models agree with the top's own timing without derates to within 6 ps at the
functional inputs, and miss the derates entirely: timed through them, the issue ports pass by
12.1 ps where the block misses by 49.7 ps.

The core's timing must therefore either hold the block to the port budgets above, as sign-off
does, or keep its own margin at the block's inputs: about 20 ps with the current models, and the
block's full OCV (57 to 69 ps at SS on the input paths) with models written without it.

The delivered SDCs are the constraints of each mode exactly as sign-off read them: every Tcl
expression, environment variable and mean-arrival reference resolved, in ps and fF. They name the
block's own ports and registers and suit a flat or block-level run. The reference register is
the one nearest the mean at each corner, so each corner has its own file (at SS
``u_regs.u_core.count_clear_reg``, at FF ``operand[2235]_reg``). Read back one corner a session,
they give sign-off's figures: at the top, setup -49.7 ps at SS and hold -8.0 ps at FF, and at
the tile setup +16.5 ps at SS and hold +4.8 ps at FF. In shift mode OpenSTA reports the
functional outputs and the flops' D inputs as unconstrained (6,472 endpoints at the top, 2,460 in
the tile), because ``scan_en`` takes every flop to its scan input.

The tile's models were written again by the hand-off with the current flow. Against the tile
models that the top's sign-off read (R09, written before the input re-timing), their setup checks
are 24 ps larger on average, their hold checks 22 ps, and their clock-to-output arcs 34 ps slower
(7 ps of that from the clock edge at the pin). The top's own models and timing use the tile
models that its sign-off read.

What is not signed off
----------------------

The block is not signed off. Sign-off of R10b ends OPEN at the top and (R09) at the tile, with
these items open:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Item
     - Figure
     - Where
   * - Setup, func, SS
     - -49.7 ps, 223 endpoints
     - ``iss_*_valid`` and ``iss_*_src_*`` into the operand registers
   * - Hold, FF and TT
     - -8.0 ps (6 endpoints), -6.1 ps (3)
     - ``iss_ldb_entry`` into the buffer's request registers
   * - Slew at SS
     - 7 pins over 320 ps, worst 359 ps
     - placement buffers in the spine
   * - Static drop, ``VSS``
     - 2.53% against the top's 2%
     - east memory, 29 um from the nearest ``VSS`` bump
   * - Tile control mutants
     - 13 of 20 caught, bar 14
     - stage clock-gate enables
   * - Flat timing across the tile boundary (own check)
     - -64.4 ps setup
     - issue control into the tiles, which the Liberty views do not show
   * - Top Liberty at TT
     - not delivered
     - no typical view of the tiles and memories in the top's settings

Paths through the memories and the power and drop figures rest on the macro's typical-only view
and are estimates. Glitch power is not counted.
