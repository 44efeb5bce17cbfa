Sauger-FPU interface
====================

This page specifies what is seen at the ports and registers of ``sauger_fpu`` and of its lane tile
``sauger_tile``. The pipeline behind them is described in the specification. Cycle ``t`` is the
issue cycle: the issue fields are presented during cycle ``t`` and sampled at the rising edge of
``core_clk`` that ends it. All bit vectors are little-endian, and lane ``l`` of a 256-bit vector is
bits ``32*l+31 : 32*l``.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1111 ps. Every port except AHB-Lite and ``hresetn`` is synchronous to it.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous. It passes through a three-stage synchronizer.
   * - ``hclk``
     - in
     - AHB-Lite clock, 2500 ps, asynchronous to ``core_clk``.
   * - ``hresetn``
     - in
     - AHB-Lite reset, active low, synchronous to ``hclk``.
   * - ``scan_en``
     - in
     - Scan shift enable. Low in functional mode.
   * - ``test_mode``
     - in
     - Holds every clock gate open. Low in functional mode. Raised in functional operation, it
       leaves results unchanged, but the values that the buses and the stage-2 registers hold
       between results are not defined until each bus carries a result again, and so is whether a
       vector consumer of such a stage counts a scalar-forward error.
   * - ``scan_in[8:0]``
     - in
     - Scan chain inputs. Chains 0 to 7 are in the ``core_clk`` domain, chain 8 in ``hclk``.
   * - ``scan_out[8:0]``
     - out
     - Scan chain outputs. Low in the RTL. The chains are stitched after placement (see below).

Scan chains
-----------

The chains are stitched by location after placement, so their exact order is known only from the
layout, and the flow writes it to ``reports/scan_chains.txt``. In shift mode ``scan_en`` and
``test_mode`` are high and both clocks run at 100 MHz. Every scan flop (SDFHx1) has only an
inverting output, so a bit comes out of a chain inverted once for each flop it passes. The tiles'
own chains behave the same way.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Chain
     - Clock
     - Order
   * - 0 to 3
     - ``core_clk``
     - ``scan_in[k]``, the chain of north tile ``u_tile_k``, the spine flops of column k's north
       half, ``scan_out[k]``.
   * - 4 to 7
     - ``core_clk``
     - ``scan_in[k]``, the chain of south tile ``u_tile_k``, the spine flops of column k-4's
       south half, ``scan_out[k]``.
   * - 8
     - ``hclk``
     - ``scan_in[8]``, the register block's ``hclk`` flops, ``scan_out[8]``.

No chain ends on the first stage of a synchronizer, which may go metastable.

Issue
-----

Each pipe ``<pipe>`` (``fma0``, ``fma1``, ``add0``, ``add1``) has one valid-only issue port.
There is no ready. An operation presented with ``iss_<pipe>_valid`` high in a cycle in which
``ld_ready`` is high is accepted. In any other cycle it is ignored, and nothing reports the loss.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Width
     - Description
   * - ``iss_<pipe>_valid``
     - 1
     - Operation present.
   * - ``iss_fma<n>_op``
     - 3
     - FMA pipe operation, see the operation table.
   * - ``iss_add<n>_op``
     - 1
     - Add pipe operation: 0 is FADD, 1 is FSUB.
   * - ``iss_<pipe>_rm``
     - 2
     - Rounding mode: 0 RNE, 1 RTZ, 2 RDN, 3 RUP.
   * - ``iss_<pipe>_tag``
     - 6
     - Returned unchanged on the result bus.
   * - ``iss_<pipe>_scalar``
     - 1
     - 1 for a scalar operation, which activates lane 0 only.
   * - ``iss_<pipe>_src_a``, ``_src_b``
     - 4
     - Source of operand a and b, see the source table.
   * - ``iss_fma<n>_src_c``
     - 4
     - Source of operand c (the addend).
   * - ``iss_ldb_valid``
     - 1
     - Load-data buffer read request for the next cycle's issue.
   * - ``iss_ldb_entry``
     - 6
     - Entry to read.
   * - ``iss_ldb_release``
     - 1
     - Clear the entry's eight valid bits at the end of the next cycle, the consuming issue
       cycle.

