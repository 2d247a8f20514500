r27: the bank's grid, the top's clock by hand, every level built again
=====================================================================

Every level was built again in an empty build folder on a fresh machine, from
synthesis to GDS through make: the bank and the decoder side by side (8 and
4 threads), then the top (10 threads) on their final views. The flow was that
of commit ``d49d774`` for the partitions; the top's own steps (its hooks) were
tried on early partition views first and came in up to commit ``5f30a14``.
Each level then had a whole ``signoff run --record``.

The bank's grid
---------------

r26's 25 routing violations, 14 shorts and two LVS shorts in the bank were
M3 signal wires against the M2-to-M5 via stacks of its supply straps, which
stood in pairs every 1.92 um over the whole bank. The straps now stand on the
same 1.92-um slots, with a pair in every slot over the macro columns (each
macro's span and its 2-um halo) and in every third slot over the logic
between them (a pair every 5.76 um), 44 pairs in 15 runs against about 70. The
straps still run the full height, so those in the band reach the M6 pairs
above and below it. The floorplan stage widens only the 0.096-um M4 pads of
the SRAMs' supply vias (28 in a bank), the fix of r26's two M4.AUX.3 markers.

==============================  ==================  ==================
Bank                            r26 (dense grid)    r27 (mixed grid)
==============================  ==================  ==================
Global route, SS setup / FF     +32.8 / +5.3 ps     +29.2 / +9.3 ps
hold, after the rounds
Detailed route                  2 h 7 min, 27       1 h 13 min, 0
                                violations left     violations
Sign-off setup / hold           +38.3 / +5.1 ps     +18.4 / +9.0 ps
Static drop (sign-off)          0.22%               0.75% (5.2 mV)
Port registers at SS            22.0 ps             26.2 ps
Routing, LVS, DRC               25 violations,      clean
                                2 LVS shorts,
                                2 M4.AUX.3
Verdict                         FAIL                SIGNOFF PASS
==============================  ==================  ==================

The drop rose from 0.22% to 0.75% of the bank's 1.5%, so the two levels that
a chip stacks (top and bank) still stay within 3% together (the top's own
drop is given below). The review's findings on this grid (the dense slots
that the definitions macro's span puts over the update logic beneath it, and
over the macros' pin-side halos) were not applied: the first bank of this
grid was already routing, and it routed clean.

The decoder
-----------

The decoder's flow did not change, and its build repeated r26's: setup
+9.2 ps, hold +5.9 ps, 0 router violations, port registers 48.1 ps from the
mean at SS.

The top's clock
---------------

In r26 the stock tree builder hung bank 3's clock pin on a leaf buffer in
the channel between the east banks, 126 um from the pin, and the global route
took that wire and others round the channels' mouths (476 ps at FF on one
wire; the first global route read -198.2 ps of setup and -180.6 ps of hold).
The top's clock is now laid out by its own steps (``flow/ipe_top/hooks``),
tried first on partition views taken from the partitions' global-route
databases:

* A root buffer beside the clock port drives a spine for each group of the
  top's registers (the channel between the bank columns, 425 sinks; the
  east strip, 339; the rest, 99), along the north strip and down the group's
  channel or strip, a buffer at most 60 um apart. Clock gates stand beside
  their registers. The tree builder builds only below the spines' taps and
  the gates.
* The partitions' clock pins hang on two spines of their own from the same
  root, one down the west channel (decoder, banks 0 and 1) and one down the
  channel between the bank columns (banks 2 and 3), with a buffer beside
  each pin. The groups are balanced to each other at SS (6 buffers), the
  top's tree is delayed (8 buffers) until the latest pin is on time, and the
  clock repair stage pads the other pins (16 buffers). Spine, pin and delay
  buffers are then fixed.
* Port registers: an early leaf gets a buffer ahead of its driver (17), an
  early register on a shared leaf a buffer of its own (5), and a late one
  moves to an on-time leaf of its own gated branch with room (none in this
  build). A trial without the room bound moved 197 registers and read
  89.9 ps of clock-pin slew.
* Scan chains walk their leaves latest first, in bins of 15 ps at FF. In the
  trial this took FF hold after the tree's repair from -35.2 to +14.1 ps.
* The tree builder's ``max_length`` repeaters on clock nets move beside
  their loads. The first build of this top left one 143 um from the two
  registers it drove (144.7 ps of clock-pin slew); the top was built again
  from the tree stage with the fix.
* The global route keeps the full capacity of M4 to M7 at the top. On the
  same tree-stage database of a trial, 15% held back (as in the partitions)
  gave a first route of -289.7 ps and -121.2 ps, registers spread from 420 to
  788 ps, and clock wires of 94 to 243 um between pins routed at 240 to
  395 um; with none held back it read -48.5 ps and +3.4 ps, 420 to 625 ps.
  Moving the clock to M6-M7, to M3-M7 or to M2-M7, and the CUGR router, were
  tried on the same database and left the detours (worst register 760 to
  923 ps).
* The global-route repair keeps no wire over 100 um.

The partitions' clock pins at SS, by the flow's clock reports:

=========  ========  ============  ========
Pin        Tree      Global route  Final
=========  ========  ============  ========
u_bank0    228.2 ps  236.3 ps      235.3 ps
u_bank1    236.1     243.4         228.1
u_bank2    233.1     245.1         253.3
u_bank3    227.5     235.2         234.2
u_decoder  217.0     224.3         216.1
=========  ========  ============  ========

