Sauger-FPU specification
========================

Sauger-FPU is the floating-point execution cluster of one core of a 96-core server processor. It
has four pipes, FMA0, FMA1, ADD0 and ADD1, each eight binary32 lanes wide, and each pipe accepts one
operation in every cycle. The block runs at 900 MHz (1111 ps) on ASAP7 at the slow corner (SS,
0.63 V, 100 C) with 5% on-chip variation, and hold is also met at the fast corner. Ports,
encodings and registers are in the interface specification (``doc/interface.rst``). This page
describes how the block works and how it is built.

The block is eight copies of one lane tile, ``sauger_tile``, under a top, ``sauger_fpu``. A tile
holds two lanes of one FMA pipe and the same two lanes of one add pipe. The top holds everything
that all lanes share: the operand feeders, issue decode and the per-pipe control pipelines, the
result-bus control, the load-data buffer on four SRAM macros, and the AHB-Lite register block.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Unit
     - Level
     - Contents
   * - ``sauger_fma_lane``
     - tile
     - Five-stage fused multiply-add lane with late addend, close and far paths and a rounding
       dual adder.
   * - ``sauger_add_lane``
     - tile
     - Three-stage close/far adder with leading-one prediction.
   * - ``sauger_tile``
     - tile
     - Two FMA lanes and two add lanes, with their clock gates and isolation.
   * - ``sauger_feeder``
     - top
     - One operand: one-hot AND-OR source mux and a 256-bit operand register (OPR) in eight
       clock-gated lane groups. There are ten.
   * - ``sauger_issue_ctrl``
     - top
     - Decode of the four issue ports, operand selects and lane enables, control registers sent
       to the tiles, the FMA pipes' E3 slot history and the protocol checks.
   * - ``sauger_result_ctrl``
     - top
     - Valid, tag and scalar pipelines for the four result buses, and the stage-2 bypass
       registers when ``BYPASS_DEPTH`` is 2.
   * - ``sauger_ldb``
     - top
     - Load-data buffer control and 512 lane valid bits, over four ``sauger_ldb_ram`` wrappers of
       the ``fakeregfile_64x64`` macro.
   * - ``sauger_regs``
     - top
     - AHB-Lite slave on ``hclk``, policy register and its synchronizers, activity counters and the
       snapshot handshake.
   * - ``sauger_sync``, ``sauger_clock_gate``
     - both
     - Synchronizer and integrated clock gate wrappers.

Pipeline
--------

Cycle ``t`` is the issue cycle. The issue fields arrive 555 ps into it and the register-file
operands 610 ps into it. Each feeder selects its operand and loads its OPR at the end of ``t``.
Latency counts from the OPR, so an operation of latency ``L`` loads its result register at the end
of cycle ``t+L`` and its result is on the bus in cycle ``t+L+1``.

FMA pipe
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Stage
     - Cycle
     - Work
   * - E1
     - t+1
     - Unpack and classify, Booth radix-4 recoding of b, partial products, first compressor
       levels, exponent sum. AND gates in front of the recoders hold the tree at zero unless E1
       holds a multiply.
   * - E2
     - t+2
     - Rest of the compressor tree and the 48-bit carry-propagate add of the product.
   * - E3
     - t+3
     - Leading-zero count and normalizing shift of the product. Subnormal factors need no stall.
   * - E4
     - t+4
     - The addend enters. Far path: alignment of the smaller operand with sticky. Close path:
       leading-one prediction and normalization of both operands.
   * - E5
     - t+5
     - Dual adder forming sum and sum+1, rounding by selection, special cases, flags, result
       register.

The addend skips the tree and joins at E4, so a dependent accumulation can issue two cycles after
its producer. The split into close and far paths that normalize ahead of a combined addition and
rounding follows *Floating-Point Fused Multiply-Add: Reduced Latency for Floating-Point Addition*
(Bruguera and Lang), section 3. The add lane's case split follows *Design of an ASIC-Based High
Speed 32-bit Floating Point Adder* (Deka), section IV.

