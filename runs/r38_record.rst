r38: the top on the register port's acknowledge fix, with the fix's clock-net rule and a delayed clock gate
===========================================================================================================

r38 builds every level again from an empty build folder, on a machine with
none of the earlier results, at commit ``b9ec84d`` (the sources of r37's
commit ``56c9d4a``; the RTL is that of ``e13f1a0``), and then makes the top's
stages from its timing ECO on with the flow changes of commits ``8475aeb``,
``cbce0c9``, ``d550f5a`` and ``7108b57``. Times are the machine's clock on
2026-12-31 and 2027-01-01.

=====  ======================================================================  ============================================
Start  Command                                                                 What it made
=====  ======================================================================  ============================================
22:27  ``make -j4 bank-abstract decoder-abstract build/ipe_top/1_synth.v``     The partitions' stages and views, the
                                                                               top's synthesis
23:57  ``make build/ipe_top/5_route.odb``                                      The top up to its detailed route
23:57  ``make revb-bank``, then the partitions' GDS                            Revision B's bank
00:20  ``make build/status/signoff-ipe_bank SIGNOFF_FLAGS=--record``           The bank's, the decoder's and revision B's
       ``SIGNOFF_JOBS=4``, then the decoder, revision B's bank and             bank's runs, the reset simulation
       ``build/status/check-reset-x``
00:30  the top's tree and global-route stages in a second checkout, with       A trial of clock-gate twins (see below)
       clock-gate twins in the tree stage
01:00  ``make build/ipe_top/6_final.gds`` (commit ``8475aeb``)                 The timing ECO and the fix's edits; stopped
                                                                               in the fix's route (see below)
01:22  ``make build/ipe_top/6_final.gds`` (commit ``cbce0c9``)                 The timing ECO, the fix, the last hold and
                                                                               setup passes
01:24  ``.ci/run`` in a fresh clone of ``8475aeb``, empty HOME                 The landing checks
02:18  ``make build/ipe_top/6_final.gds`` (commit ``d550f5a``)                 The last clock pass; stopped (see below)
02:27  ``make build/ipe_top/6_final.gds`` (commit ``7108b57``)                 The last clock pass and finishing
02:51  ``make signoff-ipe_top SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``          The top's run
02:51  ``make flat-timing``                                                    Flat timing, both modes
02:51  ``make revb-top``                                                       Revision B's top; stopped in its change
                                                                               script (see below)
