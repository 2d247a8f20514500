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
     - ``resets``, cases ``R7 core reset sweep``,
       ``R7 HASH core reset sweep`` and ``reg_ack across a core reset``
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

Closure and revision B
----------------------

Four later changes were reviewed the same way, by reading the requirements,
the plan of each change, the flow scripts and the run records: the top's
clock structure (C1), the bank's power grid (C4) and the two metal-only
changes of revision B (B1, B2). The review of C4 was made while its first
bank was being routed, the others before their builds or scripts.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1-1
     - The clock repair stage can only delay a partition's pin, and nothing
       sets the top's own mean, so a pin at the end of a long spine (bank 0,
       283 um) stays later than its target without an error.
     - high
     - The tree stage delays the root of the top's own tree, by buffers
       between the root and the register groups' spines, until the latest
       partition pin is on time, and the repair stage then pads the others.
     - Each pin's arrival against its target in the clock stages' reports
       (``partition clock pin`` lines)
   * - C1-2
     - Branches and the top's tree that share only the port leave every
       crossing between the top and a partition derated over both whole
       insertions.
     - high
     - One root buffer beside the port drives the top's register groups and
       both partition spines, and the partitions on one channel share their
       spine. The rest of each path stays uncommon.
     - Flat timing in ``func`` on the paths between levels
   * - C1-3
     - Nothing holds the spines after the tree stage, and each global-route
       round routes the clock again.
     - medium
     - Spine, pin and delay buffers are fixed once the pins are balanced.
       The pins' arrivals are reported at every later stage. They are not
       balanced again after the global route.
     - The ``partition clock pin`` lines of the global-route, routed and
       final clock reports
   * - C1-4
     - Pins balanced at SS can stand 20 ps apart at FF.
     - medium
     - Both corners are reported. Padding uses the same buffer as the
       spines.
     - The same report lines at FF, and flat timing hold at FF
   * - C1-5
     - Spines on the default rule run beside the strips' buses, and no
       sign-off check models coupling.
     - low
     - Not fixed. The record states that coupling on the clock is not
       checked.
     - Not covered
   * - C4-1
     - The dense slots follow the span of the definitions macro down over
       about 20 by 67 um of update logic beneath it.
     - medium
     - Not applied to the first bank of this grid, which was already being
       routed. To be judged by its routing violations near that area.
     - The bank's routing check and detailed-route violations
   * - C4-2
     - The drop of the mixed grid had not been measured, and the logic pitch
       alone estimated 1.79%.
     - medium
     - The sign-off drop of the first routed bank decides the grid.
     - The bank's ``ir`` group, and the top's ``ir`` group on the new bank
   * - C4-3
     - Dense slots stay over the macros' pin-side halo, where the M4 shorts
       at SRAM pins stood.
     - low
     - Not applied, as C4-1.
     - Router violations near the SRAM pins in the routing check
   * - C4-4
     - A grid that lands after the top's build leaves the top's views and
       targets out of date.
     - low
     - The bank is built with the grid before the top.
     - The top's ``levels`` group
   * - B1-1
     - Gating ``result_valid`` keeps each dropped result's credit, and after
       eight of them the bank's queue stops.
     - high
     - Only the D input of ``result_publish`` is gated.
     - ``zero_quantity`` (48 zero recomputes, then 12 updates that must
       publish), which fails with ``result_valid`` gated
   * - B1-2
     - The anchors' scan flops have QN only, and the cluster's mix of wide
       NOR and NAND gates fits only one polarity of the quantity bits.
     - medium
     - Every ``sum_qty`` flop drives QN only, so a zero bit reads high.
       NAND gates over groups of QN bits (one NAND4, four NAND5) give a
       non-zero flag per group, a NOR5 over the groups gives the zero test,
       and an inverter and an AO22 used as an AND gate ``result_publish``'s
       D input. The script reads each flop's output pin and stops if one is
       not QN.
     - The ECO script's table of the eight spares it takes, and the
       equivalence proof of revision B's sign-off
   * - B1-3
     - The last gate lands on ``result_publish``'s D input, at the end of the
       second compute stage, with little slack.
     - medium
     - The test is on the registered minimum ``sum_qty``, one 24-bit zero
       test and no spare flop. The spares stand 4 to 19 um from their
       anchors.
     - The slack at ``result_publish``'s D input on revision B's routed
       bank, and revision B's ``slack`` check
   * - B1-4
     - The interface did not say what ``IMPLIED``, ``RESULTS`` and
       ``OVERFLOWS`` show for a dropped result, and a leg below its ratio
       still published quantity 0.
     - medium
     - The rule is on the published quantity, so a leg below its ratio is
       dropped too. The interface gives each revision's outcome.
     - ``zero_quantity`` (zero spread, zero leg, both, a leg below its
       ratio, an out-of-range price, queued and refreshed zeros)
   * - B1-5
     - The timing ECO's Vt swaps change layers below M1, and a reroute in a
       fresh session reroutes the whole bank.
     - high
     - Revision B runs no Vt swap and no new fill. Its route holds every
       other net as special wiring and routes the changed nets only, then
       routes again each net that the router's rule check finds in a
       violation, with the held net it meets.
     - The ``frozen`` check of revision B's sign-off, with goals of no cell
       added, removed, resized or moved and a bound on nets rerouted
   * - B2-1
     - Tapping ``res_ready`` for the set term loads a port path that already
       missed its budget.
     - high
     - The wait term is registered beside the result register, and the flag
       sets one cycle after the wait. The interface says so.
     - ``result_wait``, and the top's port budgets in revision B's sign-off
   * - B2-2
     - A spare flop has no reset, so the flag could survive a core reset.
     - medium
     - Core reset is the controlling term of the flag's D input.
     - ``result_wait`` (core reset alone, register reset alone, both)
   * - B2-3
     - Revision A has no STATUS read-select net, so the read-back needs the
       select rebuilt from the access address.
     - medium
     - Revision A's read path already decodes the access with address bits
       15 to 3 at zero for its other registers. The script finds that term
       in the cone of ``read_data[1]``'s D input, checks it by case
       analysis, and decodes address bits 2 to 0 in five spares, entering
       the flag at the read mux's input off the critical path.
     - Equivalence proof of revision B's sign-off, and ``result_wait`` in
       the bench
   * - B2-4
     - The top's revision B must use the bank's revision B views and GDS.
     - low
     - Revision B's top configuration takes the bank's views from the bank's
       revision B build.
     - Revision B's ``levels`` group (PASS in r29, on the bank's revision B
       run)
   * - B2-5
     - Found by revision B's sign-off of r28, not by the review: the wires
       from the wait flop and from ``access_wdata[1]``'s copy to the status
       cluster run 100 to 165 um unrepeated, and 9 pins broke the slew
       limit (0.370 ns against 0.32).
     - medium
     - A new connection longer than 60 um takes the free spare buffer
       nearest its source end, and one longer than 120 um is cut into
       equal parts, each with a spare buffer (r34: one buffer on 185 um
       read 0.449 ns)
     - Revision B's ``electrical`` group (PASS in r29; FAIL in r34's make
       on one pin, PASS after the 120-um rule)

A set and a clear of RESULT_WAIT in one cycle cannot be told apart at the
ports, as for CREDIT_STALL, so the bench passes a version in which the clear
wins. Only the equivalence proof of the ECO against the patched RTL covers
that order.

