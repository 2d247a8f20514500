Hurunui-IPE interface
=====================

The engine takes book-refresh messages on four AXI4-Stream channels, keeps the
top of book of up to 512 instruments in four banks, and publishes implied
outright prices on one result port. Software sets it up through a
four-phase register port. This document gives what is seen at the ports and
registers of ``ipe_top``, and the ports of the two partitions, fully enough to
verify the engine from. Every figure is in core_clk cycles unless it says
otherwise.

The engine exists in two revisions. Revision B is a metal-only change of
revision A that drops implied prices of quantity 0 and adds the RESULT_WAIT
flag to STATUS. Everything else is the same in both.

Ports of ipe_top
----------------

=================  ====  =====  ==========================================================
Port               Dir   Width  Use
=================  ====  =====  ==========================================================
core_clk           in    1      engine clock, 937.5 MHz
core_rst_n         in    1      engine reset, active low, asynchronous assertion
chanN_tdata        in    64     channel N data (N = 0 to 3), byte k of a beat on bits 8k+7:8k
chanN_tkeep        in    8      byte enables, all ones except on the last beat of a packet
chanN_tlast        in    1      last beat of a packet
chanN_tvalid       in    1      beat valid
chanN_tready       out   1      beat accepted when valid and ready are both high
res_valid          out   1      result word valid
res_ready          in    1      result word taken when valid and ready are both high
res_data           out   192    result word
reg_clk            in    1      register port clock, 156.25 MHz, asynchronous to core_clk
reg_rst_n          in    1      register port reset, active low, asynchronous assertion
reg_req            in    1      access request
reg_write          in    1      1 for a write, 0 for a read
reg_addr           in    16     word address
reg_wdata          in    32     write data
reg_ack            out   1      access done
reg_rdata          out   32     read data, valid while reg_ack is high after a read
scan_en            in    1      scan shift enable, 0 in functional mode
scan_in            in    36     scan chain inputs
scan_out           out   36     scan chain outputs
=================  ====  =====  ==========================================================

The channel ports are timed against core_clk with 427 ps outside each way, the
result ports with 533 ps, and the register port against reg_clk with 2.9 ns.

Channels
--------

Packet layout
~~~~~~~~~~~~~

One packet is one AXI4-Stream frame. Byte k of the frame is byte k mod 8 of
beat k/8. Every beat but the last has ``tkeep`` all ones. The last beat carries
1 to 8 bytes in its low byte lanes (``tkeep`` of 0x01, 0x03, ... 0xFF) and has
``tlast`` high. All fields are little-endian. A packet holds a 12-byte packet
header and then messages back to back up to the end of the frame.

============  ======  ==========================================
Offset        Size    Packet header field
============  ======  ==========================================
0             4       sequence number (not used)
4             8       sending time (not used)
============  ======  ==========================================

=============  ======  ==================================================
Offset         Size    Message field
=============  ======  ==================================================
0              2       message size in bytes, this field included
2              2       root block length BL
4              2       template ID
6              2       schema ID (not used)
8              2       schema version (not used)
10             BL      root block (not used)
10 + BL        2       group entry length EL (book refresh only)
12 + BL        1       group entry count (book refresh only)
13 + BL        2       padding (not used)
15 + BL        EL      first entry, then the others back to back
=============  ======  ==================================================

The book-refresh template has ID 46. Every other template is skipped by its
message size. The bytes of a book-refresh message after its last entry, up to
the message size, are skipped too.

==========  ======  ====================================================
Offset      Size    Book entry field
==========  ======  ====================================================
0           8       price mantissa, signed
8           4       quantity, unsigned
12          4       security ID
16          4       report sequence (not used)
20          1       price level
21          1       update action: 0 new, 1 change, 2 delete
22          1       entry type: 0x30 bid, 0x31 offer
23          EL-23   not used
==========  ======  ====================================================

Entry filtering
~~~~~~~~~~~~~~~

An entry is passed on only when its price level is 1 and its entry type is a
bid or an offer. Others are ignored without a count. A passed entry whose price
mantissa lies outside the 40-bit signed range (below -2^39 or above 2^39 - 1),
whose quantity is above 2^24 - 1, or whose update action is above 2, is
dropped and counted in the channel's ``DROPS`` register. An entry that passes
is counted in ``ENTRIES``.