FMA pipe operations. Every result is rounded once. Zero signs of exact results follow IEEE 754
for the sum of the signed product and the signed addend as written.

.. list-table::
   :header-rows: 1
   :widths: 10 12 30 48

   * - Code
     - Name
     - Result
     - Operands used
   * - 0
     - FMA
     - a*b + c
     - a, b, c
   * - 1
     - FMS
     - a*b - c
     - a, b, c
   * - 2
     - FNMA
     - -(a*b) + c
     - a, b, c
   * - 3
     - FNMS
     - -(a*b) - c
     - a, b, c
   * - 4
     - FMUL
     - a*b
     - a, b
   * - 5
     - (reserved)
     - executes as FMUL
     - a, b
   * - 6
     - FADD
     - a + c
     - a, c
   * - 7
     - FSUB
     - a - c
     - a, c

The add pipes compute a + b (FADD) and a - b (FSUB). FMUL returns the product rounded once. An
exact zero product keeps the sign of a xor b in every rounding mode, so FMUL is not a*b + (-0)
under RDN.

Operand sources. The source of an operand that the operation does not use is ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Code
     - Source
   * - 0
     - Register-file port ``rf_<pipe>_<operand>`` in the issue cycle.
   * - 1
     - Load-data buffer read data, from the read requested in cycle ``t-1``.
   * - 2
     - ``late``: operand c of an FMA pipe only. The addend is taken at E4 from the pipe's own
       result register. On any other operand the code is reserved.
   * - 4 to 7
     - Bypass stage 1 of result bus FMA0, FMA1, ADD0, ADD1: the bus as driven in cycle ``t``.
   * - 8 to 11
     - Bypass stage 2 of result bus FMA0, FMA1, ADD0, ADD1: the bus as driven in cycle ``t-1``.
       Present when ``BYPASS_DEPTH`` is 2, reserved otherwise.
   * - others
     - Reserved. The operand is +0 in every lane.

Latency and the FMA pipe's add slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An operation issued in cycle ``t`` with latency ``L`` drives its result bus in cycle ``t+L+1``. The
add pipes always have latency 3. In an FMA pipe, FMA, FMS, FNMA, FNMS and FMUL have latency 5.
FADD and FSUB have latency 3, except that an add issued in cycle ``t`` has latency 5 when the
operation accepted on the same pipe in cycle ``t-2`` has latency 5. Both pipes accept one operation
in every cycle, and two results never meet on one bus.

The ``late`` source
~~~~~~~~~~~~~~~~~~~

An operation with ``src_c`` = ``late`` issued in cycle ``t`` takes its addend in cycle ``t+4`` from
the pipe's own result register, lane by lane. The source is valid only when all of these hold:

- the consumer uses c and has latency 5,
- the operation accepted on the same pipe in cycle ``t-2`` has latency 5,
- that producer is a vector operation, or the consumer is scalar.

The register then holds exactly the producer's result, so a dependent accumulation issues two
cycles after its producer. On an operation that does not use c (FMUL and code 5), ``late`` is
ignored like any unused source and counts no error. When any condition fails, the addend is still the register's value at the
consumer's E4 (cycle ``t+4``, or ``t+2`` for an add of latency 3), and a late-forward protocol error
is counted for the pipe.

Scalar results on the bus
~~~~~~~~~~~~~~~~~~~~~~~~~

A scalar operation writes lane 0 of the result register only. Lanes 1 to 7 of the bus keep their
previous data and flags. A vector consumer whose source is a bypass stage that holds a scalar
result gets the bus value as it stands, and a scalar-forward protocol error is counted. A bus
stage holds a scalar result when the last valid result on that bus, as seen in that stage, was
scalar. After a core reset every bus and every stage-2 register holds a vector result of +0.

