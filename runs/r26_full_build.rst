r26: every level built by make signoff from a clean checkout
==============================================================

All three levels were built from a clean clone of commit ``e35caa2`` by one
command, ``make -j3 THREADS=7 SIGNOFF_JOBS=4 signoff``, in a build folder
that started empty, on a machine on which nothing had been built before:
synthesis to GDS for the bank and the decoder side by side, their views (one
corner a session, from an SDC without ``set_driving_cell``), the top on those
views, a ``signoff run`` at every level and the project's own checks. The
command started at 22:55; the last level's GDS was written at 03:19, and
make ended at 03:59 with::

    make signoff failed: signoff-ipe_bank signoff-ipe_decoder signoff-ipe_top check-layout check-spares flat-timing

each for the reasons below (the top's sign-off run was stopped and made
again, the layout and spares checks were made again after a race in make).
Four changes went in first, each asked for by r25's runs and tried on r25's
databases as described below.

What r25 asked for, and the change made
---------------------------------------

* **Top static drop 2.09% (VDD) and 2.15% (VSS)** (r25 ir). The drop
  analysis that the sign-off run wrote for r25 was run again on r25's final
  database with the top's grid drawn anew by pdngen and the same powers,
  sources on the M7 pins as the run sets them:

  ==================================  =================
  M7 straps                           VDD drop
  ==================================  =================
  0.544 um, a pair every 10.8 um      2.09% (as r25)
  1.088 um, a pair every 10.8 um      1.77%
  0.544 um, a pair every 5.4 um       0.92%
  ==================================  =================

  The bank's current enters its M6 pins where the top's M7 crosses them, so
  the pitch counts more than the width. The top's M7 straps now stand at a
  pitch of 5.4 um.
* **16 M4.W.3 markers inside a bank** (r25 drc). The SRAMs' M4 supply pins
  are 0.096 um tall, a width that the M4 width table (0.024, 0.12, 0.216, ...)
  leaves out, and the SRAMs' layouts are empty, so each M4 pad of an M4-M5
  supply via on them stands alone in the GDS, 0.136 x 0.096 um. The
  markers sat on two such pads of ``u_update.u_definitions.u_macro`` at
  (63.19, 90.58) and (63.19, 91.34) um in the bank, read from r23's
  database. The floorplan stage now adds an M4 box 0.120 um tall over each
  such pad (``widen_macro_pin_pads``): 2,704 pads in a bank, 1,628 in the
  decoder. Pads of that shape stood over every SRAM of both partitions in
  r23 to r25; the sign-off runs draw DRC windows, and of those runs only the
  top's of r25 drew one over such a pad.
* **Slew on a clock gate's scan enable, 0.634 ns** (r25 electrical). On r25's
  global-route database with the placement estimate, ``repair_design`` with
  the SDC's case analysis on ``scan_en`` repaired 4 nets and left
  ``net3212`` (to ``clone_1__14224_/SE``) at 351 ps; with ``scan_en`` free
  it repaired 5 nets and left no slew or capacitance miss. At the top (where
  ``round_repair_design`` is set) the global-route stage's repairs and its
  count of misses now run with ``scan_en`` free.
* **Setup -58.7 ps on res_ready's paths, where the flow read +10.7 ps**
  (r25 slack). ``at_mean_arrival`` picks the register nearest the mean clock
  arrival when the SDC is read, and the port budgets count from that
  register's arrival. The flow's stages read the SDC before any
  parasitics, so the choice was made on ideal wires. On r25's final
  database and SPEF:

  ==========================================  ======================================  ============
  Session                                     Reference register                      res_ready
  ==========================================  ======================================  ============
  slow corner alone, SDC after the SPEF       ``g_skid[3].u_skid.entry[184]``         -58.7 ps
  slow and fast, SDC after the SPEF           ``g_skid[1].u_skid.stage_valid``        -53.9 ps
  r25's timing ECO, SDC before extraction     (not printed)                           +10.7 ps
  ==========================================  ======================================  ============

  The first equals the sign-off run's figure and reference. The tree
  repair, global-route, timing-ECO and final stages now read the SDC after
  their parasitics. r25's timing ECO run again so, on r25's routed database
  in a scratch folder at one thread, read -54.0 ps before its swaps and
  +8.0 ps after them (hold -15.6 and -16.1 ps at FF).