A message is malformed, and counted in ``MALFORMED``, when its size is below
10, when the frame ends inside it, or, for a book refresh, when its size ends
inside the group header (below 15 + BL), when EL is below 24 or when the
entries do not fit in the message size. A malformed book refresh gives no
entry that lies beyond the fault. After a message size below 10 the rest of
the frame is skipped, because the next message cannot be found. After any
other malformed message, decoding goes on at the next message, found from the
message size. A frame that ends inside its packet header is counted as
malformed.

Flow control
~~~~~~~~~~~~

``chanN_tready`` is low during core reset and while the decoder clears its
hash table after reset (256 cycles). After that a channel may hold ``tready``
low for any number of cycles when its merge FIFO is full. A channel passes at
most one entry every three cycles, so a packet of 24-byte entries streams at
its full beat rate. The four channels merge into one entry per cycle, picked
round robin among the channels that have an entry ready. The entries of one
channel keep their order. Entries of different channels are ordered by the
pick, and the pick is fair: a channel with an entry waits for at most three
others. After a core reset each channel takes its next beat as the first beat
of a new frame.

Lookup
~~~~~~

Each entry's security ID is looked up in a 4-way hashed table of 256 sets a
way. Way w computes its set index as the CRC-8 of the ID with polynomial P_w,
initial value 0, no reflection and no final XOR, taking the four ID bytes
least significant first and each byte most significant bit first.

=====  ===========
Way    P_w
=====  ===========
0      0x07
1      0x1D
2      0x2F
3      0x9B
=====  ===========

==========  ================================
Word bits   Hash table word field
==========  ================================
0           valid
32:1        security ID
34:33       bank
41:35       index within the bank
63:42       zero
==========  ================================

An entry hits a way when that way's word at its set is valid and holds the
same security ID. With hits in several ways the lowest way wins. A miss drops
the entry and counts it in ``MISSES``. Software places every instrument. One
ID stands in two ways only while it moves, with the same bank and index in
both words.

Book updates
------------

Each bank keeps one record for each side (bid, ask) of each of its 128
indexes. A record is a valid bit, a 40-bit signed price and a 24-bit quantity.
An entry updates the record of its index and side as follows.

===============  ==============================================================================
Update action    New record
===============  ==============================================================================
new (0)          valid, the entry's price and quantity
change (1)       valid, the entry's price and quantity
delete (2)       invalid, with price and quantity kept, if the record is valid with the entry's
                 price, else unchanged
===============  ==============================================================================

A register clear of an index makes both of its records invalid. Every update
is applied in the order in which the entries reach the bank, and each one
sees the effect of every update before it, however close together they
arrive. Two entries of one instrument may follow each other in consecutive
cycles.

Definitions
~~~~~~~~~~~

Each index has a 64-bit definition word. Bit 63 is 0 for an outright and 1 for
a spread. All other bits not named below are zero.

=============  ================================================================
Outright bits  Field
=============  ================================================================
2:0            count of dependent spreads, 0 to 4
15k+9:15k+3    slot k (k = 0 to 3): index of the spread
15k+16:15k+10  slot k: index of the spread's other leg
15k+17         slot k: 1 if this outright is the spread's leg B, 0 for leg A
=============  ================================================================

=============  ================================================================
Spread bits    Field
=============  ================================================================
6:0            index of leg A
13:7           index of leg B
15:14          ratio code of leg A, eA
17:16          ratio code of leg B, eB
=============  ================================================================

A ratio code e gives the ratio 2^e (1, 2 or 4). Code 3 is not allowed. A spread
S is priced as S = 2^eA * A - 2^eB * B, so buying the spread buys 2^eA of leg A
and sells 2^eB of leg B. All legs and spreads of one spread sit in one bank. A
word of all zeros, the value after reset, is an outright with no dependent
spreads.

Recomputes
~~~~~~~~~~

Every update dispatches recomputes, whether or not it changed its record. A
clear dispatches none. A recompute forms one implied outright price from two
records, the updated one and its partner.

==================================  ================  ================  ==================
Update of                           Implied outright  Side              Partner record
==================================  ================  ================  ==================
outright X, side s, leg A of S      other leg B       s                 S, side not s
outright X, side s, leg B of S      other leg A       s                 S, side s
spread S, side s (first)            leg A             s                 leg B, side s
spread S, side s (second)           leg B             not s             leg A, side not s
==================================  ================  ================  ==================