Operand ports
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Width
     - Description
   * - ``rf_fma<n>_a``, ``_b``, ``_c``
     - 256
     - Register-file operands of FMA pipe n, valid in the issue cycle.
   * - ``rf_add<n>_a``, ``_b``
     - 256
     - Register-file operands of add pipe n.

Result buses
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Width
     - Description
   * - ``res_<pipe>_valid``
     - 1
     - High for one cycle per completed operation.
   * - ``res_<pipe>_tag``
     - 6
     - The operation's tag while valid. Holds its last value otherwise.
   * - ``res_<pipe>_scalar``
     - 1
     - The operation's scalar bit while valid. Holds its last value otherwise.
   * - ``res_<pipe>_data``
     - 256
     - Result register. Holds its value between results.
   * - ``res_<pipe>_flags``
     - 40
     - Lane l's flags at ``5*l+4 : 5*l``, ordered NV, DZ, OF, UF, NX from the top.

A core reset clears data, flags, tag, scalar and valid to zero. NaN results are 0x7FC00000.
Tininess is detected after rounding. DZ is never set.

Load data
---------

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Width
     - Description
   * - ``ld_valid``
     - 1
     - Load data present.
   * - ``ld_ready``
     - 1 out
     - The block accepts a transfer, and issue, in this cycle. Low only around a core reset.
   * - ``ld_entry``
     - 6
     - Buffer entry to write.
   * - ``ld_lanes``
     - 8
     - Lanes to write.
   * - ``ld_data``
     - 256
     - Data, lane by lane.

A transfer happens at a rising edge at which ``ld_valid`` and ``ld_ready`` are both high. It writes
the lanes of ``ld_data`` that ``ld_lanes`` selects into entry ``ld_entry`` and sets those lanes'
valid bits. A transfer with ``ld_lanes`` zero writes nothing and is still counted.

Load-data buffer behaviour
~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer has 64 entries of eight lanes, each lane with a valid bit. A read requested in cycle
``t-1`` (``iss_ldb_valid``) delivers its data as an operand source in cycle ``t``, masked by the
entry's valid bits as they stand in cycle ``t``. A lane whose valid bit is clear reads +0. A
release that comes with the request clears the entry's valid bits at the end of cycle ``t``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Read of an entry with no valid lane
     - Every lane reads +0. Buffer read error.
   * - Read of the entry that a transfer writes in the same cycle, also with ``ld_lanes`` zero
     - Every lane reads +0. Buffer read error. The write happens.
   * - Consumer uses a lane whose captured valid bit is clear (also with no read requested)
     - That lane reads +0. Buffer lane error.
   * - Transfer to a lane that is already valid
     - The write happens. Buffer overwrite error.
   * - Release taking effect and transfer on one entry in one cycle
     - Written lanes end valid, the others end clear. A written lane that was valid counts an
       overwrite error.
   * - Several consumers select the buffer in one cycle
     - All read the same entry.
   * - Release without a read (``iss_ldb_valid`` low)
     - Ignored.
   * - Release with a read that is a buffer read error
     - The release still takes effect at the end of cycle ``t``, also on lanes that the
       conflicting transfer wrote.

Protocol errors are counted once per cycle in which any occurs, and each kind sets its sticky
status bit. Each error belongs to one cycle: an overwrite error to its transfer's cycle, and
every other error to the issue cycle ``t`` of the operation or read concerned. A read error also
zeroes every lane, so a consumer of that read also has a lane error, in the same cycle. The
counter therefore counts an overwrite and a read error in different cycles as two.

