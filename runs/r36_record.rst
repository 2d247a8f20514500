r36: the top's slew and clock-pin fixes, the top signed off on the register-port change
=========================================================================================

r36 takes r35's build folder (every level built from commit ``8d4574c``,
the RTL with the register-port change of commit ``8b6f20d``) and makes again
the top's stages from its timing ECO on, on commits ``f46b8c4``, ``feffed4``
and ``bc08f5f``, then revision B's top and the sign-off runs with
``--record``. The stages before the timing ECO, and the bank's and the
decoder's databases, are r35's: their stages' inputs did not change, and
make's content hashes left them alone. Times are the machine's clock on
2026-12-30 and 2026-12-31.

=====  ======================================================================  ============================================
Start  Command                                                                 What it made
=====  ======================================================================  ============================================
19:50  edit-only trials on r35's databases (``flow/eco_edit.tcl`` with each    The fix's repeater, the hold pass's net
       changed script)                                                         split (net2513, 45 of 89 loads), revision
                                                                               B's change (33 changed nets)
19:52  a trial of ``flow/ipe_top/setup_last.tcl`` on a copy of r35's           40 swaps, 10 undone for slew; the trial
       ``5_2_eco.odb``                                                         first stopped on ``get_pins -leaf``
19:51  ``make build/ipe_top/6_final.gds`` (commit ``f46b8c4``)                 The top's timing ECO, fix, last hold pass,
                                                                               last setup pass and finishing; the
                                                                               partitions' GDS streamed again
21:34  ``make signoff-ipe_bank`` and ``signoff-ipe_decoder``                   The partitions' runs again, since their GDS
       (``SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5``)                             was streamed again (see below)
21:44  ``make build/ipe_top/6_final.gds`` (the new last clock pass)            The clock pass, finishing and the GDS
21:59  ``make revb-top``                                                       Revision B's top
22:05  ``make signoff-ipe_top SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10``          The top's run
00:30  ``make signoff-ipe_top_revb SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6``      Revision B's top's run
00:35  ``make -j3 build/status/flat-timing build/status/check-layout           Flat timing and the own checks
       build/status/check-spares build/status/check-scan-final``
=====  ======================================================================  ============================================

What changed
------------

r35's top failed sign-off on two items, and revision B's top stopped in its
change's script:

- ``electrical``: 19 pins over 0.32 ns of slew at FF, loads of ``net2513``
  (``place2519``, a BUFx12f with 89 loads in a 15 um box). Its far pins
  read 322.8 ps after the fix's whole route, the resizer's slew repair in the
  last hold pass times new and changed nets by the wire model and repaired
  none, and the last setup pass then gave ten of its loads their SLVT twins
  (335.3 ps). The last hold pass now gives a buffer-driven net whose pins
  read within 20 ps of the limit on the extracted wires a twin of its buffer
  for its farther half of loads, and the last setup pass undoes a swap after
  which a pin of a net into the cell reads within 20 ps of the limit.
- ``clocks``: ``u_reset.decoder_rst_n``'s clock pin at 139.8 ps of slew at
  TT. The tree hung it on a repeater's net (``wire3371``) 130 um away, with
  ten leaf buffers at the far end; no net of its own clock, with room, lay
  within 40 um (the leaves beside it belong to clock gates). The fix now
  gives a register whose clock pin reads over 45 ps such a net or, with none,
  a repeater (BUFx4) halfway along its clock wire.
- Revision B: ``eco/top_result_wait.tcl`` took the driver of
  ``read_data[1]``'s D net as the read gate, where r35's placement had put a
  buffer; it now walks back through up to eight buffers.

In this build the fix's repeater took the clock pin from 171.2 ps (SS, on
the fix's extraction) to 61.3 ps, but put the register at +57.5 ps from the
mean arrival at SS (+37.5 ps at FF), over the sign-off bar of 53.3 ps: the
repeater and the two halves of the wire arrive 27.6 ps later than the long
wire did. The new last clock pass (``flow/ipe_top/clock_last.tcl``, stage
``5_4_clock``) moves the repeater's input two delay buffers up its branch
(``port_leaf_delay3395_net``, estimated +10.8 / +9.9 ps), repairs hold (no
change) and routes the two changed nets (one round, 0 violations). Net2513
read under the 300 ps trigger after this build's whole route, so the hold
pass split no net; the setup pass undid no swap.

The top's flow figures
----------------------

