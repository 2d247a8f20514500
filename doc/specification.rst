Hurunui-IPE specification
=========================

Hurunui-IPE is the implied-price engine of the feed handler. It reads the
exchange's book-refresh messages from four parser channels, keeps the best bid
and ask of up to 512 futures outrights and spreads, and works out the outright
prices that the spreads imply. These leave on one 192-bit result port toward
the trigger block. As an example, take a spread S = A - B offered at 5 while B
is offered at 100. Buying S and B together buys A, so A can be bought at 105.
An update of either S's ask or B's ask makes the engine publish an implied ask
of 105 for A.

The engine is one hard block, ``ipe_top``, closed in ASAP7 at 937.5 MHz. The
chip carries two copies of it. The ports, the message format, the arithmetic,
the registers and the outcome wherever requests meet are given in Hurunui-IPE
interface and are not repeated here.

Levels and units
----------------

We split the engine by product group. The decoder turns the four byte streams
into one stream of book entries, each already mapped to a bank and an index.
The top deals the entries out to four banks, merges what they return, and owns
the register port. Each bank holds one product group of up to 128 instruments
and does all the pricing for it, so a bank does not need any record of another
bank. For this reason both legs of a spread sit in the spread's bank.

===============  ==========================  ===================================================
Level            Instances                   Units
===============  ==========================  ===================================================
``ipe_decoder``  ``u_decoder``               four channel units, the entry merge, the
                                             security-ID lookup in four hash ways
``ipe_bank``     ``u_bank0`` to ``u_bank3``  input FIFO, update pipeline, dispatch and
                 (one hardened block)        recompute queue, implied lanes, result FIFO,
                                             configuration registers
``ipe_top``      the engine                  reset synchronizers, credited distributor with the
                                             engine time, result merge, register port and its
                                             clock crossing
===============  ==========================  ===================================================

The bank is hardened once and placed four times, which is why it is the
largest unit we close separately. Register traffic inside the engine runs on a
core_clk configuration bus (prefix ``cfg_``). The register block at the top
turns each access on the register port into one access on this bus, and a
partition acknowledges each access once.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

===========  ==============  ===========  ==========  ========================================
Clock        func            Period       shift       Reaches
===========  ==============  ===========  ==========  ========================================
core_clk     937.5 MHz       1.0667 ns    100 MHz     all three levels
reg_clk      156.25 MHz      6.4 ns       100 MHz     the reg_clk side of the register block
===========  ==============  ===========  ==========  ========================================

core_clk is six times the 156.25 MHz Ethernet reference. reg_clk is
asynchronous to it, and the only paths between the two are the synchronized
signals of the register-port crossing. Setup is closed at SS, 0.63 V and
100 C, and hold at SS and FF. In both modes the uncertainty is 32 ps for setup
and 8 ps for hold, and the derate is 5% on cells and nets and 10% on the
SRAMs, whose views are typical only. At the top the early derate on the
partitions' timing views is 0.87 for the decoder and 0.84 for the banks: a
view gives each clock-to-output arc one table, from the partition's late
analysis, and these are the early derates at which the top's hold on those
paths agrees with flat timing over the partitions' netlists (matched path by
path on r30's databases).

Modes
~~~~~

There are two modes, ``func`` and ``shift``. In shift ``scan_en`` is 1 and
both clock ports carry a 100 MHz test clock. There is no separate capture
mode, so at-speed capture is timed as func. Clock gates are inferred by
synthesis from wide load enables (FIFO and pipeline registers) and have their
test enable on ``scan_en``, so they are open during shift.

Resets
~~~~~~

Both resets are active low and asserted asynchronously at the pin. Each is
released through a two-flop synchronizer at the top, in its clock domain, and
both clocks must run during a reset. Outside the two reset synchronizers, flops
that need a reset have a synchronous one, because the ASAP7 scan flops have no
asynchronous reset. Wide data registers have none. The top passes the
synchronized core reset to each partition through two registered stages
(``core_rst_n``), so no partition has an asynchronous input.

==============  ==========  ==========================  ================================
Reset           Domain      Minimum length              Same time in the other clock
==============  ==========  ==========================  ================================
``core_rst_n``  core_clk    8 core_clk cycles, 8.5 ns   1.3 reg_clk periods
``reg_rst_n``   reg_clk     4 reg_clk cycles, 25.6 ns   24 core_clk cycles
==============  ==========  ==========================  ================================

The two resets may overlap in any way. What each one does at the ports is
given in Hurunui-IPE interface, Resets. After core reset the decoder writes
zero into all words of its hash ways (256 cycles) and each bank clears its
valid bits and writes zero into all words of its quote, implied and
definition stores (128 cycles). Both count from the release of the reset
inside the partition. ``cfg_ready`` rises when a partition is done, and the
top sends a configuration access to a partition only while its ``cfg_ready``
is high, so no access reaches a partition that is in reset or still clearing.
Channel ``tready`` stays low until the decoder is done.

The core reset needs 8 cycles for the following reasons.

* A flop with a synchronous reset needs one edge of it. The top's synchronizer
  pulls its output low as soon as the pin falls and releases it two edges
  after the pin rises. Two registered stages carry it to the partitions and to
  the top's own logic, which all leave reset in the same cycle. The stages
  delay both ends alike, so each flop sees at least 9 cycles of reset. This
  includes the core side's two-flop request synchronizer, which starts from
  low after the reset.