An outright dispatches one recompute for each slot below its count, in slot
order. With records written as price P and quantity Q, the implied price and
quantity are:

==============  =====================================================  ============================
Implied         Price                                                  Quantity
==============  =====================================================  ============================
A, bid          floor((P(S bid) + 2^eB * P(B bid)) / 2^eA)             min(Q(S), Q(B) >> eB) << eA
A, ask          ceil((P(S ask) + 2^eB * P(B ask)) / 2^eA)              min(Q(S), Q(B) >> eB) << eA
B, bid          floor((2^eA * P(A bid) - P(S ask)) / 2^eB)             min(Q(S), Q(A) >> eA) << eB
B, ask          ceil((2^eA * P(A ask) - P(S bid)) / 2^eB)              min(Q(S), Q(A) >> eA) << eB
==============  =====================================================  ============================

Q(S), Q(A) and Q(B) are the quantities of the two records that the row uses.
The arithmetic is exact (43 bits of price and 26 of quantity are enough). A
quantity above 2^24 - 1 is published as 2^24 - 1. A recompute publishes a
result only when both of its records are valid. A price outside the 40-bit
signed range, with both records valid, is not published and is counted in the
bank's ``OVERFLOWS``.

The implied quantity is 0 when the spread's quantity is 0, or when the leg's
quantity shifted right by its ratio code is 0 (a leg quantity of 3 at a ratio
of 4, for example). The two revisions treat such a result differently, and
both take the quantity from the records that the recompute uses (see Which
values a result uses).

===========================  ===============================  ===============================
Implied quantity 0           Revision A                       Revision B
===========================  ===============================  ===============================
result word                  sent, with quantity 0            none
sequence number              used                             not used
``RESULTS``                  counted                          not counted
``IMPLIED_BID``, ``_ASK``    written with quantity 0          keep the last published word
price out of range           counted in ``OVERFLOWS``         counted in ``OVERFLOWS``
===========================  ===============================  ===============================

A recompute that publishes nothing (an invalid record, a price out of range
or, in revision B, a quantity of 0) still retires at the lane's rate and
takes no place in the result FIFO.

Which values a result uses
~~~~~~~~~~~~~~~~~~~~~~~~~~

Recomputes wait in a queue in the bank when the lanes or the result FIFO are
busy. A recompute reads its partner when it leaves the queue, and the copy of
the updated record that it carries is kept up to date by every later write to
that record while it waits. So a result is always formed from two records that
stood together in the book at one moment, at or after the update that
dispatched it, and never later than the moment it leaves the queue. When no
update to either record falls between the dispatch and the issue, the result
is exactly the row above applied to the book just after the update. The
timestamp of a result is that of the entry that dispatched it.

Results
-------

A result word is 192 bits.

===========  ===============================================================
Bits         Result field
===========  ===============================================================
63:0         timestamp of the entry that dispatched the recompute
65:64        bank of the implied outright
72:66        index of the implied outright
73           side, 0 bid, 1 ask
113:74       implied price, signed
137:114      implied quantity
139:138      bank of the spread (the same bank)
146:140      index of the spread
178:147      sequence number
191:179      zero
===========  ===============================================================

The sequence number counts the words sent on the result port from 0 after core
reset and wraps at 2^32. Results of one bank leave in the order of their
recomputes: in update order, and within an update in dispatch order. The order
of results of different banks is free. The merge picks round robin among the
banks that have a result, so every bank with a result waits for at most three
others. While ``res_ready`` is low the word and ``res_valid`` hold. Each bank
sustains one result per cycle and the port one result per cycle.

Timestamps
~~~~~~~~~~

The engine time is a 64-bit count of core_clk cycles. It is 0 after core reset
and counts up by one every cycle. An entry takes the engine time of the cycle
in which the top registers it on its way to its bank.


Latency and rates
~~~~~~~~~~~~~~~~~

Without contention, the first result of an entry is valid at ``res_valid``
20 cycles after the cycle in which the entry's last beat is accepted, and
never more than 22. The decoder takes 6 of them, the top's distributor 1, the
bank 10 and the top's result stage, merge and result registers 3. The merge takes one entry
per cycle, and each bank's update pipeline one update per cycle. Each of a
bank's implied lanes (``LANES`` of them, 1 in this revision) retires one
recompute per cycle while the bank's
result FIFO of eight entries has room.

