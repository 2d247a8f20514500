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
ipe_bank      23 of 30         pass              pass             pass
ipe_decoder   25 of 30         pass              pass             pass
============  ===============  ================  ===============  ================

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

In the bank, three survive: ``u2_index[2]`` stuck at 0 and ``u1_any`` stuck
at 1 in the U2 register load, and the side select of the queue's record
refresh stuck at 0. In the decoder, five survive, all in the channel's walker
(the group-header length sum, the entry cut against the message end, the
reaches-end compare) and in the configuration request latch, and bit 11 of
the message length, which needs messages of 2,048 bytes or more. These have
no better test yet, and they are listed here until they do.