``make signoff`` now keeps each run's and check's exit status in
``build/status``, so that with ``-j3`` the partitions' sign-off runs go on
beside the top's build; it still fails at the end if any of them failed.

Not taken in: the bank with M5 straps at 5.76 um (r25's trial, 2 route
violations against 31). The flow's drop estimate on routed databases
(``STAGE=5_route scripts/ir_estimate.tcl``) read 0.41% on r23's bank and
1.79% (VDD) and 1.32% (VSS) on the trial's, against the bank's own 1.5%.

The partitions
--------------

Both partitions' synthesis equalled r25's, and their flows ran as before:
the decoder reached its GDS at 00:08, the bank at 01:24 (its detailed route
took 2 hours 7 minutes at 7 threads and 13 to 15 GB). The flow's reports, SS
setup and FF hold, in ps:

==========================  ================  ================
Stage                       bank              decoder
==========================  ================  ================
Clock tree, repaired        +55.5 / +12.3     +11.4 / -9.5
Global route, after rounds  +32.8 / +5.3      +0.1 / +6.7
Detailed route, extracted   +37.0 / +5.1      +0.2 / +5.9
Timing ECO                  +37.0 / +5.1      +9.2 / +5.9
Router violations at end    27                0
Logic cells (without fill)  34,623            32,797
Port registers (SS, final)  22.0 ps           48.1 ps
Clock-pin slew (final)      49.7 ps           41.2 ps
SLVT share (without fill)   2.4%              11.1%
==========================  ================  ================

The timing ECO swapped no cell in the bank and 15 in the decoder (2 setup
endpoints under its 5 ps guard). The floorplan stage widened 2,704 SRAM
supply via pads in the bank and 1,628 in the decoder.