AHB-Lite register block
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Width
     - Description
   * - ``ahb_hsel``
     - 1
     - Slave select.
   * - ``ahb_haddr``
     - 12
     - Byte address. Bits 1:0 are ignored.
   * - ``ahb_htrans``
     - 2
     - NONSEQ and SEQ start a transfer; IDLE and BUSY do not.
   * - ``ahb_hwrite``
     - 1
     - Write when high.
   * - ``ahb_hwdata``
     - 32
     - Write data, in the data phase.
   * - ``ahb_hready``
     - 1
     - Bus ready, as seen by every slave.
   * - ``ahb_hrdata``
     - 32 out
     - Read data.
   * - ``ahb_hreadyout``
     - 1 out
     - Low to insert wait states.
   * - ``ahb_hresp``
     - 1 out
     - ERROR when high, with the usual two-cycle response.

Only 32-bit accesses are supported. Registers on ``hclk``, unmapped offsets and writes answer with
no wait state. Reads of the core-side registers take a snapshot through a request and acknowledge
handshake across the clock domains and insert wait states until the snapshot has arrived. At the
rated clocks such a read takes 5 or 6 ``hclk`` cycles of data phase, counting the cycle that
returns the data, and 6 in about three reads out of four. A read directly behind another
core-side read waits for the previous handshake to finish and takes 7 or 8, nearly always 8. The
slave starts no request in the six ``hclk`` cycles after ``hresetn`` rises, so a core-side read in
the first cycle after the reset takes 10 or 11.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Offset
     - Register
     - Side
     - Contents
   * - 0x00
     - POLICY
     - hclk
     - RW. [3:0] GATE_EN for FMA0, FMA1, ADD0, ADD1 (reset 1111). [5:4] ISO_EN for FMA0, FMA1
       (reset 11). [8] CNT_EN (reset 1). [9] CNT_CLEAR (reset 0). Other bits read 0.
   * - 0x04
     - STATUS
     - core
     - RO. [0] LATE_ERR_FMA0, [1] LATE_ERR_FMA1, [2] SCALAR_FWD_ERR, [3] LDB_OVERWRITE_ERR,
       [4] LDB_READ_ERR, [5] LDB_LANE_ERR, [14:8] LDB_OCCUPANCY (entries with any valid lane),
       [25:16] the core domain's copy of POLICY[9:0].
   * - 0x10 to 0x2C
     - <pipe>_OPS, <pipe>_LANES
     - core
     - RO. FMA0_OPS at 0x10, FMA0_LANES at 0x14, then FMA1, ADD0 and ADD1 in pairs up to
       ADD1_LANES at 0x2C. OPS counts completed operations. LANES adds each completed
       operation's active lanes (8, or 1 for a scalar).
   * - 0x30
     - LDB_WRITES
     - core
     - RO. Accepted load transfers.
   * - 0x34
     - LDB_READS
     - core
     - RO. Accepted buffer read requests.
   * - 0x38
     - PROTOCOL_ERRORS
     - core
     - RO. Cycles with at least one protocol error.

Counters are 32 bits and wrap to zero. They count while CNT_EN is 1, and while CNT_CLEAR is 1 the
counters and the sticky status bits are held at zero. CNT_EN does not stop the sticky status bits.
A counter takes an operation in the cycle in which its result is on the bus. A counter or sticky
bit takes a transfer, a read request or an error at the end of the second core cycle after the
cycle that the event belongs to. CNT_EN and CNT_CLEAR act through their core copy at that point.
Writes to read-only and unmapped offsets are ignored, and unmapped offsets read zero, with an OKAY
response.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Access to a core-side offset, read or write, while the core domain is in reset
     - ERROR, with no wait state beyond the response. From the third ``hclk`` rising edge after
       ``ld_ready`` falls until it rises, ERROR. At the second, either response. An access that
       overlaps a core reset too short for ``hclk`` to see (``ld_ready`` low for less than two
       ``hclk`` cycles) can instead end OKAY, and a read then returns a value that the register
       held during the access.
   * - Access in the first ``hclk`` cycle after ``hresetn`` rises
     - Accepted and completed normally.
   * - Access to a core-side offset after ``ld_ready`` rises
     - From the third ``hclk`` rising edge after ``ld_ready`` rises, OKAY. At the second, either
       response. Before, ERROR.
   * - Core reset during a snapshot read
     - In each of its wait states the read is answered as an access that starts in that cycle
       would be. It ends with ERROR if it is still waiting where such an access gets ERROR, and
       can end either way where either response is allowed. Otherwise it ends OKAY with a value
       that the addressed register held during the read.
   * - ``hresetn`` during a snapshot read
     - The access is abandoned. The next core-side read starts its request no earlier than six
       ``hclk`` cycles after the reset, waits until the core has seen the old request drop, then
       takes a fresh snapshot.
   * - POLICY written while operations are in flight
     - The core copy follows within three core cycles. Results never depend on POLICY.
   * - Counter at 0xFFFFFFFF counts once more
     - Reads 0.

