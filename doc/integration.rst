Sauger-FPU integration notes
============================

Sauger-FPU is delivered as one hard block, ``sauger_fpu``, which holds eight placed copies of the
hard lane tile ``sauger_tile``. The core places ``sauger_fpu`` alone. The tile's views are
delivered as well, because the block's GDS and netlist refer to it and because its timing model is
what the block's own Liberty was built on. This page gives what the core's team needs to place
the block, feed it and time it.

Release 1.0 is commit ``a5a778d``. Its views come from run R13, in which ``make signoff`` rebuilt
both levels in a clean clone of that commit and signed them off, and ``make handoff`` then wrote
the views from the databases that those sign-off runs judged. The tile is signed off
(SIGNOFF PASS). The block is not (SIGNOFF OPEN), and the last section lists what is open. Every
figure on this page is R13's unless it names another run. Figures that rest on the SRAM macro's
typical-only view are estimates.

Hand-off views
--------------

``make handoff`` writes the views of each level to ``build/handoff/LEVEL/`` and lists every file
in ``build/handoff/manifest.txt`` with its size, its hash, the database that it came from and the
verdict of that database's sign-off run. It first checks that each database and GDS is the very
file that sign-off read (by the hashes in the sign-off report), and it then reads every view back
once in a tool session of its own. In R13 it wrote 18 files for the tile and 14 for the block, and
every read-back passed.

R13's manifest gives its source as commit ``a5a778d`` with uncommitted changes. The only change in
that clone was ``runs/signoff.csv``, to which the sign-off runs write their figures (``--record``)
and which no build step reads.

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
memories no typical view, so a typical session would time them as black boxes. R13's hand-off
reports this as open.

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

Pins of ``sauger_fpu`` by interface, as R13's abstract places them. Positions run from the
south-west corner, along the edge (x on the north and south edges, y on the east and west edges).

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
block is timed for hold against a launch at that point. Drivers are BUFx2 and loads 10 fF.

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

The point that the budgets count from, at each corner (R13):

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - Clock
     - Reference register (SS)
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - ``operand[1962]_reg``
     - 472.8
     - 346.8
     - 275.6
   * - ``hclk``
     - ``u_regs.request_word[1]_reg``
     - 166.6
     - 119.2
     - 92.7

These arrivals are sign-off's, with the BUFx2 driver on the clock pins and the 5% derates. The
delivered SDC names the reference register with ``-reference_pin``, so a tool that reads the
block flat counts from the same point.

The port registers do not all sit at the mean. At SS, 3,239 of the 3,257 ``core_clk`` port
registers lie within sign-off's limit of 55.6 ps of it, and 18 registers of the ungated tree lie
beyond. The worst is ``u_result.g_fma[1].u_pipe.g_stage[1].stage_valid_reg``, whose clock arrives
at 383.7 ps, 89.1 ps before the mean. At TT 10 registers lie beyond the limit (worst 62.2 ps),
and at FF every one lies within 46.9 ps. The 56 ``hclk`` port registers lie within 14.3 ps of
their mean at SS.

Port paths at SS (R13), worst slack by group, as the hand-off times the block's netlist with
sign-off's constraints and parasitics:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14

   * - Ports
     - Count
     - Setup (ps)
     - Hold (ps)
   * - ``iss_*``
     - 96
     - -48.1
     - +17.8
   * - ``rf_*``
     - 2,560
     - +134.0
     - +24.9
   * - ``ld_*`` in
     - 271
     - +4.5
     - +63.7
   * - ``ld_ready``
     - 1
     - +327.6
     - +194.4
   * - ``res_*``
     - 1,216
     - +74.0
     - +117.7
   * - ``ahb_*`` in (those with a load)
     - 49
     - +1,096.3
     - +25.1
   * - ``ahb_*`` out
     - 34
     - +1,122.8
     - +144.7
   * - ``hresetn``
     - 1
     - +1,137.7
     - +45.6