Registers
---------

Access protocol
~~~~~~~~~~~~~~~

The register port is a four-phase handshake on reg_clk. The requester raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and
holds them until ``reg_ack`` rises. ``reg_ack`` rises when the access is done,
with ``reg_rdata`` valid after a read. The requester then drops ``reg_req``,
and the engine drops ``reg_ack``. The next request may rise only once
``reg_ack`` is low. An access takes at most 10 reg_clk cycles from the rise
of ``reg_req`` to the rise of ``reg_ack``, apart from a core reset and the
clearing after it. Addresses are word addresses. A read of an address that no
register uses returns 0, and a write there is ignored. Both are acknowledged.

Every register write is idempotent, so a write that a core reset interrupts can
be executed again with the same result (see Resets).

Top registers
~~~~~~~~~~~~~

=======  ============  ======  ==========================================================
Address  Name          Access  Use
=======  ============  ======  ==========================================================
0x0000   ID            RO      0x49504501
0x0001   STATUS        mixed   bit 0 CREDIT_STALL (W1C), bit 1 RESULT_WAIT (W1C), bit 2 READY (RO)
0x0002   TIME_LO       RW      engine time, low half
0x0003   TIME_HI       RW      engine time, high half
0x0004   RESULT_COUNT  RO      result words sent, the next sequence number
0x0005   ENTRY_COUNT   RO      entries sent to the banks, wraps at 2^32
0x0006   SCRATCH       RW      32 bits for software
=======  ============  ======  ==========================================================

CREDIT_STALL is set in every cycle in which the decoder holds an entry for a
bank that has no credit. A write with bit 0 set clears it. A clear and a set
in one cycle leave it set. READY is 1 once the decoder and every bank have
cleared their tables after core reset.

RESULT_WAIT tells software that the consumer has held back a result since the
flag was last cleared. It differs between the revisions as follows.

===========================  ==================  =========================================
STATUS bit 1                 Revision A          Revision B
===========================  ==================  =========================================
read                         0                   RESULT_WAIT
set                          never               one cycle after every cycle in which
                                                 ``res_valid`` is high and ``res_ready``
                                                 is low
write with bit 1 set         no effect           clears it, unless a set falls in the
                                                 same cycle
core reset                   nothing to clear    clears it
register reset alone         nothing to clear    leaves it as it is
===========================  ==================  =========================================

The set lags the wait by one cycle because the wait is registered at the
result port first. So a wait in the cycle just before a clear takes effect
still leaves the flag set.

A read of TIME_LO returns the low half of the engine time and saves the high
half, which a read of TIME_HI then returns. A write of TIME_LO saves the value.
A write of TIME_HI loads the engine time with the written high half and the
saved low half, and the time counts on from there in the next cycle.

Decoder registers
~~~~~~~~~~~~~~~~~

Base 0x1000, offsets below.

===============  ============  ======  ===========================================================
Offset           Name          Access  Use
===============  ============  ======  ===========================================================
0x000 to 0x7FF   HASH          RW      word of way w, set s at offset w*512 + s*2 + h, half h
0x800 + N        ENTRIES[N]    RO      entries passed by channel N
0x804 + N        DROPS[N]      RO      entries of channel N dropped for range or action
0x808 + N        MALFORMED[N]  RO      malformed messages on channel N
0x80C            MISSES        RO      entries that missed in the lookup
===============  ============  ======  ===========================================================

A write of half 0 saves the data in a staging register. A write of half 1
writes the word, with the written data as its high half and the staged data as
its low half, into the table. A read of either half reads that half of the
table word. A table access takes one lookup cycle, in which the entry stream
stalls for one cycle. Counters are 32 bits, wrap, and are cleared by core reset
only.

Bank registers
~~~~~~~~~~~~~~

Bank b has base 0x2000 + 0x800*b, offsets below. A record word holds the price
in bits 39:0 and the quantity in bits 63:40, so half 0 is price bits 31:0 and
half 1 is the quantity above price bits 39:32.