* The core side's acknowledge falls with the reset and stays low for the 8
  cycles of the reset, the 2 of the synchronizer's release and the 16 that the
  core side waits after a reset before it takes a request. That is 26 cycles
  or more, about 28 ns and more than four reg_clk periods, and the read-data
  register keeps its value over the same time. The reg side takes read data
  at most two reg_clk edges after its synchronizer first samples the
  acknowledge high. So a word that it began to take before the reset is taken
  before it can change, and the low acknowledge is seen before a new one can
  rise.

The register reset needs 4 cycles for the following reasons.

* The reg side's flops clear within two reg_clk edges of the reset, which
  drops the request toward the core side. ``reg_ack`` falls at the first
  edge (see Register-port crossing). With the two edges
  of release, the request stays low for at least 5 reg_clk periods, about 30
  core_clk cycles.
* The core side needs 3 cycles to see the request fall, and drops an
  acknowledge it had raised in the cycle after. So the acknowledge is low long
  before the reg side leaves reset, and the reg side's acknowledge
  synchronizer, held low during the reset, starts from a true low. No stale
  acknowledge can be taken for the next access.

Register-port crossing
~~~~~~~~~~~~~~~~~~~~~~

The register block has a reg_clk side, which meets the port, and a core_clk
side, which runs the access on the configuration bus. The two sides use a
separate four-phase handshake. The reg side raises a request with the
address and write data held in its registers, and the core side raises an
acknowledge when the access is done, with the read data held in its read-data
register. Request and acknowledge each cross through a two-flop synchronizer,
and the held buses are sampled only while the signal that qualifies them is
high. All reg_clk flops stay in the register strip along the north edge.

The core side takes no request during a core reset and until the 20th
core_clk edge after its release, so an access whose request is withdrawn in
that time can be lost (see Hurunui-IPE interface, Core reset). Apart from that
limit, the crossing follows these rules, which keep it correct under any mix
of the two resets:

* The reg side starts an access only while its synchronized acknowledge is
  low. It loads the read data and raises ``reg_ack`` in the cycle in which its
  synchronized acknowledge first reads high, if ``reg_req`` is still high at
  that edge. A requester that had its acknowledge before a core reset may drop
  ``reg_req`` at any time, and the replay's acknowledge then goes to no one.
* After it drops its request, the reg side waits two cycles before it checks
  the acknowledge. An acknowledge that the core side raised just before it saw
  the request fall has then passed the synchronizer and is waited out.
* The core side starts an access only after seeing the synchronized request
  low and then high. Core reset clears its request synchronizer, so a request
  that is still high after a core reset counts as new, and the interrupted
  access is executed again, 16 cycles after the reset at the earliest. A
  request that has fallen by then, whatever took it down, is never seen.
* If the request falls after the core side has taken an access but before it
  has finished it, the core side finishes it without an acknowledge. This
  happens after a register reset, which drops the request of the abandoned
  access. The access is completed in full, so a write lands, and the next
  request is taken only after the core side has seen the request low and then
  high.
* The core-side read-data register has no reset, so an acknowledge that
  crossed before a core reset still carries its data.
* Every register write is idempotent, so executing one again does no harm.
  A 64-bit table word (hash word or definition) is written as half 0 into a
  staging register and then as half 1, which writes the whole word, and
  writing both halves again gives the same word. The staging registers, the
  decoder's and each bank's, keep no reset, so a half-1 write that a core
  reset interrupts writes the same word when it is executed again.
* ``reg_ack`` is the reg side's acknowledge flop gated by a second reg_clk
  flop, which either reset clears at the first reg_clk edge after it asserts
  and which opens two edges after the release of the reg_clk side's copy of
  the core reset. So ``reg_ack`` changes only at a reg_clk edge. The gate flop
  samples a reset that asserts at any time. A late sample is resolved for the
  rest of the reg_clk period less the port's 2.9 ns output budget.

For example, suppose the core side has acknowledged a read of RESULT_COUNT when
a core reset arrives. If the reg side had already taken the acknowledge, the
requester gets the count from before the reset. Otherwise the core side reads
RESULT_COUNT again after the reset and the requester gets 0. Each value is
correct for the read that produced it. A register reset in the middle of a
half-1 write to a definition is the other case. The core side still writes the
word (waiting, if need be, for the bank to finish clearing), raises no
acknowledge, and takes the next request only after that. If the register reset
comes during a core reset or within 21 core_clk cycles after its release, the
request can fall before the core side has taken it, and the word is not
written.

Data flow and pipelines
-----------------------

Decoding and lookup
~~~~~~~~~~~~~~~~~~~

Each channel unit has a beat register at the port, a two-beat byte aligner and
a message walker over the packet header, message header, template ID and
group header. Book-refresh entries are cut at the group's entry length and
their fields taken at fixed offsets. Entries that are not level 1 or not a bid
or offer are ignored, and entries out of range are dropped and counted (see
Hurunui-IPE interface, Entry filtering). A channel gives at most one entry
every three cycles.

The merge has a four-entry FIFO per channel and picks one entry per cycle,
round robin. In the pick cycle each of the four ways computes a hash of
the security ID to an 8-bit set index. The four ways are then read together,
their words registered, and the stored security ID compared in each way. A hit
gives the entry its bank and index, and a miss drops it and counts it. A
register access to a way takes the place of one pick, so the entry stream
stalls for one cycle.

Distribution and result merge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top keeps one credit counter per bank, which fills to the depth of the
bank's input FIFO (8). An entry whose bank has no credit stalls the decoder
and sets STATUS.CREDIT_STALL. The distributor register stamps each entry with
the engine time. It sits in the channel west of the banks and drives both bank
columns, and the bus to the east column crosses the west banks in their
reserved M6 band within the cycle. A credit spent in one cycle is back in the
counter 6 cycles later, so 8 credits keep a bank fed at one entry per cycle
with 2 to spare.