The issue ports miss setup by 48.1 ps. At FF, 14 inputs of ``rf_fma0_c`` and ``rf_fma1_c`` miss
hold by up to 4.8 ps (see the last section). Paths that end at the memories' pins, from
``ld_*`` and the buffer read requests among ``iss_*``, rest on the macro's typical-only view and
are estimates.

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

Insertion delay from the clock pin to the mean of the registers (R13):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Point
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``sauger_fpu`` registers, ``core_clk``, sign-off (pin driven by BUFx2)
     - 472.8
     - 346.8
     - 275.6
   * - ``sauger_fpu`` registers, ``core_clk``, Liberty (``.insertion``, from the pin)
     - 437.5
     - not delivered
     - 263.2
   * - ``sauger_tile`` registers, sign-off of the tile (pin driven by BUFx2)
     - 230.1
     - 166.3
     - 130.8
   * - ``sauger_tile`` registers, Liberty (``.insertion``, from the pin)
     - 209.5
     - 154.3
     - 122.8

Inside the block the tile registers' mean arrival is 6.8 ps after the spine's at SS and 13.2 ps at
FF (flat timing on R13's routed netlists).

Resets
------

Each domain has its own active-low reset, and every flop has a synchronous reset or none. The
sequences below are those that the testbench checks. In R13's sign-off every run of the testbench
passes on the RTL and on the synthesized and final netlists.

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
     - Both resets must overlap for at least four ``hclk`` cycles, so that the handshake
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
   * - ``sauger_fpu`` (R13, estimate)
     - 2%
     - 1.34% (9.37 mV, at ``u_ldb.u_ram_3``)
     - 1.44% (10.1 mV, at ``u_ldb.u_ram_3``)
   * - ``sauger_tile`` (R13)
     - 1%
     - 0.26% (1.8 mV)
     - 0.23% (1.58 mV)

Sign-off took these drops at 145.9 mW (TT, the workload run, each tile at its own run's
11.83 mW). The standard-cell power at SS on the final netlists is 6.65 mW idle, 15.17 mW scalar
and 94.32 mW at full load, with the four memories' 19.9 mW beside it (estimates, R13; see the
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
     - Flops (R13)
     - Order
   * - 0 to 3
     - ``core_clk``
     - 2,040, 2,235, 2,243, 2,213
     - ``scan_in[k]``, north tile ``u_tile_k``, spine flops of column k's north half,
       ``scan_out[k]``
   * - 4 to 7
     - ``core_clk``
     - 2,028, 2,235, 2,221, 2,259
     - ``scan_in[k]``, south tile ``u_tile_k``, spine flops of column k-4's south half,
       ``scan_out[k]``
   * - 8
     - ``hclk``
     - 59
     - ``scan_in[8]``, the register block's ``hclk`` flops, ``scan_out[8]``

A bit leaves chains 0 and 4 as it entered and every other chain inverted (each flop inverts).
In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz. ``test_mode``
opens every clock gate through its test enable, and ``scan_en`` puts every flop on its scan input.
In func mode both must be held at 0. No chain ends on the first stage of a synchronizer. In R13
the shift simulation of all nine chains passes on the finished top, with all 17,533 flops on a
chain (``make check-scan-sauger_fpu`` runs it alone).

Timing views and what they assume
---------------------------------

The Liberty models are written by ``flow/views.tcl`` from the routed database with sign-off's
parasitics, one corner a session, from the func constraints without their ``set_driving_cell``
and input delays. ``scan_en`` and ``test_mode`` are held at 0, so the models have no arcs on
them. Clock-to-output arcs count from the clock pin with a 23.5 ps edge at SS (15 ps at FF,
18 ps at TT), and ``LEVEL_CORNER.insertion`` gives the registers' mean arrival after that pin.
``write_timing_model`` leaves the derates out, so the flow times every input again with the 5%
derates on, at input transitions of 0 to 320 ps, and writes its setup and hold checks as tables
of the pin's transition. In R13 both levels' models were written this way. The top's models time
the tiles by the tile models that its sign-off read, and the memories by their typical view with
10% derates.

The hand-off times the SS model of each level as one cell in a wrapper, with the func SDC's
clocks, drivers and loads and each budget moved from the mean register arrival to the clock pin,
and sets it against the level's own timing at the same ports, with and without the derates
(``build/handoff/LEVEL/model_check.txt``). In R13 the budgets were moved by 472.3 ps on
``core_clk`` and 166.6 ps on ``hclk`` at the top, and by 230.1 ps in the tile.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Ports (SS, R13)
     - Own setup (ps)
     - Without derates
     - Model
     - Own hold (ps)
     - Without derates
     - Model
   * - ``iss_*``
     - -48.1
     - +22.6
     - -23.5
     - +17.8
     - +70.4
     - +59.6
   * - ``rf_*``
     - +134.0
     - +192.4
     - +158.8
     - +24.9
     - +79.5
     - +65.2
   * - ``ld_*`` in
     - +4.5
     - +72.4
     - +32.8
     - +63.7
     - +122.3
     - +108.3
   * - ``ld_ready``
     - +327.6
     - +339.4
     - +342.1
     - +194.4
     - +205.0
     - +212.5
   * - ``res_*``
     - +74.0
     - +97.9
     - +99.8
     - +117.7
     - +124.3
     - +121.1
   * - ``ahb_*`` in
     - +1,096.3
     - +1,126.5
     - +1,098.4
     - +25.1
     - +44.1
     - +55.1
   * - ``ahb_*`` out
     - +1,122.8
     - +1,139.1
     - +1,150.8
     - +144.7
     - +152.8
     - +210.0
   * - ``hresetn``
     - +1,137.7
     - +1,158.0
     - +1,139.9
     - +45.6
     - +65.0
     - +75.1
   * - ``core_rst_n``
     - +989.7
     - +993.8
     - +517.9
     - not timed
     - not timed
     - not timed
   * - ``scan_in``
     - +423.6
     - +474.7
     - +452.8
     - +62.6
     - +102.0
     - +102.2
   * - ``scan_out``
     - +458.1
     - +482.8
     - +481.8
     - +125.0
     - +132.0
     - +138.0
   * - ``opr_*`` (tile)
     - +14.9
     - +75.6
     - +32.3
     - +18.5
     - +45.1
     - +43.0
   * - ``ctl_*`` (tile)
     - +105.2
     - +159.8
     - +122.8
     - +23.8
     - +50.4
     - +48.5
   * - ``core_rst_n`` (tile)
     - +349.0
     - +385.5
     - +366.7
     - +50.2
     - +78.9
     - +74.1
   * - ``res_*`` (tile)
     - +82.0
     - +93.1
     - +91.9
     - +128.8
     - +136.0
     - +142.6
   * - ``scan_in`` (tile)
     - +708.2
     - +736.1
     - +725.6
     - +47.1
     - +74.9
     - +71.8
   * - ``scan_out`` (tile)
     - +168.2
     - +175.2
     - +173.9
     - +118.2
     - +124.8
     - +132.2

Setup at the tile's inputs reads 17.4 to 17.7 ps more optimistic through the model than in the
tile's own timing. In R10b the gap was also 17 to 18 ps, and it came from the OCV on the clock
path to the reference register, whose late arrival was 248.0 ps at SS against the 229.8 ps mean
that the budgets were moved by. R13 did not report that late arrival, so the cause is not
confirmed for R13. The tile's outputs read 5.7 to 9.9 ps more optimistic through the model.

At the top, setup reads 24.6 to 29.2 ps more optimistic through the model at the issue, operand,
load and scan inputs, and about 2 ps at the AHB inputs and ``hresetn``. The outputs read 14.5 to
28.0 ps more optimistic. Timed through the model, the issue ports miss by 23.5 ps where the
block's own timing misses by 48.1 ps. The hand-off gives no reason for these gaps.

Hold reads more optimistic through the model at every port. In the tile the gap is 23.9 to
24.7 ps at the inputs and 13.8 to 14.0 ps at the outputs. At the top it is 39.6 to 44.6 ps at the
issue, operand, load and scan inputs, about 30 ps at the AHB inputs and ``hresetn``, and 3.4 to
18.1 ps at the result, ``ld_ready`` and scan outputs. The AHB outputs read 65.3 ps more optimistic
(+210.0 against +144.7 ps), which is not explained.

At the top ``core_rst_n`` reads the other way. The model gives it 471.8 ps less slack than the
block's own timing (+517.9 against +989.7 ps). This is the largest gap in the check, and it is not
explained. The port has no budget, only the 1111 ps bound, and both figures meet it.

The core's timing must therefore either hold the block to the port budgets above, as sign-off
does, or keep its own margin on top of the models at the block's ports. With R13's models that
margin must cover gaps of up to 29.2 ps for setup, and for hold up to 44.6 ps at the inputs and
65.3 ps at the outputs.

The delivered SDCs are the constraints of each mode exactly as sign-off read them: every Tcl
expression, environment variable and mean-arrival reference resolved, in ps and fF. They name the
block's own ports and registers and suit a flat or block-level run. The reference register is
the one nearest the mean at each corner, so each corner has its own file (for ``core_clk`` at SS
``operand[1962]_reg`` and at FF ``operand[316]_reg``, for ``hclk`` ``u_regs.request_word[1]_reg``
at both). Read back one corner a session, R13's files give sign-off's figures: at the top, setup
-48.1 ps at SS and hold -4.8 ps at FF, and at the tile setup +14.9 ps at SS and hold +6.7 ps at
FF. In shift mode OpenSTA reports the functional outputs and the flops' D inputs as
unconstrained (6,472 endpoints at the top, 2,460 in the tile), because ``scan_en`` takes every
flop to its scan input.

The tile's models were written again by the hand-off, in func mode. In R13 they differ from the
tile models that the top's sign-off and the top's own models read only in the setup and hold
checks on ``scan_en`` and ``test_mode``. The build writes its models without a mode, with both
inputs free, so they carry those checks, and the hand-off's models have none. Every other arc is
the same.

What is not signed off
----------------------

The block is not signed off. R13's sign-off ends PASS at the tile (setup +14.9 ps at SS, hold
+6.7 ps at FF) and OPEN at the top, with these items open:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Item
     - Figure
     - Where
   * - Setup, func, SS
     - -48.1 ps, 391 endpoints
     - ``iss_*`` port paths into the operand registers (worst ``iss_fma0_src_c[3]`` to
       ``operand[656]_reg``)
   * - Hold, FF (func and shift)
     - -4.8 ps, 14 endpoints
     - ``rf_fma0_c`` and ``rf_fma1_c`` into operand registers of lanes whose clocks the useful
       skew delayed by one buffer
   * - Port skew, ``core_clk``, SS and TT
     - 89.1 ps (18 registers) at SS and 62.2 ps (10) at TT, against 55.6 ps
     - registers of the ungated tree that arrive early, such as
       ``u_result.g_fma[1].u_pipe.g_stage[1].stage_valid_reg``
   * - Slew at SS
     - 2 pins over 320 ps, worst 338.8 ps
     - ``place4479/Y`` and ``place4483/Y``
   * - Flat timing (own check)
     - -54.6 ps setup at SS on the top's paths, +2.3 ps across the tile boundary
     - ``iss_fma0_src_c[3]`` to ``operand[656]_reg``, the path of sign-off's setup miss
   * - Top Liberty at TT
     - not delivered
     - no typical view of the tiles and memories in the top's settings

R13's sign-off runs were not release runs (``signoff run --release``). The tile's report counts
20 of 20 control mutants caught, and notes 60% by the design's own bench alone, which it says is
what binds at a release, against a limit of 70%.

Paths through the memories and the power and drop figures rest on the macro's typical-only view
and are estimates. Glitch power is not counted.