===============  ===========  ======  ===========================================================
Offset           Name         Access  Use
===============  ===========  ======  ===========================================================
0x000 to 0x0FF   DEFINITION   RW      definition word of index i at offset i*2 + h, half h
0x100 to 0x1FF   QUOTE_BID    RO      bid record of index i at offset 0x100 + i*2 + h
0x200 to 0x2FF   QUOTE_ASK    RO      ask record, likewise
0x300 to 0x3FF   IMPLIED_BID  RO      last implied bid published for index i, likewise
0x400 to 0x4FF   IMPLIED_ASK  RO      last implied ask published for index i, likewise
0x500 + i        VALID        RW      read: bit 0 bid valid, bit 1 ask valid; write: clear index i
0x580            UPDATES      RO      updates applied
0x581            RESULTS      RO      results published by the bank
0x582            OVERFLOWS    RO      implied prices out of range, not published
===============  ===========  ======  ===========================================================

Each bank stages DEFINITION half 0 in a staging register of its own, as the
decoder does for HASH. A definition write takes
effect for updates that enter the bank's pipeline after its acknowledge.
Software changes a definition only while no entry for its instruments or
spreads is on the way. A write to VALID, with any data, clears both records of
index i. It takes its place in the update pipeline ahead of any entry still
waiting in the bank's input FIFO, so every update that is applied after it
sees both records invalid, and a recompute still queued for
that index publishes nothing. Software clears an index before it gives it to a
new instrument. The implied store is not cleared. QUOTE and IMPLIED reads
return the stored word, whatever its valid bit, and a clear leaves the stored
price and quantity as they were.

Resets
------

Both resets are active low and asserted asynchronously. Each is released
through a two-flop synchronizer in its own domain. The minimum lengths are
8 core_clk cycles for ``core_rst_n`` and 4 reg_clk cycles for ``reg_rst_n``
(about 8.5 and 25.6 ns). The two resets may overlap in any way.

Core reset
~~~~~~~~~~

From the second core_clk edge after ``core_rst_n`` falls until the tables are
cleared, ``chanN_tready`` and ``res_valid`` are low, the counters and sequence
number are 0, SCRATCH and the STATUS flags read 0, and every book record,
implied store word, definition and hash word is cleared. The engine time is 0
during the reset and counts from its release (see Timestamps). Clearing takes 256
cycles in the decoder and 128 in each bank, counted from the release of the
reset inside the partition. A register access to a table that is still
clearing waits, and STATUS.READY reads 0 until clearing ends.