Resets of each domain alone
---------------------------

A core reset clears every pipe valid, the buffer's valid bits, the result buses, the counters and
the sticky status bits. The snapshot handshake is not reset, and a read in flight ends as given for
the register block. The core copy of POLICY returns to the defaults and then follows the register
again within three core cycles. A reset of ``hclk`` alone returns POLICY to its defaults and
abandons any access in flight. Neither reset changes the other domain's registers. At power-up both
resets must overlap for at least four ``hclk`` cycles, so that the handshake synchronizers, which
have no reset, settle.

``ld_ready`` is the internal core reset's inverse, taken from the synchronizer's last stage. When
``core_rst_n`` rises at least 40 ps before a rising edge of ``core_clk`` (edge 1), ``ld_ready``
rises after edge 3, and the first cycle that accepts a transfer or an issue ends at edge 4. A rise
closer to edge 1 can delay this by one cycle, so a scheduler must watch ``ld_ready`` rather than
count edges. ``ld_ready`` falls two or three cycles after ``core_rst_n`` falls. A transfer accepted
before it falls can be cleared by the reset that follows. A low pulse of ``core_rst_n`` takes effect
only if a ``core_clk`` rising edge samples it, so it must last at least one ``core_clk`` period plus
40 ps.

Lane tile ``sauger_tile``
-------------------------

The tile holds lanes 2c and 2c+1 of one FMA pipe and of one add pipe. Its inputs come from the
spine's operand and control registers and are valid in the cycle after issue (E1 and A1). Bits
31:0 of each 64-bit vector belong to the even lane and bits 63:32 to the odd lane. The flag
vectors carry five bits per lane, even lane first.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Width
     - Description
   * - ``core_clk``, ``core_rst_n``
     - 1
     - Clock and the synchronous internal reset, active low.
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 1
     - One scan chain, and the clock gates' test enable.
   * - ``ctl_fma_gate_en``, ``ctl_add_gate_en``, ``ctl_fma_iso_en``
     - 1
     - Core copies of the policy bits.
   * - ``ctl_fma_valid``
     - 2
     - Lane valid of the FMA operation in E1.
   * - ``ctl_fma_op``, ``ctl_fma_rm``
     - 3, 2
     - Its operation and rounding mode.
   * - ``ctl_fma_long``
     - 1
     - An add takes the long path (latency 5).
   * - ``ctl_fma_late``
     - 1
     - The addend is taken from the result register at E4.
   * - ``opr_fma_a``, ``opr_fma_b``, ``opr_fma_c``
     - 64
     - FMA operand registers.
   * - ``ctl_add_valid``, ``ctl_add_op``, ``ctl_add_rm``
     - 2, 1, 2
     - Add operation in A1.
   * - ``opr_add_a``, ``opr_add_b``
     - 64
     - Add operand registers.
   * - ``res_fma_data``, ``res_fma_flags``
     - 64, 10 out
     - FMA result registers.
   * - ``res_add_data``, ``res_add_flags``
     - 64, 10 out
     - Add result registers.