Each bank's result output goes through a stage register into a three-entry
buffer at the top, and a round-robin pick moves one result per cycle from the
buffer heads onto the result register. The stage register breaks the wire from
each bank's port to the east strip (the top's first route missed setup by
461 ps where the select stood 90 um from the result register, r20). The
buffer's ready is registered and counts the word in the stage register, so a
bank keeps the full rate with one word held and one in flight.

``res_ready`` is the load enable of the result register and of a spare
register beside it, and reaches nothing else. Its budget is half a cycle from
the mean clock arrival, and the clock gates of the buffers sit early on the
tree, so through the pick it missed by 214 ps at the clock-tree stage (trial
of the stage register). The pick runs while the spare is empty, which is a
register. A word picked in a cycle in which ``res_ready`` is low waits in the
spare and goes out next, so the port carries one word per cycle and loses
none.

Update pipeline
~~~~~~~~~~~~~~~

An entry leaves the bank's input FIFO (bypassed when empty) and goes down four
stages:

====  ===================================================================
U0    read both records of the index from quote copy 0 and its definition
U1    register the read data, apply the bypasses of distance 2 and 3
U2    merge (40-bit price compare, quantity select, action)
U3    write the merged record to all quote copies, dispatch the recomputes
====  ===================================================================

The valid bits of the 256 records are kept in flops beside the macros, because
price and quantity fill the 64-bit word. A register clear of an index (a write
of VALID) travels down the pipeline like an update, which is why it is
ordered with the updates around it.

Two entries for one instrument may arrive in consecutive cycles, and the
second must see the first. A read is taken at the same clock edge as the write
of the update three ahead, so the macro cannot help for distances of 1, 2 and
3, and the pipeline bypasses all three:

* Distance 1 (X in cycles 0 and 1). When the second X reaches U2 in cycle 3,
  the first X's merged record is in the U3 write register, and U2 muxes it in.
* Distance 2 (X in cycles 0 and 2). The second X's read data arrives in U1 in
  cycle 3, when the first X is in U3. U1 takes the record from the write
  register.
* Distance 3 (X in cycles 0 and 3). The second X's read is taken at the edge
  that writes the first X, so it returns the old record. The merged record
  stays in a hold register for one cycle after its write, and U1 takes it from
  there in cycle 4.

U1 takes the newer of the records at distances 2 and 3 when both match. All
index compares are made in U1 and registered, so the U2 loop holds only one
data mux, the price compare and the quantity select. That loop is the
tightest path of the bank and may use SLVT cells.

A register access to a bank store takes the place of one update in U0, so the
pipeline carries a bubble for it. This covers definition writes (the
definition macro has one port), QUOTE reads and VALID clears. IMPLIED reads
use the implied store's read port, which nothing else uses.

Dispatch and the recompute queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The definition read in U0 tells U3 which recomputes to dispatch. A spread
dispatches two, one for each leg. An outright dispatches one for each of its
dependent spreads, up to four. The outright's word holds, for each dependent
spread, the spread's index, the other leg's index and which leg the outright
is (4 x 15 bits, plus count and type, see Hurunui-IPE interface, Definitions).
Full slots with both ratio codes would need 4 x 19 bits plus count and type,
80 bits in all, so the ratio codes of all spreads are also kept in a 128 x 4
flop table, written with the definition, which the lanes read.

Each recompute carries the updated record, so a lane only reads the partner.
Recomputes wait in a queue that issues up to ``LANES`` per cycle in dispatch
order, one to each lane. The queue issues only while the result FIFO has room
for all results in flight. An entry leaves the input FIFO into U0 only while
the queue can take the recomputes of that entry and of those already in U0 to
U2, so the update pipeline never holds once an entry is in it, and the
bypasses see a fixed spacing.

While a recompute waits, a later write to its carried record replaces the
carried copy, and so does a clear. Without this, a result could pair an old
quote with a newer partner. Take an update of X's bid to value 1 whose
recompute waits, then a second update of X's bid to value 2, then an update of
the partner S. When the recompute issues it reads the new S. Paired with value
1 it would give a price from two records that were not in the book together.
With the refresh it pairs value 2 with the new S, which did stand together
(see Hurunui-IPE interface, Which values a result uses). A recompute whose
record has been cleared publishes nothing.

Implied lanes
~~~~~~~~~~~~~

Each lane reads the partner's record from its own quote copy in the cycle of
issue, registers it, and computes in two stages. Ratios of 1, 2 and 4 are
shifts. The price is carried at 43 bits and the quantity at 26, which is
enough for exact arithmetic, and the bid is rounded down and the ask up. A
result is published when both records are valid. An implied price outside the
40-bit signed range is dropped and counted, and a quantity above 24 bits
saturates. Revision A publishes a zero quantity like any other.

A lane's read can land on the edge at which the same record is written into
its copy, and the macro gives no defined result then. So the lane compares the
partner's index and side with the write register that feeds its copy (the
west-end register, or the mid-column repeat for a copy behind it) and takes
the write data on a match. For example, an update of the spread S's ask is in
U0 in cycle t, and an update of leg B's ask follows in cycle t + 1. The first
recompute of S issues in cycle t + 4 and reads B's ask at the edge that writes
B's new ask, so it takes the new ask from the write register.

