Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases
through it: ordinary operation, limits, errors and mode changes, and budgets. A second reading of
the plan added cases 17 to 20. Each row gives the failing case as it stood, its severity, the fix
now in the specification, and the bench run or flow run that covers it. Bench runs are named by
their plusargs (``test=protocol`` and so on).

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Vector FMUL v5 in cycle 0, scalar FMUL v7 in cycle 1, and in cycle 7 a vector add reads v7
       from the FMA0 bus. Lanes 1 to 7 of the bus still hold v5.
     - serious
     - A scalar result is forwarded only to a scalar consumer. A vector consumer that selects a
       bus stage holding a scalar result counts a scalar-forward error.
     - ``test=protocol``, scalar forward to a vector consumer
   * - 2
     - FMUL p in cycle 0, FADD s in cycle 1, FMA with a ``late`` addend in cycle 3. At E4 the result
       register holds p, not s.
     - serious
     - ``late`` is valid only when the operation two cycles earlier on the same pipe has latency 5.
       Any other use counts a late-forward error and takes the register's value.
     - ``test=protocol``, positional late forward; ``test=workload``, accumulation chains at
       spacing 2
   * - 3
     - FMUL in cycle 0 and FADD in cycle 2 on one FMA pipe both need E3 in cycle 3, and the add was
       dropped.
     - serious
     - An FMA-pipe add has latency 5 through E1 and E2 when the operation two cycles earlier has
       latency 5, else 3. Every operation is accepted.
     - ``test=random``, mixed streams at full rate with cycle-exact latency checks
   * - 4
     - One valid bit per buffer entry. An entry filled as lanes 0x0F then 0xF0 flags ordinary
       traffic as an overwrite.
     - minor
     - Eight valid bits per entry. Only a write to a lane already valid is an error.
     - ``test=ldb``
   * - 5
     - With ``hresetn`` through a two-stage synchronizer, a write in the first ``hclk`` cycle after
       release is never captured but ends OKAY.
     - serious
     - ``hresetn`` is used directly as a synchronous reset. ``core_rst_n`` goes through a
       synchronizer of fixed depth, and ``ld_ready`` shows when the core accepts again.
     - ``test=hclk_reset`` and ``test=core_reset``, accesses in the first accepting cycle
   * - 6
     - ``core_rst_n`` falls 200 ps before an edge with ``ld_valid`` high. The registered ``ld_ready``
       is still high, and the transfer completes on the edge that clears the valid bits.
     - serious
     - The core reset is asserted and released on ``core_clk`` edges through the synchronizer, and
       ``ld_ready`` is its last stage (see case 17).
     - ``test=core_reset``, loads streaming across a reset
   * - 7
     - POLICY "gating off" is written, then ``hresetn`` pulses. The register returns to its default
       but the core keeps the old copy.
     - serious
     - Each POLICY bit has its own synchronizer, reset to the default, that follows the register
       continuously.
     - ``test=policy``, STATUS[25:16] read after each reset alone
   * - 8
     - With gates forced open, OPR lane groups and result registers load lanes 1 to 7 during a
       scalar operation.
     - serious
     - The policy opens only stage registers that are ignored without a valid. OPRs, result and
       bypass registers keep their functional enables.
     - ``test=policy``, scalar and late sequences under every setting
   * - 9
     - Read and write of one buffer entry in one cycle reach the array together, and a
       never-written entry reads X.
     - serious
     - The control compares entries and disables the macro read and the select on a match or an
       entry with no valid lane. The operand is +0 and an error is counted.
     - ``test=ldb`` and ``test=protocol``
   * - 10
     - Counter and valid flops behind event-enabled gates are never clocked during reset.
     - minor
     - The reset is in the enable of every such gate.
     - Four-state reset simulation
   * - 11
     - A late addend with no producer reads an unreset register.
     - minor
     - Result registers, data and flags, reset to zero.
     - ``test=core_reset``
   * - 12
     - The first AHB access to a core-side register after a core reset may get either response.
     - minor
     - The interface specification gives the first guaranteed OKAY edge and allows either
       response one edge earlier.
     - ``test=core_reset``
   * - 13
     - By planned counts, depth 2 (20,000) looked nearer 18,000 than depth 1, but the requirement
       counts placed cells, and the top gains 2,000 to 4,000 cells in placement.
     - serious
     - One stage planned. Both depths are synthesized and placed through global placement, and the
       nearer placed count decides.
     - Trial placements, ``runs/``
   * - 14
     - A tile of 97 x 48.5 um at 62% ignored the scan flops, so the placed tile would start near 67%.
     - serious
     - The outline is 62% of the scan-mapped area plus taps and clock gates.
     - Floorplan check script on the placed tile
   * - 15
     - The budget table used 1076 ps for every endpoint.
     - minor
     - Each row has its own required time, and the hold delay at the ports is stated.
     - Placement timing runs
   * - 16
     - A 600 ps tile output budget left 100 ps from a north tile's pin to its south port.
     - minor
     - The tile presents results within 350 ps of its clock.
     - Tile and top SDC, placement timing runs
   * - 17
     - ``ld_ready`` taken from the synchronizer's first stage rises one cycle before the internal
       reset ends, so a transfer accepted in that cycle is cleared by the reset.
     - serious
     - ``ld_ready`` is the last stage, the same flop that drives the internal reset.
     - ``test=core_reset``, load in the first cycle with ``ld_ready`` high
   * - 18
     - The first issue cycle after ``core_rst_n`` rises can move by one cycle when the rise meets the
       first stage's setup window, and issue has no ready.
     - serious
     - Issue is accepted exactly in the cycles in which ``ld_ready`` is high, and the scheduler
       watches ``ld_ready``.
     - ``test=core_reset``, issue in the first cycle with ``ld_ready`` high
   * - 19
     - A read of an entry in which only some lanes are valid returned stale or never-written
       data in the other lanes.
     - serious
     - The read captures the entry's valid bits, invalid lanes read +0, and a consumer that uses
       one counts a buffer lane error.
     - ``test=ldb``, partly filled entries read by vector and scalar consumers
   * - 20
     - After a one-cycle ``hclk`` reset with request and acknowledge high, the next counter read
       could complete on the stale acknowledge.
     - serious
     - The acknowledge synchronizer keeps no reset, and the slave leaves reset waiting for the
       acknowledge to fall before it raises a request.
     - ``test=hclk_reset``, one-cycle reset in mid-read
   * - 21
     - Every operand select was qualified with the issue valid, which put one more gate level and the
       valid's fan-out to all 256 selects of each operand on the spine's latest path (the top's
       worst setup paths in R08 to R10).
     - serious
     - The selects decode the source field alone. The lane gates still load the operand register
       only for an accepted, used operand, and the protocol checks keep the valid.
     - The twelve bench runs; top placement and sign-off timing
