r08: testbench and mutants
==========================

The engine testbench was written from the specification alone, by another
author than the RTL's, and runs on ``ipe_top`` with the whole RTL. The
partitions are tested where they stand. ``signoff run --only
lock,design,bench`` passes at every level. Its figures, the same at every
level because the bench is the same::

    figures: bench_entry_rate=1 bench_result_rate=0.9996 bench_cycles=17882
             bench_latency_cycles=19 bench_lane_rate=1

The first pass of the bench found one fault in the RTL. After core reset
asserted, ``res_valid`` fell one core_clk edge later than ``chanN_tready``,
so up to three result words moved while the rest of the engine was already
in reset. The result valid is now gated by the top's reset register, as the
decoder gates its ready, and the specification states that both fall by the
second edge.

Mutants
-------

The first mutant run at the top caught 23 of 30 over all modules and 14 of 20
in control logic. The survivors had one cause: the bench used few indexes,
banks and channels. A ratio bit of index 64 in bank 2, valid bits of index 68
in bank 0, the implied store of bank 2, an index bit of 64 and above, a
malformed-message constant of channel 3 and bit 14 of a TIME_HI load all went
unseen. The ``indexes`` run now places instruments on all 512 indexes with
every ratio pair, reads every VALID register and a sample of QUOTE and
IMPLIED words in every bank, races IMPLIED reads against store writes, and
loads random times. Malformed and boundary messages go to every channel. The
runs take 4.0 s together.

============  ===============  ================  ===============  ================
Level         All, before      Control, before   All, after       Control, after
============  ===============  ================  ===============  ================
ipe_top       23 of 30         14 of 20          28 of 30         18 of 20
ipe_bank      23 of 30         pass              29 of 30         19 of 20
ipe_decoder   25 of 30         pass              29 of 30         19 of 20
============  ===============  ================  ===============  ================

A second round aimed at the partitions' survivors added four directed cases:
a spread deleted or cleared while its recomputes wait behind a full result
FIFO, in each of the eight update-table slots (``updates``, case ``queued
invalid``); entries streamed at the full beat rate with the group header at
every byte of a beat, each of which must take exactly 19 cycles (``latency``,
case ``latency streamed``); frames cut at every beat end from 16 to 88 bytes
(``messages``, case ``cuts at beat ends``); and messages of 2,060 to 2,550
bytes on every channel (``messages``, case ``long messages``). The ten runs
take 4.4 s together. Coverage (``signoff run --only coverage``) reads 99.5% of lines and 98.8% of
branches at the top, 100% and 100% in the bank, and 99.6% and 97.6% in the
decoder. What is not reached lies in the decoder channel's walker (a step
taken only when the merge FIFO is full) and in the register port's branch for
a request withdrawn before its acknowledge, which a requester that keeps to
the protocol never takes.

Survivors still open
--------------------

At the top, four survive, and we judge that no test through the ports can
catch them:

- ``u_bank3.u_update.u_copy_ask.read_enable`` stuck at 1. The quote copy's
  read data is used only after a read that is enabled anyway.
- ``u_reset.u_reg_sync.stage1`` stuck at 1. The register-side reset releases
  one reg_clk edge earlier, and the specification gives no exact cycle for
  an access.
- Bit 22 of the ENTRIES counter of channel 0 stuck at 0. It needs 2^22
  entries, about 12.6 million cycles.
- The input register of bank 1 loaded in every cycle. It is read only in the
  cycle after a valid transfer, when it holds the same entry either way.

In the bank, two survive: ``u2_index[2]`` stuck at 0 and ``u1_any`` stuck at
1 in the U2 register load. Everything that reads those registers is gated by
a U2 flag that is a registered copy of a U1 flag, so the changed values exist
only while U2 is empty and are reloaded before use. In the decoder, two
survive: the channel's take flags forced on when an entry does not fit its
message, which the next entry's last step always reloads before they are
used, and the configuration slave latching its request fields every cycle,
which only shows if the configuration bus changes during an access, and the
top never does that. We judge these four unreachable through the ports of
``ipe_top``, but the proof gave up on them rather than showing them
equivalent.