Result FIFO and rates
~~~~~~~~~~~~~~~~~~~~~

The lanes write into a bank result FIFO of eight entries, which has one write
port per lane and keeps issue order. It is bypassed when empty and drains one
result per cycle into the implied store of the result's side and to the bank
output register. The lanes thus retire ``LANES`` recomputes per cycle in a
burst, and a bank sustains one result per cycle, which is the rate of the
engine's result port.

The merge, the lookup, the distributor and each update pipeline take one entry
per cycle. Four channels of 8 bytes per cycle can offer 1.33 entries of 24
bytes per cycle, so the merge, not the channels, sets the input rate. The
result port carries one result per cycle for the whole engine, so it, not the
lanes, sets the sustained result rate. The testbench prints four figures:

==================  ===========================================================  ==================
Figure              Run                                                          Goal
==================  ===========================================================  ==================
``entry_rate``      sustained workload, one result per entry on average,         at least 0.98
                    ``res_ready`` high, entries through the merge per cycle
``result_rate``     the same run, results per cycle                              at least 0.98
``lane_rate``       a burst that fits in the result FIFO, recomputes retired     at least 0.98
                    per lane per cycle
``latency_cycles``  no contention, an entry to each bank, largest latency        at most 22
==================  ===========================================================  ==================

Latency
~~~~~~~

Latency counts from the cycle in which a book entry's last beat is accepted to
the cycle in which its first result is valid at ``res_valid``, without
contention. Each row is one register stage.