FADD and FSUB in an FMA pipe skip E1 and E2 when they can. Operand a enters E3 in cycle ``t+1`` in
place of the product, c is held in the addend register and enters E4 in ``t+2``, and the latency is
3. Every operation passes E3 exactly once. A multiply-class operation issued in ``t-2`` holds E3 in
``t+1``, so an add issued in ``t`` then takes the long way through E1 and E2 with the tree isolated,
and has latency 5. The spine decides this from the pipe's own issue history and sends it to the
tiles as ``ctl_fma_long``. An example on FMA0:

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 52

   * - Issue
     - Operation
     - Latency
     - Reason
   * - 0
     - FMUL
     - 5
     - multiply class
   * - 1
     - FADD
     - 3
     - cycle -1 is empty
   * - 2
     - FADD
     - 5
     - the FMUL of cycle 0 holds E3 in cycle 3
   * - 3
     - FADD
     - 3
     - the FADD of cycle 1 has latency 3
   * - 4
     - FADD
     - 5
     - the FADD of cycle 2 has latency 5

The results appear in cycles 6, 5, 8, 7 and 10, so no two meet on the bus.

Add pipe
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Stage
     - Cycle
     - Work
   * - A1
     - t+1
     - Exponent difference, swap, far-path alignment with sticky, close-path one-bit alignment.
   * - A2
     - t+2
     - Close-path leading-one prediction and normalization, far-path preparation.
   * - A3
     - t+3
     - Dual adder, rounding, special cases, flags, result register.

Arithmetic
~~~~~~~~~~

Every lane supports RNE, RTZ, RDN and RUP and produces NV, DZ, OF, UF and NX. Subnormal inputs and
results are handled in hardware. Tininess is detected after rounding, and UF is raised only when
the result is tiny and inexact. Every NaN result is 0x7FC00000. NV is raised for a signaling NaN
input, for the sum of opposite infinities and for zero times infinity, also when the addend is a
quiet NaN. DZ is never set. The reference model (``model/sauger_fp.py``) defines every result bit.

Operand feeders and bypass
--------------------------

Each of the ten operands has a one-hot AND-OR mux per bit in front of its OPR. The sources are the
register-file port, the load-data buffer, bypass stage 1 of each result bus and, with
``BYPASS_DEPTH`` 2, bypass stage 2. Stage 1 is the bus as driven in the issue cycle, straight from
the tiles' result registers. Stage 2 is a spine register that holds each bus for one more cycle.
Peak throughput is the same at either depth. The producer-to-consumer issue distances are:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Producer
     - Distance
     - Path
   * - FMA-pipe multiply class or long add
     - 2
     - ``late`` addend of an FMA on the same pipe
   * - Multiply class or long add
     - 6
     - bypass stage 1
   * - Short add (either pipe)
     - 4
     - bypass stage 1
   * - Any
     - one more than above
     - bypass stage 2 (depth 2 only)

The selects decode the operand's source field alone, whether or not an issue is accepted, so the
issue valid stays off the spine's latest path (it would add a gate level to each of the 256 selects
of an operand). Without an accepted issue the mux follows the source field and the OPR holds,
because its lane gates stay closed. Each OPR is split into eight 32-bit lane groups, each behind its own clock gate,
enabled by issue valid, pipe, operand use and lane (lane 0 only for a scalar). A ``late`` addend
does not load its OPR.

The late forward is lane-local. At E4 the FMA lane takes its own result register in place of the
addend. The spine checks the rule of the interface specification and counts a protocol error
when it is broken, and the lane takes the register's value all the same.

A scalar operation activates lane 0 only, so lanes 1 to 7 of its bus keep their previous values.
Its result may be forwarded to scalar consumers only. The spine keeps, for each bus stage,
whether the last result seen there was scalar, and counts a protocol error when a vector consumer
selects such a stage.

Gating policy
~~~~~~~~~~~~~

The gating policy never changes a result. GATE_EN off for a pipe opens only the gates of stage
registers whose contents are ignored without a valid (E1 to E4, A1, A2 and the addend pipeline).
OPR lane groups, result registers and stage-2 bypass registers keep their functional enables,
because their held values are visible or forwarded. ISO_EN off lets the operands into the
multiplier tree in every cycle.

