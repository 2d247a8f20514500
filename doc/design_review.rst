Design review
=============

The plan was reviewed against the requirements by reading, before any RTL was
written. Each finding below gives the case that breaks the plan, its severity,
the fix that the specification now carries and the bench run or flow run that
covers it. Bench runs are named by their ``+test`` argument, and a case inside
a run by the name that the run prints when it starts the case.

A second reading of the plan gave the findings S1 to S3. S1 and S3 held for the
plan as written. S2 held for a first draft of the register crossing.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A read is taken at the edge that writes the update three ahead, so
       updates to X, Y, Z, X in consecutive cycles merge the second X onto the
       record from before the first and lose the first update.
     - high
     - The merged record stays in a hold register one cycle after its write.
       U1 takes the newest matching record of the updates two and three
       ahead, and U2 muxes in only the previous merge.
     - ``updates``, case ``R1 spacing`` (spacings of 1 to 5 cycles, both sides)
   * - R2
     - An outright with four dependent spreads needs 80 bits of definition
       against 64.
     - high
     - The outright word holds 4 x 15 bits with count and type. Ratio codes
       sit in a 128 x 4 flop table read by the lane.
     - ``updates``, case ``R2 four spreads``
   * - R3
     - Two spread updates back to back give four results in two cycles
       against two result slots.
     - high
     - A bank result FIFO of eight entries with one write port per lane,
       drained one per cycle. The trial synthesis then set one lane.
     - ``lanes`` (``FIGURE lane_rate``) and ``workload`` (``FIGURE result_rate``)
   * - R4
     - A lane reads its partner at the edge that writes that record, and the
       macro gives no defined data then.
     - medium
     - The lane compares the partner's index and side with the write register
       that feeds its copy and takes the write data on a match.
     - ``updates``, case ``R4 adjacent``
   * - R5
     - Ratio 4 with a leg bid of 2^38 and a spread ask of -2^37 leaves the
       40-bit range, and a quantity of 2^23 times 4 needs 26 bits.
     - medium
     - The lane carries 43 bits of price and 26 of quantity. An implied price
       outside 40 bits is dropped and counted, a quantity saturates.
     - ``updates``, case ``R5 range``
   * - R6
     - A registered ``res_ready`` learns of a refusal a cycle late, so a word
       is lost or the port idles every other cycle.
     - high
     - ``res_ready`` drives the result register's load enable directly.
     - ``backpressure``, and ``workload`` with ``res_ready`` held high
   * - R7
     - A core reset in mid-access clears the acknowledge and the read data
       after the reg side has sampled the acknowledge, so zero is read.
     - medium
     - The core-side read-data register has no reset, nothing is acknowledged
       in core reset, an interrupted access is executed again, register
       writes are idempotent, and the reg side starts only with its
       synchronized acknowledge low.
     - ``resets``, case ``R7 core reset sweep``
   * - R8
     - Zero-testing two 24-bit quantities with two-input spares takes about
       48 gates, and a read-only status register has no write strobe.
     - medium
     - Wide spares (NOR4, NOR5, NAND4, NAND5) in clusters of at least 30
       gates and two flops beside each lane, and write-one-to-clear bits in
       STATUS in revision A.
     - The revision B patch, its equivalence proof and its sign-off run (not
       yet run)
   * - R9
     - The reserved M6 band leaves the quote columns on M5 alone, giving 22 to
       44 mV of drop against 10.5 mV.
     - medium
     - At least 1 um of M5 for each supply net over every macro column, and
       a drop run of the bank at the floorplan with the macro powers.
     - The bank's ``ir`` check, and the early drop run in the run records
   * - R10
     - A port flop ahead of the decoder's beat register and a second
       distribution stage brought the latency to 22 of 22.
     - medium
     - Channel ports are buffered into the beat registers, the hash is
       computed in the pick cycle, and one distributor register drives both
       bank columns, 19 of 22; the result stage register added for the
       top's timing (r20) brings it to 20 of 22.
     - ``latency`` (``FIGURE latency_cycles``, an entry to each bank)
   * - S1
     - With the result FIFO full, queued recomputes wait while updates go on.
       Updates Y = 100, Y = 90, S = 15 let the first recompute carry Y = 100
       and read S = 15 at issue, publishing 115, a price that never stood.
     - high
     - Every queued recompute's carried record is refreshed by each later
       write of that record, in the cycle of issue too.
     - ``updates``, case ``S1 queued recompute``
   * - S2
     - After a register reset, a new access could take the acknowledge of an
       access that the core side was still finishing, and be lost.
     - medium
     - The core side finishes an abandoned access without an acknowledge and
       takes the next request only after seeing the request low and then
       high.
     - ``resets``, case ``S2 reg reset while waiting``
   * - S3
     - An index given to a new instrument keeps the previous instrument's
       valid quote, and core reset was the only way to clear it.
     - medium
     - A write to the bank's VALID register clears both records of an index,
       ordered with the update pipeline, before the index is reused.
     - ``registers``, case ``S3 index reuse``