=====  ===========  ============================================================
Cycle  Level        Stage
=====  ===========  ============================================================
1      decoder      beat register (the top's channel ports are only buffered)
2      decoder      alignment and field extraction
3      decoder      merge pick and hash, set index registered
4      decoder      hash ways read
5      decoder      way data registered
6      decoder      compare, decoder output register
7      top          distributor register, engine time stamped
8      bank         input register, FIFO bypassed
9      bank         U0, quote copy 0 and definition read
10     bank         U1, read data registered
11     bank         U2, merge
12     bank         U3, write and dispatch
13     bank         lane issue, partner read
14     bank         partner data registered
15     bank         first compute stage
16     bank         second compute stage
17     bank         result FIFO (bypassed) and bank output register
18     top          result stage register
19     top          result buffer head (merge register)
20     top          result register, ``res_valid``
=====  ===========  ============================================================

That is 6 cycles in the decoder, 1 in the distributor, 10 in the bank and 3 in
the stage, merge and result registers, 20 against a limit of 22.

Index reuse
-----------

An index can be given to a new instrument while the engine runs. Software
does it in this order:

1. Remove the old instrument from the lookup by writing its hash word with
   valid 0. Entries that reach the lookup after the write miss.
2. Wait for the old instrument's entries to drain from the decoder, the
   distributor and the bank. They drain only while ``res_ready`` is high, so
   the wait must be one in which ``res_ready`` stays high. It then takes well
   under a microsecond.
3. Clear the index by a write of VALID. A queued recompute for the index then
   publishes nothing. The clear enters the update pipeline ahead of the
   entries still waiting in the bank's input FIFO, so an entry of the old
   instrument that is still on its way at the clear is applied after it and
   makes the old record valid again.
4. Write the new definition, and redefine any spread that named the old
   instrument as a leg.
5. Place the new instrument in the lookup.

Memories
--------

=======================  ==============  ===============  =========  =======  ========  =====================================
Macro                    Organisation    Size (um)        Area um2   Bank     Decoder   Use
=======================  ==============  ===============  =========  =======  ========  =====================================
``fakeregfile_128x64``   128 x 64, 1R1W  8.36 x 33.6      280.9      8        0         quote store, bid and ask, copy 0 and
                                                                                        one copy per lane, and implied store
``fakeram7_128x64``      128 x 64, 1RW   16.72 x 21.6     361.2      1        0         definitions
``fakeram_256x64``       256 x 64, 1RW   16.72 x 42.0     702.2      0        4         hash ways
=======================  ==============  ===============  =========  =======  ========  =====================================

A bank holds 2 (``LANES`` + 1) quote macros, two implied-store macros and one
definition macro. The plan counted 9 a bank and 40 in the engine at
``LANES`` = 2. The trial synthesis set ``LANES`` to 1 (see Sizing parameter),
so a bank holds 7 and the engine 32. Every macro sits behind a wrapper, one per
macro type, and its read data is registered before any logic uses it. With
the 10% derate the typical-only views give about 240 ps from clock to read
data and 55 ps of setup, which is why nothing computes on raw read data. No
logic depends on a read and a write to one address in the same cycle. The
testbench uses models of the three macros that we wrote, because the kit's are
missing or have other ports. All SRAM timing and power figures here are
estimates that rest on the typical-only views.

Sizes and margins
-----------------

First floorplan sizes
~~~~~~~~~~~~~~~~~~~~~

The first sizes assume about 0.12 um2 per cell and the planned cell counts.
They are estimates, and the trial synthesis replaces them. Utilization is
standard cells, taps and macros over the core area, after placement with scan
and spares in and before the clock tree.

================  ============  ==============  ===========================  ===========  ==============
Level             Cells         Cell area um2   Macro area um2               Utilization  Outline (um)
================  ============  ==============  ===========================  ===========  ==============
``ipe_bank``      23,000        about 2,800     8 x 280.9 + 361.2 = 2,608    52%          about 130 x 80
``ipe_decoder``   19,000        about 2,300     4 x 702.2 = 2,809            54%          about 55 x 172
``ipe_top``       11,000 (own)  about 1,300     none outside partitions      about 10%    about 360 x 180
================  ============  ==============  ===========================  ===========  ==============

The die is a 2:1 rectangle. Its width is the decoder (55 um), two channels
(24 um) and two bank columns (260 um), 339 um, with about 21 um left for the
port-buffer strip on the west and the result strip on the east. Its height is
two bank rows and a channel, 172 um, which is also the decoder's height, with
8 um left for the register strip along the north edge. Out of 64,800 um2 the
partitions take 51,060 um2, and the top's own 1,300 um2 of cells spread over
the 13,700 um2 left. In the decoder the four 42.0 um hash ways stand in one
column of 168 um, only 4 um short of the partition's height, so the decoder
outline is set by that column as much as by utilization.

Outlines
~~~~~~~~

The outlines of this build follow (r21 for the partitions, r24 for the top).
Every level has a core margin of 1.08 um on each side. The bank's core was
widened once spares were in, since placement then grew the synthesised cell
area by 1.01 rather than the 0.97 of the first floorplan, and the decoder's
height follows from the bank's. The bank's outline is now fixed in its setup,
since the decoder and the top are planned on it, and small netlist changes
move its utilization instead. The top's die is the decoder's height, two
margins and one pair of rows (r24): ``place_macro`` moves the decoder 0.02 um
north onto the track grid, and without the extra rows that stood it over the
core's north edge (r20).

===============  ==================  ==================  =======================
Level            Die (um)            Core (um)           Utilization at placement
===============  ==================  ==================  =======================
``ipe_bank``     136.728 x 95.040    134.568 x 92.880    52.5%
``ipe_decoder``  63.936 x 208.980    61.776 x 206.820    54.6%
``ipe_top``      423.360 x 211.680   421.200 x 209.520   partitions and strips
===============  ==================  ==================  =======================

Margins
~~~~~~~

==================================  ===========================  =========================================
Item                                Need                         Capacity
==================================  ===========================  =========================================
channel between partitions                                       at most 12 um wide
reserved M6 band in a bank          about 230 top nets           about 416 M6 tracks (a third of 80 um,
                                                                 64 nm pitch)
credits per bank                    6-cycle round trip           8 credits
hash table                          512 instruments              1,024 slots (4 ways of 256), half full
hash word                           42 bits                      64 bits
channel ports                       427 ps outside, 32 ps        1066.7 - 427 - 32 = 608 ps inside
                                    uncertainty
result ports                        533 ps outside, 32 ps        1066.7 - 533 - 32 = 502 ps inside
                                    uncertainty
register port                       2900 ps outside, 32 ps       6400 - 2900 - 32 = 3468 ps inside
                                    uncertainty
static IR drop, each level          1.5% of 0.7 V                10.5 mV
SLVT cells, each level                                           at most 28% of the level's cells
spare cells, each level             at least 2% of the cells
==================================  ===========================  =========================================

The 608 ps of the channel ports cover the input buffer in the west strip and
the route into the decoder's beat registers, and on the way out the route from
the decoder's ``tready`` flop to the pin. The 502 ps of the result ports cover
the route from the result register in the east strip to the pins, and on the
way in the buffer tree from ``res_ready`` to the load enable of the result
register's 193 flops, which is why that register sits at the east edge. The
register port has ample time. The partitions' port budgets follow from the
top's floorplan and are set in the flow.

The static drop of 3% per rail is split as 1.5% at the top and 1.5% in each
partition, at the typical corner, with 3 mW for each 1R1W macro and 2 mW for
each single-port macro. A quote column (bid and ask) thus draws 6 mW. The M6
band lies over all macro columns of a bank and carries no bank M6, so about
40% of a column's current crosses it on M5 alone. With the default straps our
estimate is 22 to 44 mV, against 10.5 mV. Each macro column therefore gets at
least 1 um of M5 for each supply net, about a quarter of the M5 over an 8.36 um
column, and the bank's drop is run at the floorplan with the macro powers.

SLVT cells go first to the update loop and the port paths, and stay at or
below 28% of the cells at each level.

Floorplan
---------

Top
~~~

From west to east the top holds a strip for the channel port buffers, the
decoder at full height, a channel, the west bank column, a channel, the east
bank column, and a strip for the result merge and the output flops. From south
to north it holds bank row 0, a channel and bank row 1, with the register
strip along the north edge. ``u_bank0`` and ``u_bank1`` form the west column
and ``u_bank2`` and ``u_bank3`` the east one, row 0 first. The distributor sits
in the channel west of the banks at mid-height, and the result merge in the
east strip. Pipeline flops for long buses and the registered reset stages sit
in the channels. The status register is placed at the east end of the
register strip, next to the result register, so that revision B's flag can
reach both. Every switching port of the top except the channel inputs has a
flop beside it, with at most an enable term in between. The channel inputs are
buffered straight into the decoder's beat registers to save a cycle.

Decoder
~~~~~~~

The four channel units are stacked along the west edge, each beside its
quarter of the channel pins. The merge sits at mid-height and the four hash
ways form a column toward the east side, with their pins facing the lookup
logic. The ``ent_`` and ``cfg_`` pins are on the east edge at mid-height,
facing the distributor. The clock pin is on the east edge too, at mid-height,
because the decoder fills the top's core from south to north and the top's
clock cannot reach its west edge.

Bank
~~~~

Entry and configuration pins are on the west edge and result pins on the east
edge, so data crosses each bank from west to east as it crosses the die. The
macros stand in columns in data-flow order, each with its ask copy at the
south edge of the core and its bid copy at the north edge. The middle of the
band, about 20 um high, is thus open across every column on M4, and wires
that cross a column there need not climb to M6 outside the band. The first
floorplan stacked each column in the middle, so the update column closed the
bank from south to north, and global routing detoured the clock nets of lane
registers placed west of it by up to 250 ps. The definitions and copy 0 are at
the west end with the update pipeline, the definitions west of the bid copy,
then comes each lane's copy with the lane's logic on its pin side, and the
implied store is at the east end with the result stage. A macro has its pins on one side
edge, so each column is oriented to face its logic and no two columns share
a pin channel. The write broadcast runs from the west end across the columns,
over the macros on M5 and M6. Its address and data are registered at the west
end and repeated once at the middle of the columns by duplicated flops, so no
net drives more than three macros. All four banks are placed in the same
orientation, so their pins and bands line up.

Pins and layers
~~~~~~~~~~~~~~~

===============  ===============================  ===============================  ===========================  ==========
Level            West edge                        East edge                        North edge                   South edge
===============  ===============================  ===============================  ===========================  ==========
``ipe_top``      ``chanN_*`` (300 pins)           ``res_*`` (194 pins)             ``reg_*``, ``core_clk``,     ``scan_*``
                                                                                   ``core_rst_n`` (87 pins)     (73 pins)
``ipe_decoder``  ``chanN_*``                      ``ent_*``, ``cfg_*``,
                                                  ``core_rst_n``, ``core_clk``,
                                                  ``scan_*``
``ipe_bank``     ``ent_*``, ``cfg_*``,            ``res_*``, ``scan_out``
                 ``core_rst_n``, ``core_clk``,
                 ``scan_en``, ``scan_in``
===============  ===============================  ===============================  ===========================  ==========

In a bank the entry pins and ``res_*`` lie in the band, ``cfg_*`` above it and
the scan pins below it. In the decoder the entry pins lie within 24 um of
mid-height, ``cfg_*`` above them and the scan pins below.

Partitions route on M1 to M6 and the top on M1 to M7. In each bank a
horizontal band of a third of its height, at mid-height, is kept free of the
bank's M6 wires and straps. The top's buses that cross banks run there, the
entries for the east column over the west banks and the results of the west
column over the east banks. No signal of the engine uses a layer above M7.

Power grid
----------

Partitions have M1 and M2 rails, vertical M5 straps that also reach the macros'
M4 supply pins, and horizontal M6 straps outside the reserved band. In a bank
the M5 straps (0.312 um at a pitch of 1.92 um) run the full height over the
macros, so that the cells in the open middle of the band and the macros
between it and the M6 straps are fed along them. Their
supply pins are the M6 straps. The top has vertical M7 straps (0.544 um, a
pair at a pitch of 5.4 um) over the whole die, joined to the partitions' M6 straps and to the top's M5 and M6 straps in
the channels and strips, and a core ring of M6 and M7 in the 1.08 um margin
to which the M7 straps run. The decoder spans the core's full height, so no
M6 strap of the top crosses it; the ring's M6 sides pass under it and tie its
M7 straps to the rest of the grid. The engine's supply pins are the M7
straps, which the chip's grid contacts from M8. The IR budget and the extra M5 over the macro
columns are derived under Sizes and margins.

Clock tree
----------

``core_clk`` enters at the middle of the north edge. Each bank has its clock
pin at the middle of its west edge and the decoder at the middle of its east
edge, and each builds a tree from there to a stated insertion delay. The top's
tree drives each partition's clock pin early by that delay and balances the
pins against the top's flops, which are few and sit near the partition edges.
So a bank built to an insertion delay D gets its clock pin driven D ahead of
the top's leaf flops. Flops on partition ports must lie within 30 ps of their
level's mean clock arrival. The flat timing of the whole hierarchy is the
measure of the paths between levels. ``reg_clk`` enters on the north edge and
reaches only the register strip.

In the flow, each partition's timing view carries its insertion delay as the
clock pin's clock-tree path, and the top's tree builder balances the pins
against the top's registers by it. A buffer placed beside each partition's
clock pin drives the pin, since the builder's own leaf reached two pins over
about 100 um of wire with 160 ps of slew. The SRAMs' clock pins leave the net
while a partition's register tree is built, and each then gets its own buffer
beside its pins, driven from the net above the nearest register leaf, so it is
clocked with the registers. A leaf whose registers lie on both sides of a
macro column gets a second buffer for the far side.

The builder's own balance left the partitions' pins 254 to 389 ps after the
edge at SS while the top's registers were at 659 ps on average (r24, first
trial), so the clock-tree stage then adds buffers ahead of each pin's buffer
until the pin stands at the top registers' mean arrival less the middle of
the partition view's insertion range, both at SS. At the top, a clock gate on
a leaf counts as a register when the leaf is split, so that a gate far from
the leaf's other sinks gets its own buffer (one such gate took 258 ps at FF
after global routing in a trial, r24).