With GATE_EN on, a stage register's clock gate opens only at the end of the cycle in which its
stage holds a valid operation, lane by lane, so a scalar operation opens lane 0's gates alone. For
an operation issued in cycle t, E1 and E2 open at t+1 and t+2 for latency 5 only, and so does each
addend register when c comes from the OPR rather than ``late``. E3 and E4 open at t+3 and t+4 at
latency 5, or at t+1 and t+2 at latency 3. A1 and A2 open at t+1 and t+2. The result registers
open at t+5, or t+3 for latency 3, and in every cycle of a core reset. A pipe's issue-control
registers open in the cycle of an accepted issue and during a core reset, and the buffer's
request register in the cycle of an accepted read request. A core reset drops every operation in
flight. With GATE_EN off, the E1 to E4, addend, A1 and A2 gates are open in every cycle, and for
up to three core cycles after a POLICY change either setting can apply.

Load-data buffer
----------------

The buffer holds returned load data until its consumer issues: 64 entries of 256 bits in four
``fakeregfile_64x64`` macros (two-port, 64 words of 64 bits, bit write mask), each behind the
``sauger_ldb_ram`` wrapper. Macro c holds lanes 2c and 2c+1 and sits in column c. A load transfer
writes its lanes through the write mask at the end of the accept cycle and sets their valid bits.

The scheduler asks for a read one cycle ahead of the consuming issue. The request's entry goes
straight from the ``iss_ldb_entry`` port to the macros' read address, and the control compares it
with the entry that a transfer writes in the same cycle. The macro read is disabled on a match,
so the array never sees a read and a write of one address in one cycle. The entry number is
registered with the request, and the entry's eight valid bits are looked up in the issue cycle,
off the late request path. Each lane of the read data is passed only where its valid bit is set,
so a lane that was never written, or was released, reads +0. To keep the lookup valid, a release
clears the entry's valid bits at the end of the issue cycle rather than the request cycle, and a
transfer's set wins over a release of the same entry.

Register block
--------------

The AHB-Lite slave runs on ``hclk`` at the east end of the spine. The POLICY register lives on
``hclk``. Each POLICY bit crosses into the core domain through its own two-stage synchronizer, which
the core reset returns to the default and which then follows the register continuously, so the
core copy agrees with the register two to three core cycles after any write or either reset.

Counters, STATUS and the buffer occupancy live in the core domain. A read of one of them raises a
request on ``hclk`` with the word address held stable. The core side synchronizes the request,
captures the addressed register into a 32-bit snapshot as the synchronized request rises, and
raises an acknowledge in the same edge. The ``hclk`` side synchronizes the acknowledge, copies the
snapshot and returns it with OKAY, drops the request and waits for the acknowledge to fall before
it raises another. The address is held until the next request and the snapshot until the core sees
that request, so both are stable while the synchronized handshake qualifies them, and neither
needs a synchronizer of its own.

The handshake is kept out of both resets. On the core side the request synchronizer and the
acknowledge have no reset, just as the ``hclk`` side's synchronizers of the acknowledge and of the
core's reset state have none. A core reset during a read therefore cannot take a second snapshot
for a request that ``hclk`` still holds, nor drop the acknowledge early. A falling acknowledge
always means that the core has seen the request fall. The core reset reaches ``hclk`` only through
the synchronizer of ``ld_ready``. If ``hclk`` sees the core in reset before a read completes, the
read ends with ERROR, and its request stays up until the core has acknowledged it. Otherwise the
read ends OKAY with its own snapshot, which was taken after its request rose, so the value is one
that the addressed register held during the read.