================================  =============  ============  ====================================
Stage                             Setup (SS)     Hold (FF)     Changes
================================  =============  ============  ====================================
timing ECO (swaps)                +7.5 ps        -35.4 ps      69 swaps
fix (edits, whole route)          +13.2 ps       +10.2 ps      104 changed nets, 0 violations
last hold pass                    -39.0 ps       +5.0 ps       103 changed nets, 2 rounds
last setup pass                   +13.1 ps       +5.1 ps       34 SLVT twins (4 endpoints under 12 ps)
last clock pass                   +13.1 ps       +5.1 ps       2 changed nets, 1 round
final (after fill)                +13.1 ps       +3.9 ps       port registers 46.6 ps at SS
================================  =============  ============  ====================================

The GDS of the bank and the decoder
-----------------------------------

The top's GDS depends on the partitions' GDS, whose rule follows the dates
of ``scripts/stream.sh`` and ``scripts/gds_prefix.py``; in a fresh clone
those are newer than r35's GDS, so the top's make streamed both partitions
again from the same databases, and their GDS carry the new date. Their
sign-off runs were made again before the top's, with the same figures as in
r35. Revision B's bank's GDS had its date set by hand (``touch``) after the
clone's scripts, so that it was not streamed again; its bytes are those
that its r35 run judged (md5 ``081ca853...``).

Sign-off (``--record``)
-----------------------

================  ========  ======  ==========  ======  ==========================
Level             Verdict   Checks  Setup (SS)  Hold    Other
                                                (FF)
================  ========  ======  ==========  ======  ==========================
ipe_bank          PASS      28      +11.8 ps    +9.6    same figures as r35
ipe_decoder       PASS      28      +6.6 ps     +9.0    same figures as r35
ipe_top           PASS      29      +13.1 ps    +3.9    17,028 cells, 261.8 mW,
                                                        drop 1.11%, port registers
                                                        46.6 ps, clock-pin slew
                                                        45.8 ps at TT
================  ========  ======  ==========  ======  ==========================

The top's worst hold is +3.9 ps at FF, in func and shift alike; at SS it is
+30.0 ps. Its mutants, bench (14 runs), gate simulations and coverage
(99.5% of lines, 98.8% of branches) passed.

Flat timing and the own checks
------------------------------

Flat timing over every level's netlist and parasitics (revision A) fails:
func setup +12.6 ps at SS; hold +27.7 ps at SS and -3.8 ps at FF (TNS
-10.7 ps), in func and shift alike. The worst hold path runs from
``u_decoder/u_lookup.head[19]`` through the decoder's output buffer and
three hold buffers of the top into ``u_distributor.bank_ent_qty[16]``,
whose clock comes through clock gate ``_14208_`` and arrives at 358.1 ps
against 275.2 ps at the decoder's register. The top's run, which times the
decoder by its views derated early to 0.87, read +3.9 ps on its worst hold;
the top's hold passes repair to 5 ps on those views, 7.7 ps short of what
flat timing needs on this path. r35's top met it with +1.4 ps. It is open.

The layout check (utilization after placement: bank 52.5%, decoder 54.6%;
top SLVT 1,132 of 17,028 cells, 6.6%), the spares check (top 427, 2.51%)
and the scan flush of the final netlists (3 chains at the top, 1,566, 93
and 1,566 flops; 7,894 shifts at 10 ns) pass. Cells by kind on the top's
final database (``scripts/cell_kinds.tcl``): 5,513 logic, 3,228 flops, 801
clock-tree cells, 3,461 repeaters, 3,457 hold buffers, 568 spares and ties.

Revision B
----------

Revision B's top (``make revb-top``) took its change on r36's top: 33
changed nets, routed in 3 rounds (15, 6 and 0 violations on changed nets).
Its sign-off run (``--record``) started at 00:30 and had not ended when
this record was committed. Beside it, ``make spares-left`` passed (left
after the changes: revision B's bank 957, 2.82%; the decoder 957, 2.83%;
revision B's top 412, 2.42%), ``make compare-layers`` passed (nothing
differs below M1; 11 layers from M1 up differ in the bank and at the top,
none in the decoder; tables in ``runs/layers_*.rst``), and ``make
flat-timing-revb`` failed: setup +12.6 ps at SS, hold -3.9 ps at FF (TNS
-11.1 ps) on the same path as revision A's. A make of those checks' status
files (``make -j3 build/status/flat-timing-revb build/status/spares-left
build/status/compare-layers``) also started, through their order-only
prerequisites, runs of revision B's bank and of the decoder without
``--record``; that make was stopped and the two runs were left to end, so
that the folders that revision B's top's run reads stay whole.

Not run in r36: the release runs, the hand-off views, and the reset
simulation (the RTL is r35's, where it passed).