Scan
----

Scan uses muxed-D flops (SDFH), which have only a QN output, so a chain
inverts at each flop. A chain stays inside one partition and one clock, chains
are balanced within their clock, and each holds near 1,000 flops. A chain
never ends on the first stage of a synchronizer, so no first stage drives a
long net to a port. The partitions' scan ports are declared in the RTL.

===============  ======  =================================================
Level            Chains  Notes
===============  ======  =================================================
``ipe_top``      3       two of core_clk flops, one of reg_clk flops
``ipe_decoder``  5
``ipe_bank``     7       each of the four instances
total            36      ``scan_in`` and ``scan_out`` of ``ipe_top``
===============  ======  =================================================

The top's reg_clk chain is much shorter than the others, because only the
reg_clk side of the register block uses that clock. The scan ports are timed
at 30% of the period in each mode.

``scan_en`` reaches every scan flop and clock gate of a level. Its buffer tree
is built by the placement stage's electrical repair, run once with the
function mode's case analysis on ``scan_en`` lifted, since repair leaves a
constant net alone.

The chains are first stitched by location on the rough placement, in vertical
stripes walked in rows. Once the clock tree is built, each chain is walked
again leaf by leaf, nearest first, so that neighbours in a chain share a leaf
buffer. A shift path between two flops of one leaf sees almost no skew, and the
bank's hold repair then needed 3,757 buffers instead of 8,651.