A register access in flight when core reset asserts (one whose ``reg_req`` has
been high at a reg_clk rising edge) is executed again once the reset ends, if
its request is still held then. The core side takes no request while core
reset is asserted, and takes one again at the 20th core_clk rising edge after
``core_rst_n`` rises (the 21st if it rises within a flop's setup time of an
edge). A request withdrawn in that time, because ``reg_req`` falls or a
register reset asserts, can be missed, and its access is then neither
executed again nor finished, so a write does not land. This is certain for a
request withdrawn before ``core_rst_n`` rises, and cannot happen to one held
for 21 core_clk cycles after the rise. ``reg_ack`` does not rise while the core
side is in reset. If
``reg_ack`` had already risen and the requester still holds ``reg_req``,
``reg_ack`` falls at the first reg_clk rising edge after ``core_rst_n`` falls
(the second if it falls within a flop's setup time of the first), which the
minimum reset always contains, and rises again when the access is
executed again. If the requester had already dropped ``reg_req``, the access
is complete and nothing is repeated. If ``reg_ack`` rose before the reset and
the requester drops ``reg_req`` before ``core_rst_n`` rises, the access is not
executed again. A requester that drops ``reg_req`` later, while ``reg_ack`` is
low, gets no further acknowledge for that access and may raise its next
request at once, since ``reg_ack`` rises only at an edge where ``reg_req`` is
high. Read data taken with an acknowledge is always correct for its
access. ``reg_ack`` and ``reg_rdata`` change only at reg_clk rising edges,
during either reset as well.

Register reset
~~~~~~~~~~~~~~

A register reset alone abandons the access in flight on the reg_clk side.
``reg_ack`` falls at the first reg_clk rising edge after ``reg_rst_n`` falls
(the second if it falls within a flop's setup time of the first) and stays
low through the reset. The core side finishes that access in full, a write
included, drops its read data and raises no acknowledge for it. This holds
unless a core reset is asserted or has risen within the last 21 core_clk
cycles, when the core side may not yet have taken the request, and the access
can then be lost as described under Core reset. A request that rises after
the reset is taken only once the core side has finished the abandoned access,
so its acknowledge and read data are its own.

Outcomes where requests meet
----------------------------

=================================================  ===============================================
Case                                               Outcome
=================================================  ===============================================
two updates of one record, any spacing             applied in order, the second sees the first
update and register clear of one index             in pipeline order, as the clear's position
update and definition write                        a definition write takes effect for updates
                                                   that enter the pipeline after its acknowledge
lookup and hash-table write, same set              the write takes one lookup cycle; entries
                                                   before it see the old word, after it the new
update and QUOTE read of one index                 the read returns the record before or after
                                                   the update, one or the other
lane partner read and a write of that record       the lane takes the written value
queued recompute and a write of its own record     the recompute carries the written value
results of different banks                         order free, round robin
two channels with an entry in one cycle            round robin among channels
write of STATUS bit 0 and a credit stall           bit stays set
write of STATUS bit 1 and a set of RESULT_WAIT     bit stays set (revision B)
TIME_HI write and the count                        the loaded value stands in the next cycle
register access and core reset                     access executed again after the reset; lost
                                                   if its request is withdrawn before
                                                   ``core_rst_n`` rises, and can be lost if in the
                                                   21 core_clk cycles after
register access and register reset                 abandoned, completed silently by the core side;
                                                   can be lost during a core reset and in the 21
                                                   core_clk cycles after it
first access after either reset                    completes normally
=================================================  ===============================================

Partition ports
---------------

ipe_decoder
~~~~~~~~~~~

================  ====  =====  ==============================================
Port              Dir   Width  Use
================  ====  =====  ==============================================
core_clk          in    1      clock
core_rst_n        in    1      synchronous reset from the top, active low
chanN_*           --    --     as at the top, N = 0 to 3
ent_valid         out   1      entry valid
ent_ready         in    1      entry taken when valid and ready are high
ent_bank          out   2      bank
ent_index         out   7      index within the bank
ent_side          out   1      0 bid, 1 ask
ent_action        out   2      update action
ent_price         out   40     price
ent_qty           out   24     quantity
cfg_req           in    1      register access, one-cycle pulse
cfg_write         in    1      write
cfg_addr          in    12     offset within the decoder
cfg_wdata         in    32     write data
cfg_ack           out   1      one-cycle pulse when the access is done
cfg_rdata         out   32     read data, valid with cfg_ack
cfg_ready         out   1      hash table cleared after reset
scan_en           in    1      scan shift enable
scan_in           in    5      scan chain inputs
scan_out          out   5      scan chain outputs
================  ====  =====  ==============================================

ipe_bank
~~~~~~~~

================  ====  =====  ==============================================
Port              Dir   Width  Use
================  ====  =====  ==============================================
core_clk          in    1      clock
core_rst_n        in    1      synchronous reset from the top, active low
ent_valid         in    1      entry transfer in this cycle
ent_index         in    7      index
ent_side          in    1      side
ent_action        in    2      update action
ent_price         in    40     price
ent_qty           in    24     quantity
ent_time          in    64     timestamp
ent_credit        out   1      one-cycle pulse, one input FIFO slot freed
res_valid         out   1      result valid
res_ready         in    1      result taken when valid and ready are high
res_index         out   7      implied outright index
res_side          out   1      side
res_price         out   40     implied price
res_qty           out   24     implied quantity
res_spread_index  out   7      spread index
res_time          out   64     timestamp
cfg_req           in    1      register access, one-cycle pulse
cfg_write         in    1      write
cfg_addr          in    11     offset within the bank
cfg_wdata         in    32     write data
cfg_ack           out   1      one-cycle pulse when the access is done
cfg_rdata         out   32     read data, valid with cfg_ack
cfg_ready         out   1      stores cleared after reset
scan_en           in    1      scan shift enable
scan_in           in    7      scan chain inputs
scan_out          out   7      scan chain outputs
================  ====  =====  ==============================================

The top holds one credit counter for each bank. It is 0 after reset, and the
bank sends eight ``ent_credit`` pulses once its stores are cleared, one for
each slot of its input FIFO, then one for each entry that leaves the FIFO. The
top sends an entry only with a credit. The configuration bus carries one
access at a time, and a partition acknowledges each request exactly once.