The decoder's ``signoff run`` in the build (``build/status``) read::

    FAIL  slack        36 of 37 items passed
            fail pending/hold/*: nothing fails under the pending row ipe_decoder:slack:hold/*: remove the row
    FAIL  clocks       10 of 11 items passed
            fail pending/port_skew/*: nothing fails under the pending row ipe_decoder:clocks:port_skew/*: remove the row
    SIGNOFF FAIL ipe_decoder (not signed off): 25 passed; failed: slack, clocks

Setup is +9.2 ps and hold +5.9 ps at sign-off, port skew 48.1 ps against the
bar of 53.3 ps. The two rows were removed, and
``signoff run signoff/ipe_decoder.toml --record -j 4`` on the same build
read::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ipe_decoder: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

(lock is not applicable in a clone outside the project's folder;
``signoff lock`` in the project read LOCK PASS.) The decoder is signed off:
setup +9.2 ps, hold +5.9 ps, static drop 0.24%, 23.6 mW, 217,532 um of wire,
0 router violations, DRC clean in the 36 windows drawn, LVS clean. The
specification's own 30 ps for port registers is still missed (48.1 ps at SS
by the flow's clock report), a row of its own in ``signoff/pending``.

The bank's run read::

    OPEN  lvs          6 of 7 items passed
            fail shorts: 2 shorts: VDD to VSS to _03103_ to _05699_, _00094_ to clknet_0__25875_
    OPEN  routing      4 of 10 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (95.85, 36.48) in ipe_bank, (96.13, 36.48) in ipe_bank; stock blocks have none
    SIGNOFF FAIL ipe_bank (not signed off): 24 passed; failed: drc; open: routing, lvs

Setup +38.3 ps, hold +5.1 ps, static drop 0.22%, port skew 22.0 ps and slew
pass. The routing check counts 25 violations (the router's own report 27):
20 on M3, signal wires against the M2 to M5 supply via stacks (17 of them at
x 3.9 to 32.1 um, y 48.6 to 61.1 um), 3 M2 end-of-line keep-outs and an M2
short beside ``u_input_fifo.slots[2][129]``, and an M4 short at an SRAM pin.
Two of its signal nets are each shorted to VDD at one via stack and to VSS at
another, which LVS reads as VDD shorted to VSS.

The two DRC markers lie at the upper corners of an M4 box that the floorplan
stage laid over an SRAM supply via pad. A count over the bank's floorplan
database (2,704 pads widened) found two kinds of pad inside the SRAMs:
2,676 of ``VIA45_1_5_58_58``, 0.024 um tall, a width in the M4 table, and 28
of ``VIA45_1_2_58_58``, 0.096 um tall, the kind that broke M4.W.3 in r25.
Only the second needed the box; the floorplan stage now widens only pads
0.096 um tall (commit ``d4f461e``, not yet built).

Reading the top's global route
------------------------------

The top's first global route read -198.2 ps of setup and -180.6 ps of hold
at FF (r25: -291.1 and -54.3 ps), and its clock's latest register at FF rose
from 434 ps after the tree to 562 ps. After the two repair rounds it read
setup -191.9 ps and hold -104.6 ps (r25: -6.1 and -24.0 ps), the worst hold
from ``scan_in[34]`` into ``u_bank3/scan_in[5]``.

The stage's saved database (``5_1_grt.odb``) was read again in a scratch
session, once with the placement estimate and once routed afresh with the
stage's layer settings. With the placement estimate every endpoint met
(hold +10.1 ps at FF, setup +32.9 ps at SS); that path's hold read +60.1 ps,
with bank 3's clock pin at 232 ps. Routed afresh, the same path read -384.2
ps, with the pin at 699 ps: the wire from ``clkbuf_leaf_1_core_clk`` at
(312.2, 104.2) um, in the channel between banks 2 and 3, to the first of the
five buffers that the tree stage puts ahead of bank 3's pin, at (235.8,
153.9) um in the channel west of bank 3, loaded the leaf buffer with 98.4 fF
and took 476 ps, where the straight distance is 126 um. The net is a clock
net, routed on M4 to M7. Since r25 the top has changed in its M7 straps
(half the pitch, so fewer free M7 tracks over the banks), in where its
stages read the SDC, and in the partitions' views; which of these sends this
wire round was not traced. It is the first thing the next build of the top
needs.

Trial: a delay-cell ECO and rerouting the bank's violating nets
---------------------------------------------------------------

A scratch script, run on copies of the partitions' ECO databases at four
threads, extracted the routed wires, read each mode's SDC in a session of its
own, and looked for endpoints under 3 ps of hold at FF, to put a delay cell
in front of each. In ``func`` and in ``shift`` it found none in either
partition (bank FF hold +5.1 and +12.7 ps, decoder +5.9 and +13.5 ps).

On the bank it then destroyed the wires of the 21 signal nets named in the
detailed route's violations and routed again (``global_route
-start_incremental`` and ``-end_incremental``, then ``detailed_route``). The
router stopped ten minutes in with DRT-1231 on
``u_dispatch.table_time[1][7]``'s D pin, a net the script had not touched;
with that net's wires destroyed too it ran on, but its first pass counted
16,824 violations, as many as the full route's first pass, and after 35
minutes it was stopped: in a fresh session the router routed the whole bank
again rather than the nets destroyed, so this costs as much as the bank's
route.

The top
-------

The top started at 01:24 on the partitions' new views and reached its GDS
at 03:19: placement 5 minutes, the tree 6, global routing with its rounds
55, the detailed route 45 (clean after its fourth pass), the ECO, fill and
streaming 3. The flow's reports, SS setup and FF hold, in ps:

==========================  ==========  =========  ====================
Stage                       SS setup    FF hold    Port registers (SS)
==========================  ==========  =========  ====================
Clock tree, repaired        +15.6       +6.6       65.9 ps
Global route, first         -198.2      -180.6     53.2 ps
Global route, round 1       -131.5      -63.3      n/a
Global route, round 2       -18.2       -68.9      n/a
Global route, after rounds  -191.9      -104.6     60.8 ps
Detailed route, extracted   -186.0      -51.4      n/a
Timing ECO                  -132.9      -46.8      58.2 ps
==========================  ==========  =========  ====================

The timing ECO made 97 swaps for setup and 384 for hold (461 cells in all), and left
406 endpoints under its 5 ps hold guard. Routed, without fill: 19,430 logic
cells, SLVT 11.4%; clock-pin slew at most 46.4 ps.

The top's ``signoff run`` in the build (``-j 4``, beside flat timing and the
own checks) read, before it was stopped::

    FAIL  electrical   1 of 13 items passed
            fail capacitance/func/SS: 2 pins over; worst _09648_/Y 25.35 fF (at most 23.04), _09639_/Y 24.67 fF (at most 23.04)
            fail slew/func/SS: 26 pins over; worst u_result_merge.g_skid[0].u_skid.entry[129]$_DFFE_PP_/D 1.095 ns (at most 0.32), _09368_/B 1.033 ns (at most 0.32)
    OPEN  slack        29 of 36 items passed
            fail setup/func/SS: -0.13288 ns (at least 0), u_result_merge.g_skid[2].u_skid.count[1]$_SDFF_PN0_/QN to u_result_merge.g_skid[0].u_skid.entry[129]$_DFFE_PP_/D; 1 of 7587 endpoints miss, by 0.1329 ns in all
            fail hold/func/SS: -0.019597 ns (at least 0), u_result_merge.g_skid[3].u_skid.stage_data[137]$_DFF_P_/QN to u_result_merge.g_skid[3].u_skid.entry[423]$_DFFE_PP_/D; 23 of 7506 endpoints miss, by 0.2879 ns in all
            fail hold/func/FF: -0.046832 ns (at least 0), u_distributor.bank_ent_qty[3]$_DFFE_PP_/QN to u_bank2/ent_qty[3]; 391 of 7506 endpoints miss, by 5.927 ns in all
    OPEN  clocks       14 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.05818 ns (at most 0.053335), u_reset.bank_rst_n[1]$_DFF_P_/CLK at 0.7137, mean 0.6555; 2 of 217 port registers over
    FAIL  ir           2 of 3 items passed
            fail pending/drop/*: nothing fails under the pending row ipe_top:ir:drop/*: remove the row
    FAIL  lvs          6 of 7 items passed
            fail shorts: 1 shorts: VDD to VSS

and passed design, size, structure, equiv, crossings, placement, bench,
grid, rtl, parasitics, corners, power, coverage, routing, macros,
constrained, exceptions, sdc and gatesim. Its DRC had run 52 of its 190
windows after 32 minutes, at three at a time, when it was stopped at 03:59:
at that pace it would have run about 75 minutes more. The pending rows
were rewritten from these lines (the IR row and r25's M4.W.3 row removed,
rows added for capacitance and the LVS short), and the top's run was made
again on the same build with ``-j 12``:

    OPEN  electrical   1 of 13 items passed
    OPEN  slack        29 of 36 items passed
    OPEN  clocks       14 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  lvs          6 of 7 items passed
            fail shorts: 1 shorts: VDD to VSS
    PASS  drc          3 of 3 items passed, 2476 s
            note: the deck ran on 190 of the die's 946 windows; --seed draws others
            note: 193689 markers lie in 17 rules that stock blocks break too, and are not judged
    OPEN  levels       1 of 2 items passed
            fail ipe_bank: /var/cache/hurunui/full4_build/signoff/ipe_bank/report.json says FAIL
    FAIL  record       20 of 22 items passed
            fail hold_slack_ns: -0.046832, recorded as -0.016069 (within 0.0213)
            fail setup_slack_ns: -0.13288, recorded as -0.058692 (within 0.0213)
    SIGNOFF FAIL ipe_top (not signed off): 23 passed; failed: record; open: lvs, slack, clocks, electrical, levels

with the same items under electrical, slack and clocks as above, each now
under its row. DRC is clean in the 190 windows drawn, among them those over
the banks where r25's run drew 16 M4.W.3 markers. The record check fails
because ``runs/signoff.csv`` holds r25's slack for the top (-58.7 and -16.1
ps); the top's figures were not recorded, since this run was not made with
``--record``, and the check stands as a row in ``signoff/pending`` until the
next run of the top records its own.

Static drop now passes at the top with the M7 straps at 5.4 um: 1.02% on VDD
and 1.11% on VSS (7.1 and 7.8 mV; the trial on r25's database had read 0.92% on VDD), as does the routing check. The worst setup path ends in a wire of 72.9 fF from
``_08706_`` (OA21x2) to ``u_result_merge.g_skid[0].u_skid.entry[129]``'s D
pin, 365 ps with a slew of 1.09 ns, the kind of long wire that the global
route's reading above found on bank 3's clock; the worst hold runs from
``u_distributor.bank_ent_qty[3]`` into bank 2. The one LVS short, VDD to
VSS, is most likely the bank's own (its run reads VDD shorted to VSS through
two signal nets, and the top's GDS takes the bank's in whole); the top's
run traces the partitions only to their pins and names no place.

Own checks and flat timing
--------------------------

In the build, ``check-reset-x`` and ``check-scan-final`` passed (scan: bank
7 chains of 969 to 975 flops, decoder 5 of 1,042, top 3 of 1,566, 93 and
1,566, every chain flushed). ``check-layout`` and ``check-spares`` failed
before they ran: two of make's sub-makes hashed ``build/ipe_bank/synth.sum``
at once through one temporary file, one found it gone, and make deleted the
``.sum``; two other sub-makes (flat timing and the top's sign-off run) then
synthesized the bank again and redid its floorplan, side by side. Both gave
the same content as before, so no later stage of the bank ran again and its
final database and GDS are the build's. ``make check-layout check-spares``,
run on the same build afterwards, passed: utilization after placement 52.5%
(bank) and 54.7% (decoder), pins on their sides, layers (partitions up to M6
with the band free, the top up to M7), SLVT 2.4%, 11.1% and 11.4%, channels
10.8 um, outline 2:1, spares 965 (2.79%), 957 (2.92%) and 427 (2.20%) on
clock and scan. The stage hash rule now writes a temporary file of each
sub-make's own and moves it in whole (commit ``fdb1122``); eight makes of
one changed stage hash at once were tried, and none failed.

Flat timing (``flat-timing``, every level's final netlist and parasitics):

    mode   corner     setup WNS     setup TNS      hold WNS      hold TNS  untimed
    func   slow          -132.9       -4209.2         -19.6        -287.9        0
    func   fast           135.2           0.0         -32.2       -1043.9        0
    shift  slow          4435.7           0.0         -19.6        -287.9        0
    shift  fast          5115.0           0.0         -32.2       -1272.6        0

The worst setup path is the top's own, as in its sign-off run; the worst
hold at FF runs from ``u_register_port.cfg_req[3]`` into bank 2's
configuration register, 32.2 ps short, where the top's run with the bank's
view read its worst hold at -46.8 ps into bank 2's ``ent_qty[3]``.

What r26 leaves open
--------------------

* The top's timing, worse than r25's: a few wires of the global route go
  far round (bank 3's clock, the merge's entry 129), and the repair rounds
  and the detailed route keep them. Which of the three changes to the top
  since r25 causes it is to be found on the top's own databases first.
* The bank's routing violations at the supply via stacks, its LVS shorts,
  and the top's LVS short that most likely comes from them.
* The M4 pad fix (commit ``d4f461e``) and the stage hash fix (commit
  ``fdb1122``) are not yet built; since the first changes a shared flow
  file, the next ``make`` rebuilds every level.
* Port registers: 48.1 ps (decoder) and 58.2 ps (top) from the mean,
  against the specification's 30 ps.
* The two metal-only changes of revision B.