Timing ECO
----------

After detailed routing each level goes through a timing ECO on its extracted
wires, made of Vt swaps only. A cell has the same layout in every flavour, so
no wire moves. Every LVT or RVT gate on a path that misses setup by less than
50 ps, or meets it by less than 5 ps, is swapped for its SLVT twin, up to 25%
SLVT at the level, and a swap that leaves less than 5 ps of hold at FF
through its cell is undone. Then the cells on each path within 5 ps of a hold
miss at FF get slower twins (SLVT to LVT, LVT to RVT) wherever setup through
the cell keeps 10 ps. Hold buffers were tried first, but the router, run
again on their nets, stopped on a pin of an untouched flop (DRT-1231). Clock
gates, cells that drive a clock net, spares and the path's launching
register are never swapped, and larger setup misses are left to the design.

Spares and revision B
---------------------

Spare cells make up at least 2% of each level's cells. They are NAND2, NOR2,
INV, AOI and AO22 gates, buffers and scan flops, with inputs tied low. ASAP7
has no 2:1 mux cell, so an AO22 with a spare inverter on its select serves as
one. Spare flops are on the clock tree and the scan chains. Spares are spread
over each level in a grid of small clusters, with named clusters beside each
lane's first compute stage and output-valid flop in the bank and beside the
status and result registers at the top. Each lane's cluster holds 39 gates
(ten NOR5, four each of NOR4, NAND5 and NAND4, and small gates) and two flops,
in LVT because a change there lands on timed paths.

Spares are placed after the rough placement, on fixed sites, so that the
chains take in the spare flops and the tree takes their clocks. The named
clusters are placed again after the timing-driven placement, beside their
anchor registers: on the free sites whose cells lie nearest the anchors'
centre on average, tried on rings round that centre, so that a cluster
whose anchors' centre falls on a macro stands beside the macro rather than
on the rows above it (a change made after release 1.0; the bank's lane
cluster of release 1.0 stands 10.1 um from its anchors, and 6.7 um in the
banks built with the change, r33 and r34). Their count is a fraction of the
cells at that point (3.4% in the partitions, 4.5% at the top), chosen for
the growth through repair, the tree and hold buffers, so that it stays
above 2% of the final cells.

Revision B makes two changes in metal only, with spare cells. Each is proved
equivalent to the patched RTL and signed off again.