02:51  ``make build/ipe_top/6_final.png``                                      The top's picture
02:58  ``make revb-top`` (the change script's wider search)                    Stopped again in the change script
=====  ======================================================================  ============================================

The partitions
--------------

The bank's, the decoder's and revision B's bank's runs (``--record``) gave
SIGNOFF PASS with 28, 28 and 29 checks and r35's and r37's figures, and
``runs/signoff.csv`` came out unchanged. The four-state reset simulation
passed. The top up to its detailed route repeated r37's figures: -58.7 ps of
setup at SS after global route, -145.5 ps after detailed route, and 233
swaps in the timing ECO.

The access registers' clock
---------------------------

Clock gate ``_14134_`` drives 49 access registers of the register port. After
placement 24 of them stand mid-die at y = 101 to 104 um and 25 along the
north edge at y = 176 to 206 um; the tree stage sets the gate beside the
first group, at (176.4, 104.2) um. On the timing ECO's database, with the
routed wires extracted, 15 of the north group hang on ``net3497``, driven by
``wire3503``, a BUFx16f (SLVT) at (230.3, 176.3) um, at the group's south
corner. Its output slew is 18.2 ps at SS, and its registers read 45 to
51 ps at 35 to 51 um and 18 to 42 ps nearer. So the slew is the wire's,
not the driver's. Sizing the driver changes little: with a BUFx8, BUFx12f
and BUFx16f (RVT) the worst pin read 60.2, 53.3 and 51.8 ps.

The fix (``flow/ipe_top/hooks/fix_edits.tcl``) had hung the three worst
registers on repeaters halfway along their wires. The first make of this
run (commit ``8475aeb``), whose rule sized the driver of a register within
40 um of it, found the three registers 43 to 46 um away and added the same
three repeaters as r37, so it was stopped in the fix's route. Commit
``cbce0c9`` moves the buffer of a clock net whose loads' box reaches no
farther than 30 um from its centre to that centre. On this database it moved
``wire3503`` toward (219.8, 191.0) um (26.1 um from each corner of the box),
and detailed placement set it at (230.3, 190.9) um, beside the bank column;
no repeater was added. After the fix's whole route the three registers read
32.1, 32.5 and 25.3 ps of clock-pin slew at SS (``access_addr[14]``,
``access_wdata[27]``, ``access_wdata[30]``).

A trial of clock-gate twins
---------------------------

A second checkout ran the tree and global-route stages with a hook that
gives a clock gate a twin, on the same clock, enable and scan enable, for
each group of its registers more than 30 um from the rest: ``_14134_`` got
one (24 registers), ``_14151_`` three (7, 4 and 2 of 32) and ``_14138_`` one
(9 of 177). Its global route read -72.2 ps of setup at SS (TNS -261.7 ps)
after the rounds, against -58.7 ps (TNS -124.7 ps) without the twins, on
the same kind of path (the result merge's skid counters into its skid
entries, ``g_skid[3].u_skid.count[0]`` into ``g_skid[1].u_skid.entry[63]``);
before the repair its worst path had been a twin's enable (-226.2 ps). It
was not taken and is not in the tree. The trial's first run was stopped after the first round (-491.8 ps);
the flow's own build read -443.9 ps at the same point, so that stop judged
too early, and the trial was run again to the end of the stage.

The top
-------

================================  =============  ============  ====================================
Stage                             Setup (SS)     Hold (FF)     Changes
================================  =============  ============  ====================================
global route, after repair        -58.7 ps       +6.3 ps       as r37
detailed route (extracted)        -145.5 ps      -22.8 ps      as r37
timing ECO (swaps)                -145.5 ps      -22.8 ps      233 swaps
fix (edits, estimated wires)      +9.0 ps        +10.1 ps      173 changed nets, wire3503 centred
fix (whole route, extracted)      -29.3 ps       -1.4 ps       0 violations, no net unrouted
last hold pass                    -29.3 ps       +5.5 ps       18 changed nets, routed in 3 rounds
last setup pass                   -29.3 ps       +5.5 ps       no swap (no cell to swap)
================================  =============  ============  ====================================

After the fix's whole route the one failing endpoint was the enable of
clock gate ``_14151_``, which gates the register port's 32 read-data
registers: its clock arrived at 345.7 ps at SS, and its enable came from
``u_register_port.access_addr[11]``, clocked at 601.1 ps, through 767.5 ps
of logic and wire buffers, and missed setup by 29.3 ps. The read-data
registers behind the gate took their clock at 590.5 ps, and the paths into
them had +9.7 ps. A probe on the fix's output gave the gate its SLVT twin:
the enable read -8.2 ps and the paths into the read-data registers
-0.9 ps, so that was not taken.

The last clock pass (``flow/ipe_top/clock_last.tcl``, commit ``d550f5a``)
now puts buffers ahead of the clock pin of a clock gate whose enable misses
setup, one at a time, until the enable has 10 ps, as long as the paths from
the gate's own registers keep 10 ps; its hold repair then makes up the hold
into them. On the last setup pass's output it put three BUFx2 ahead of
``_14151_``: the enable read +21.3 ps by the pass's estimate, the paths from
the gate's registers 676.1 ps, and the hold repair added 77 hold buffers.
Its first make counted all 18,432 nets of the top as changed, because the
step's slack variable bore the name of the ECO edit's list of every net's
pins and overwrote it; that route was stopped and commit ``7108b57`` renames
the variables, after which the pass changed 155 nets.

The last clock pass's route of its 155 changed nets, with keep-outs, ended
clean after 8 rounds (25, 10, 8, 6, 3, 9, 3 and 0 violations on changed
nets). Finishing read, on its own extraction, +23.1 ps of setup at SS and
+3.1 ps of hold at FF, the port registers within 96.4 ps of the mean at SS
and 52.0 ps of clock-pin slew at the worst corner.

The top's sign-off run
----------------------

The top's run (``--record``, 8 jobs, 42 minutes) ended with
``SIGNOFF FAIL ipe_top (not signed off): 27 passed; failed: clocks,
electrical``. It read setup +23.1 ps at SS and hold +3.1 ps at FF in both
modes (``slack``: 36 of 36 items), and passed the function groups, the
equivalence check, placement, grid, routing, IR drop, power, LVS, DRC and
the levels check. ``--record`` wrote the run's figures for the top into
``runs/signoff.csv`` (setup 0.023054 ns, hold 0.003055 ns, 2,860.8 um2 of
cells, 318,817 um of wire), the figures of a failing run. Two groups
failed::

  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 12 pins over; worst u_result_merge.g_skid[0].u_skid.entry[0]$_DFFE_PP_/D 0.4304 ns (at most 0.32), clkbuf_2_3_0__08029_/A 0.3796 ns (at most 0.32)
  FAIL  clocks       13 of 16 items passed
        fail port_skew/func/SS/core_clk: 0.096375 ns (at most 0.053335), u_register_port.access_wdata[18]$_DFFE_PP_/CLK at 0.565, mean 0.4686; 1 of 215 port registers over

The two worst data pins are single-load nets of about 85 um from wire
buffers (``net6116`` from ``wire6122`` at (282.4, 104.5) um to
``g_skid[0].u_skid.entry[0]`` at (367.8, 98.8) um, and ``net6121``), which
the last hold pass listed at its slew guard and left, since a net of one
load has no farther half to split. The other ten are clock nets of the
trees of clock gates ``_08029_`` and ``_08012_``: ``clkbuf_0__08029_`` at
(174.3, 104.0) um drives 12 buffers, one of them at (199.8, 206.0) um on
the north edge, the same split between mid-die and north-edge registers as
``_14134_``'s. The port register over the bar, ``access_wdata[18]``, is the
last flop of scan chain 0 (it drives ``scan_out[0]``) and one of
``_14134_``'s north group; the fix found no net of its gate within 40 um
nearer the mean. Every other port register lies within 42.8 ps.

Flat timing
-----------

From ``build/flat/summary.txt``::

  mode   corner     setup WNS     setup TNS      hold WNS      hold TNS  untimed
  func   slow            -7.9          -7.9           8.7           0.0        0
  func   fast           215.7           0.0           2.4           0.0        0
  shift  slow          3924.2           0.0           8.7           0.0        0
  shift  fast          4768.5           0.0           3.1           0.0        0

Hold at FF now passes in both modes, where r36 missed it by 3.8 ps. Setup
misses by 7.9 ps on one path, from ``u_distributor.bank_ent_index[6]``
(clocked at 519.2 ps, behind clock gate ``_14152_``) through 11 wire
buffers across the top and three of the bank's input hold buffers into
``u_bank2/u_input_fifo.input_entry[137]``. The probe on the fix's output
(top timing on the partitions' views) read that launch into the bank's pin
``u_bank2/ent_index[6]`` with 35.4 ps to spare; the final database's own
figure for it was not read.

Revision B's top
----------------

Revision B's change script (``eco/top_result_wait.tcl``) stopped on r38's
top with "no load enable of the result register among the gates on
res_ready": a probe of its search found two gates on ``res_ready``, an
inverter and a NOR of the two terms (``_12152_``), whose inverse
(``_13896_``) is the load enable. With the search widened to the inverters
behind those gates, it stopped next on "3 register-hit terms in
read_data[1]'s D cone", where it expects one: the term ``_04899_`` and two
buffered copies of it (``net2616``, ``net6356``). With the copies taken as
one term, the script's edit step (run alone, ``flow/eco_edit.tcl``) stopped
on "0 read mux inputs on _08547_ that a STATUS read passes to D". Revision
B's top was not built, so its run, its flat timing, the spares left and the layer
comparison were not made.

The own checks on the final databases passed (``make -j3
build/status/check-layout build/status/check-spares
build/status/check-scan-final`` at 03:37): spares at the top 421 (2.37% of
17,788 cells), the bank 965 and the decoder 957; the top's SLVT share
12.8%; channels 10.80 um; every scan chain of the three levels flushed
(the top's 3 chains, 7,894 shifts at 10 ns).

Not run in r38: revision B's top and everything on it, the layer
comparison, the release runs and the hand-off views.