Bank 2's pin ends 20 ps after its tree figure and bank 1's 8 ps before it,
against the 10 ps asked. The sign-off run prints no arrival at a partition's
pin, so no column is given for it. The routed-stage report (``5_route.clock``, written
by the timing ECO's session) reads every pin 60 to 90 ps earlier than both
the global-route and the final reports, and the top's mean 48 ps earlier;
that report was not traced.

The top's stages, SS setup and FF hold by the flow's reports:

==========================  ==================  ==================
Stage                       r26                 r27
==========================  ==================  ==================
Clock tree, repaired        +15.6 / +6.6 ps     +5.7 / +13.3 ps
Global route, first         -198.2 / -180.6     -127.4 / +6.3
Global route, after rounds  -191.9 / -104.6     +12.8 / +11.9
Detailed route              45 min              18 min, 0 violations
Final (extracted)           -132.9 / -46.8      -8.2 / -29.3
Port registers at SS        58.2 ps             81.0 ps
==========================  ==================  ==================

The top's sign-off
------------------

``signoff run signoff/ipe_top.toml --record -j 10`` on the final database,
with the pending rows rewritten from a first run on the same build, read:

::

    OPEN  electrical   11 of 13 items passed
    OPEN  slack        29 of 36 items passed
    OPEN  clocks       13 of 16 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN ipe_top (not signed off): 26 passed; open: slack, clocks, electrical

Open, each in ``signoff/pending``:

* slack: setup -8.2 ps at SS on 8 endpoints, ``u_bank2/cfg_rdata[0]`` into
  ``u_register_port.read_data[0]`` and ``res_ready`` into the merge's result
  registers; hold -29.3 ps at FF on 9 endpoints, the worst the scan input of
  ``g_skid[0]``'s ``entry[110]`` from ``g_skid[2]``'s ``entry[84]``, whose
  clocks come from the east group's spine and the rest's. The flow's timing
  ECO swapped 75 cells and left 91 endpoints under its 5-ps hold guard.
* electrical: 4 pins over 0.32 ns of slew at SS (worst ``_14218_/ENA`` at
  0.335 ns), where r26 had 26 up to 1.095 ns and 2 over the capacitance
  limit; none is left on capacitance.
* clocks: 2 of 216 port registers past the bar, ``u_distributor.bank_ent_side``
  81.0 ps after the mean at SS and ``u_reset.decoder_rst_n`` 60.7 ps at TT,
  both in the west channel.

DRC is clean, LVS clean (r26's VDD-VSS short was the bank's own, and went
with its new GDS), IR 0.92% (VDD) and 1.11% (VSS), routing clean, and the
levels group passes with both partitions signed off.

Trials not taken in
-------------------

* **A spine for the west channel's registers** (commits ``5f8d5e5`` and
  ``f34d9b0``, then taken back). The two port registers over the bar stand
  in the west channel and hang on the rest's tree from the north strip. With
  a group of their own, balanced by the spine that each register's clock
  comes from, the tree stage read port registers within 32.4 ps of the mean
  at SS (18.2 ps at FF) and the global route 36.3 ps, but the global route's
  rounds ended at -84.7 ps of setup (+12.8 ps in the build above), and the
  build was stopped in its detailed route. The first form of it balanced the
  groups by where the registers stand, counted registers of other groups as
  the west group's, and added 48 buffers before it was stopped.
* **Hold buffers on the routed top.** On the final database with its SPEF,
  ``repair_timing`` added 54 hold buffers (42 endpoints under 8 ps) and mended
  18 setup endpoints, with every other cell locked, and 106 nets were routed
  again by ``global_route -start_incremental/-end_incremental`` and
  ``detailed_route`` at three threads. The detailed route worked through every
  tile again (169 violations at 70% of its first pass, after 14 minutes) and
  stopped on a pin of an untouched flop,
  ``u_result_merge.g_skid[0].u_skid.entry[5]/SE`` (DRT-1231). A route of
  only the changed nets is still to be found.

Flat timing and the own checks
------------------------------

On the final databases of all three levels (``make`` targets of each check,
their status and logs in ``build/status``):

==================  ======  =============================================
Check               Result  Figures
==================  ======  =============================================
check-reset-x       pass    no control output unknown after reset
check-scan-final    pass    bank 7 chains of 969 to 975 flops, decoder 5
                            of 1,042, top 3 (1,566, 93 on ``reg_clk``,
                            1,566), each shifted through at 10 ns
check-layout        pass    utilization after placement 52.5% and 54.7%,
                            SLVT 2.4%, 11.1% and 14.0%
check-spares        fail    bank 965 (2.84%), decoder 957 (2.92%), top 427
                            (2.72%); the bank's lane cluster stands
                            10.1 um from its anchors (at most 10 um)
flat-timing         fail    func: setup -16.2 ps at SS, hold -29.3 ps at FF;
                            shift: hold -29.3 ps at FF
==================  ======  =============================================

The flat setup miss is ``res_ready`` into ``u_result_merge.result_qty[14]``
and the hold miss the skid buffers' scan input named above, both the top's
own paths.

CI
--

``make ci`` passed on clean clones of ``edaf395`` and ``f34d9b0`` (10 passed,
0 failed each, revision B's function checks among them). Later commits
change the top's hooks back, the pending rows, the records and the README.

Not run
-------

Revision B's ECO stages, its sign-off and the layer comparison, the hand-off
views and the release. The drop of the bank's mixed grid was read only from
its sign-off run, not on trial grids. Coupling on the clock spines is not
checked by anything.