1. Zero-quantity suppression. Each lane drops an implied price whose spread or
   leg quantity is zero. The lane's first compute stage registers the quantity
   minimum (``sum_qty``), which is zero exactly when the published quantity is,
   because the later shift by the ratio code loses no bit. The change
   zero-tests those 24 bits with wide spares (NOR or NAND, as the polarity of
   each flop's output falls in the netlist) and gates only the D input of
   ``result_publish``, about eight gates and no flop. The test starts at
   flops, so only its last gate lands on the path of the price-fit test.
   ``result_valid`` is left as it is, because the result FIFO returns a
   result credit for every valid result that is not published. Gating it too
   would keep the credit of each dropped price, and the bank would stop
   issuing after eight of them. Since the test is on the minimum, a leg
   quantity smaller than its ratio (1 on a leg of ratio 4) is dropped too, and
   a price out of range is still counted in ``OVERFLOWS`` whatever its
   quantity.
2. RESULT_WAIT. STATUS bit 1 becomes a sticky flag, set one cycle after every
   cycle in which ``res_valid`` is high and ``res_ready`` is low, and cleared
   by a write with bit 1 set. A clear and a set in one cycle leave it set, as
   for CREDIT_STALL. In revision A the bit reads 0. The wait term is
   registered in a spare flop of the cluster beside the result register,
   because the paths from ``res_ready`` have no slack for a run to the status
   register (they missed their budget in r25). That flop needs no reset,
   since ``res_valid`` is low in the last cycles of every core reset. A second
   spare flop beside the status register holds the flag, with the core reset
   as the last term of its D input, so a core reset clears it. STATUS already
   has write-one-to-clear bits, so the decoded write strobe exists, and the
   change takes two flops and a few gates. A new connection longer than
   60 um takes the free spare buffer nearest its source end, because the wires
   from the wait flop and from ``access_wdata[1]`` to the status cluster run
   100 to 185 um, and unrepeated they broke the slew limit (0.370 ns on
   r27's top). One spare buffer drives at most 120 um: a longer connection
   is cut into equal parts, each driven by the free spare buffer nearest its
   start (on r34's top one buffer drove 185 um and read 0.449 ns).

Each change is a script on revision A's final database. It finds its spares
by name in the cluster beside the anchor, takes their inputs off the ties and
connects them by name, and adds, moves or resizes no cell, fill included.
The nets whose pins changed are then routed in a session of their own, in
which every other routed net is held as special wiring, so that the router
can neither move nor rip it up. Their new wiring is spliced into the patched
DEF, and the router's rule check runs around them on the spliced database.
The router does not check corner spacing or end-of-line rules against
special wiring, and a held wire may cross the pin of a spare that it now
reaches. So each net of a violation is routed again, together with the held
net that it meets, until the check finds none. Each held net that joins is
one more net rerouted, which a metal-only change counts, so the top's change
first sends back only its own net of such a violation, for ten rounds, and
the route of the next rounds gets a keep-out over the violation, 0.03 um
wider than its marker on each side (the M2 and M3 corner spacing is
0.02 um), which the router does see; a keep-out that would touch a pin of
the changed net is not made, and the held net joins as before. Tried on
r29's top, this converged in 5 rounds with 4 held nets sent back (36 nets
routed), where sending back both nets took 15 rounds and 41 held nets. The
keep-outs are obstructions of the route's session only and are not in the
database. A violation between shapes of one changed net alone that the
check finds again unchanged in the next round is left to the sign-off
checks: the same input gives the same wires, and in r33's top such an item
(two via enclosures at a clock pin's access, joined by the net's own wire)
stopped the rounds, while the route session's own check and the sign-off
routing check's rules did not flag it. The top's last timing repairs
on its routed database in revision A (port registers onto other leaves of
their own clock gate, slew repair, sizing and hold buffers, about 330 nets)
did not converge in that route, and route the whole top again, which
revision A's base layers allow. A net with pins to join and no wire, after
an ECO's edits or after such a whole route, is routed in the rounds of
changed nets too: in r33's top, the last pass's repairs left one net with
its pins unchanged and no wire, which only the sign-off run found, as an
open. The bank's detailed
route can also end with a violation that its last iterations do not clear
(one M3 spacing to VSS in r33); the bank then routes the nets of the
route's violations again in the same way.

Sizing parameter
----------------

``LANES``, the number of implied lanes per bank, is 1, 2 or 3 and planned at
2. Each lane adds a quote copy (two macros) and its datapath, so it moves the
size more than anything else. After the trial synthesis it is set to the value
whose total comes nearest 122,000 cells, against the planned split of 23,000
per bank, 19,000 in the decoder and 11,000 of the top's own. The trial
synthesis also sets the final sizes of the floorplan above.

The trial synthesis of the first full RTL gave these counts (the run record
of the trial synthesis has the details).

=========  =============  =========  ========  ===========
``LANES``  ``ipe_bank``   Decoder    Top       Engine
=========  =============  =========  ========  ===========
1          27,939         26,309     5,864     143,929
2          37,903         26,309     5,864     183,785
3          48,149         26,309     5,864     224,769
=========  =============  =========  ========  ===========

One lane comes nearest, 18% over the plan, so ``LANES`` is 1. A bank then
holds 7 macros and the engine 32. One lane still retires one recompute per
cycle, and the result port, not the lanes, sets the sustained result rate.
A bank now needs two cycles for the two recomputes of a spread update, so a
run of spread updates into one bank is held to one every two cycles.

Final size
----------

The planned 122,000 cells counted logic only. The routed engine holds
186,341 standard cells without taps and fill (205,913 with taps), from
149,575 synthesised (the top's by Yosys's count). The split below is each level's final database in r35 (the top's in r36),
counted by ``scripts/cell_kinds.tcl``. Spares include their tie cells.

=================  ============  ============  ============
Kind               ``ipe_bank``  Decoder       Top
=================  ============  ============  ============
Logic              19,230        20,615        5,513
Flops              6,733         5,123         3,228
Clock tree         1,554         1,086         801
Repeaters          1,514         1,762         3,461
Hold buffers       3,622         3,957         3,457
Spares and ties    1,235         1,218         568
Taps and end caps  2,398         3,262         6,718
Placed, no taps    33,888        33,761        17,028
Synthesised        28,074        27,901        9,378
=================  ============  ============  ============

A partition grows by about a fifth from synthesis. Hold buffers make half of
that, on scan paths and on the SRAMs' inputs, which need about 50 ps of hold,
and the clock tree, spares and repair buffers the rest. Repair replaces
most of the buffers that synthesis leaves in the logic, so the logic count
falls by about 2,000 in each partition. The top grows by three quarters: its
wires run between five partitions through 10.8-um channels, so it needs
3,461 repeaters, and its paths into and out of the partitions and its scan
paths take 3,457 hold buffers (the top's constraints derate the partitions'
views for hold, see Clocks). The channels' short rows also give the top
more taps and end caps than logic. The four banks make 73% of the engine.

Known risks
-----------

1. The update loop. A second update of one instrument needs the previous merge
   in the next cycle, so the path from the U3 register through the data mux,
   the 40-bit compare and the quantity select back to U3 must close in one
   cycle.
2. Latency. The pipeline uses 20 of the 22 cycles, after the result stage
   register added for the top's timing (r20). Any further stage comes out of
   the 2 left.
3. The write broadcast. Writes go to the quote macros under a reduced M6 and
   crowd the banks' macro channels. The west-end register and its mid-column
   repeat keep each net to three macros, and a column's pin channel carries
   only the pins of its macros.
4. IR drop over the macro columns. The band leaves the quote columns on M5
   alone, and the drop is checked at the floorplan with the macro powers.
5. SRAM views. The macro timing and power rest on typical-only views, so the
   figures that depend on them are estimates.