After an ``hclk`` reset the acknowledge synchronizer still shows the true acknowledge. While
``hclk`` sees the core running, the reset keeps a request that the core has not yet acknowledged,
and the slave leaves reset in the state that waits for the acknowledge to fall. While ``hclk``
sees the core in reset, an ``hclk`` reset drops the request at once, which also clears an unknown
request at power-up. The core can still acknowledge a request dropped this way, and that
acknowledge can take three core cycles and then three ``hclk`` cycles to show. The slave therefore
starts no request in the six ``hclk`` cycles after ``hresetn`` rises, and then waits for any
acknowledge to fall. A read that follows an ``hclk`` reset always gets a fresh snapshot.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Clock
     - Functional
     - Shift
     - Domain
   * - ``core_clk``
     - 1111 ps
     - 10 ns
     - pipes, feeders, load-data buffer, counters
   * - ``hclk``
     - 2500 ps
     - 10 ns
     - AHB-Lite slave and POLICY

The clocks are asynchronous. The modes are ``func`` and ``shift``. In ``shift`` both clocks run at
100 MHz and ``scan_en`` and ``test_mode`` are held at 1, so every clock gate is open. Both clocks
run continuously in each mode, because a core-side register read waits for ``core_clk``.

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous
reset. ``hresetn`` is the AHB-Lite bus reset, which the system asserts and releases on ``hclk``
edges, so the slave uses it directly. ``core_rst_n`` may change at any time. It passes through a
three-stage synchronizer whose last stage is the internal core reset, and ``ld_ready`` is that
same flop. ``ld_ready`` is therefore low in exactly the cycles whose closing edge applies the
reset, and no transfer or issue is accepted in them. Any flop with a synchronous reset behind a
clock gate has the reset in its gate enable.

A reset of either domain alone leaves the other running. The interface specification lists what
each clears and the first cycle in which each port accepts a transfer again.

Floorplan
---------

The tile is a 2:1 rectangle with every pin on its north edge on M5, the even lane's pins in the
west half, control and clock in the middle and the odd lane's pins in the east half. Inside, each
lane pair takes one half, with the add lane and the FMA back end near the pin edge and the
multiplier tree deepest. The tile routes to M6, and its M6 straps are its supply pins.

The top places the tiles in a north and a south row of four, mirrored so that every pin edge faces
the feeder spine between the rows. North tiles are ``MX`` and south tiles ``R0``. Lane l of every
pipe lies in column l/2, so the data of one lane stays inside one column. Column c of the spine
holds the feeder slices for lanes 2c and 2c+1 of all ten operands, macro c (upright, ``R0``,
with its pin edge toward the slice logic and a 2 um halo) and the stage-2 bypass registers of
those lanes. The spine centre holds issue decode, the per-pipe control pipelines and the buffer
control. The register block sits at the east end and the scan ports at the west end.

Operands and issue enter on the north edge, each lane's ``rf_`` bits above its column.
Results and load data leave on the south edge, below their columns. AHB-Lite is on the east edge.
The top routes to M7, and over the tiles only M7 is the top's. M8 and M9 carry power, fed from
bumps of 16 um on a 50 um pitch per rail.

Main sizes
~~~~~~~~~~

The tile outline is set for 62% starting utilization of its scan-mapped cell area plus taps and
clock gates. With the planned 24,600 cells and about 3,150 um2 of that area, the core is
3,150 / 0.62 = 5,080 um2, which at 2:1 gives about 101 x 50.5 um. The flow computes the outline
from the synthesized netlist and prints it. The top's width is four tiles and three 4 um channels
plus the margins, about 419 um, and its height two tiles and a spine of about 40 um, about 145 um.

Clock tree
----------

``core_clk`` enters at the north edge centre and runs down the middle channel to a root buffer in
the spine's centre. The root drives two branches.

* The tile trunk is built by the flow's own script. The root feeds one buffer midway between
  columns 0 and 1 and one midway between columns 2 and 3, and each of these feeds the taps of its
  two columns. A tap sits in the middle of its column and drives the clock pins of the column's
  north and south tile. Every tap is two equal wires from the root.
* The register tree clocks the spine's flops and clock gates and the macros' clocks. The tree
  builder makes it from the flops up. Its input is a chain of delay buffers from the root, and
  the flow lengthens the chain until the mean clock arrival at the spine's registers is no earlier
  than the mean arrival at the tiles' registers, which is the tap arrival plus the tile's own
  insertion from its timing views (about 200 ps at SS). The macros' clock pins are kept off the
  tree builder, which would give them a macro tree of their own, and join the leaf net that
  clocks the nearest ungated spine flop.

* The 80 operand lane gates take their enables late in the cycle from the issue ports. Each is
  a pair of ICGx4 cells on the same clock, enable and test enable, each clocking half of the
  lane's 32 flops directly (the halves cut along the longer side of their spread, which keeps
  the clock slew at the flops under 60 ps at TT), with a delay buffer in front of the pair, so
  the gates see their clock only their own delay ahead of their flops. Below the other clock
  gates the tree builder's own buffers stay.
* Registers on a port's path stay within 5% of the period of the mean clock arrival of all the
  top's registers, from which the port budgets count. After the tree is built, the flow moves
  each group of such registers behind one clock gate, and the ungated register tree, towards
  that mean at the slow corner in steps of one buffer: a delay buffer in front of an early
  group's gate, and for a late one a delay buffer taken out or the gate clocked one level higher.

Tile and spine registers must agree within 30 ps at the slow corner. The clock-tree stage writes
the two means at each corner to ``reports/5_cts_balance.txt``, and flat timing across the
hierarchy measures them again on the routed design.

Timing budgets
--------------

Required times take 1111 ps less 35 ps of uncertainty, less the endpoint's setup, less 5% OCV on
the divergent clock branches and 30 ps of tile-to-spine skew where a path crosses the boundary.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Path
     - Estimate (ps)
     - Required (ps)
   * - ``rf_`` pin, port buffer, mux, OPR
     - 610 + 165
     - 1010
   * - ``iss_`` pin, decode, spine distribution, select, OPR
     - 555 + 320
     - 1010
   * - ``iss_`` pin, decode, OPR clock-gate enable
     - 555 + 250
     - 930
   * - ``iss_ldb`` pin, macro read address with hold delay
     - 555 + 330
     - 990
   * - macro read data, mux, OPR
     - 380
     - 1010
   * - ``ld_`` pin, macro write pins
     - 445 + 175
     - 960
   * - tile result register, tile pin, spine, south pin
     - 350 + 100 + 500
     - 1046
   * - tile result register, spine mux, OPR
     - 300
     - 980
   * - OPR, tile pin, E1
     - 150 + 550
     - 980
   * - result register, late forward, E4
     - 780
     - 1040

The tile's port budgets follow: operand and control inputs arrive 200 ps after the clock, and
the tile presents its results within 350 ps of its clock, which leaves the top about 200 ps to
carry them to the south pins. Port minimum delays are zero, so the macro inputs fed from ports and
the OPRs need hold delay at the fast corner.

Power
-----

Power is judged on the standard cells alone, at the slow corner (SS, 0.63 V, 100 C), from the
testbench's idle, scalar and workload runs on the routed netlists of both levels with their
extracted parasitics. Idle power must be at most 15% of full-load power, and scalar power (lane 0
of both FMA pipes at full rate) at most 30%. The memories' power is given beside the figures and
not counted. Each run's activity covers the whole run, from time 0 through reset and start-up to
the bench's closing register reads, and the bench's steady window lies inside it.

.. list-table::
   :header-rows: 1
   :widths: 14 30 20 14 22

   * - Run
     - Activity window (steady window)
     - Standard cells
     - Of full load
     - Memories, not counted
   * - idle
     - 0 to 1,969.1 ns, 1,771 cycles (35.4 to 1,701.9 ns)
     - 6.65 mW
     - 7.05%
     - 19.9 mW
   * - scalar
     - 0 to 1,956.9 ns, 1,760 cycles (19.9 to 1,686.4 ns)
     - 15.17 mW
     - 16.08%
     - 19.9 mW
   * - workload
     - 0 to 2,069.1 ns, 1,861 cycles (22.1 to 1,797.5 ns)
     - 94.32 mW
     - 100%
     - 19.9 mW

The figures are those of run R13, the release run (``make signoff`` at commit ``a5a778d``), from
``scripts/power_activity.sh`` on its routed tile and top.
They are estimates, because the memories have a typical view only.
