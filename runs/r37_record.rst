r37: every level built again on the register port's acknowledge fix, from an empty build folder
================================================================================================

r37 builds every level on the sources of commit ``56c9d4a`` in a build
folder that was empty at the start, on a machine with none of the earlier
results. The partitions' make started at ``5ff4ab3``, whose partition
sources are those of ``56c9d4a``, and the top's synthesis ran on the RTL of
``e13f1a0`` before it was committed. The RTL differs from r35 and r36 in the register port alone
(commit ``e13f1a0``): in the reg side's ``REG_REQUEST`` state, ``reg_ack``
rises and the read-data register loads only while the live ``reg_req`` is
high, not on ``request_in``, its copy from the edge before. The top's last
clock pass times the decoder's view with an early derate of 0.80 for its
hold repair (commit ``a39d04d``). Times are the machine's clock on
2026-12-31.

=====  ======================================================================  ============================================
Start  Command                                                                 What it made
=====  ======================================================================  ============================================
15:23  ``make -j3`` of the partitions' GDS and views                           The partitions' stages
15:27  ``make build/ipe_top/1_synth.v``                                        The top's synthesis on the new RTL
15:45  ``signoff run signoff/ipe_top.toml`` with ``--only``                    The top's function groups on the new
       ``lock,design,bench,coverage,mutants``                                  bench
16:00  ``.ci/run`` in a fresh clone of ``56c9d4a``, empty HOME                 The landing checks
16:52  ``make build/ipe_top/6_final.gds``                                      The top's stages
16:53  ``make build/status/signoff-ipe_bank SIGNOFF_FLAGS=--record``           The bank's run
       ``SIGNOFF_JOBS=4``, then the same for the decoder
17:38  ``make revb-bank``, then ``signoff run signoff/ipe_bank_revb.toml``      Revision B's bank and its run
       ``-j 4 --record``
18:10  ``make build/status/check-reset-x``                                     The four-state reset simulation
19:32  the top's make stopped in its last hold pass                            (see below)
=====  ======================================================================  ============================================

The register port
-----------------

A requester that has had its acknowledge may drop ``reg_req`` whenever it
likes. After a core reset the reg side goes from ``REG_ACKED`` back to
``REG_REQUEST`` while such a request may still be high, and waits for the
acknowledge of the replay. If that acknowledge crossed in the cycle in which
the requester dropped ``reg_req``, the reg side still saw ``request_in`` high
and raised ``reg_ack`` after the request had fallen. A requester that had
raised its next request at once, since ``reg_ack`` was low, took that pulse as
its own acknowledge, with the replay's read data: an ID read returned the
SCRATCH value and was never executed, and a write was acknowledged and never
done.

The bench's resets run has a new case, "ack after a dropped replay". A held
read first measures the replay's distance from the first acknowledge (8
reg_clk cycles for SCRATCH, 28 for a DEFINITION read, whose replay waits for
the bank's clearing). A SCRATCH read, and then a DEFINITION read, is
acknowledged before a core reset that falls in the next reg_clk cycle, and
its requester drops ``reg_req`` a fixed count of cycles after that
acknowledge, whatever ``reg_ack`` does meanwhile. An ID read and a SCRATCH
write follow in both orders, the first of them in the next cycle when
``reg_ack`` was low at the drop. The env's monitor reports, in every run,
``reg_ack`` rising at an edge where ``reg_req`` was low, and an access taken
with an acknowledge that rose before its request was seen. From the bench
log of the 15:45 run::

  cycle 89781: SCRATCH: replay acknowledged 8 cycles after the first, 64 drops from -4.2 to 193.6 ns after core_rst_n rose
  cycle 102515: DEFINITION bank 2 index 92: replay acknowledged 28 cycles after the first, 26 drops from 130.2 to 206.9 ns after core_rst_n rose

On the register port before ``e13f1a0`` (a copy of the RTL with the old
file, run by the simulator as the sign-off bench runs it) the resets run
fails with 12 errors in both revisions and on six seeds, 4 of its 180
following accesses wrong::

  ERROR cycle 73787: reg_ack rose at a reg_clk edge with reg_req low
  ERROR cycle 73841: ID read after a drop 7 cycles after the acknowledge of 0006 returned 00000000
  ERROR cycle 74075: SCRATCH write after a drop 7 cycles after the acknowledge of 0006 reads 00000000, wrote b06e440e
  ERROR cycle 94962: ID read after a drop 27 cycles after the acknowledge of 3048 returned 00000000

On ``e13f1a0`` the top's bench passes in both revisions (14 and 16 runs),
and the 15:45 run passed its bench, coverage and mutants. The failing drop
lies at one count of each sweep (7 for SCRATCH, 27 for DEFINITION): the
core_clk period is almost exactly a sixth of reg_clk's, so the reset's phase
does not move it, and each sweep meets the defect once in each order. The
case drops only held reads, and only at the bench's falling-edge tick.

The partitions
--------------

The bank's and the decoder's RTL did not change, and their sign-off figures
are r35's to the last digit, so ``runs/signoff.csv`` came out byte for byte
as committed:

================  ========  ======  ==========  ======  ==========================
Level             Verdict   Checks  Setup (SS)  Hold    Other
                                                (FF)
================  ========  ======  ==========  ======  ==========================
ipe_bank          PASS      28      +11.8 ps    +9.6    58.6 mW, port registers
                                                        25.0 ps
ipe_decoder       PASS      28      +6.6 ps     +9.0    23.6 mW, port registers
                                                        49.5 ps at SS
ipe_bank_revb     PASS      29      +11.8 ps    +9.6    frozen 7/7
================  ========  ======  ==========  ======  ==========================

The decoder's port registers read 49.5 ps at SS (the worst,
``g_channel[2].u_channel.count_entry``, late), 48.6 ps at TT and 47.7 ps at
FF, as in r35. The pending list gave 48.1 ps, the figure of r26 and r27,
and now gives 49.5 ps.

The four-state reset simulation passed on the new RTL. The landing checks
(``.ci/run`` at 16:00) ended with 10 passed, 0 failed.

The top
-------

The top did not finish. Its flow figures:

================================  =============  ============  ====================================
Stage                             Setup (SS)     Hold (FF)     Changes
================================  =============  ============  ====================================
global route, after repair        -58.7 ps       +6.3 ps       24,348 cells
detailed route (extracted)        -145.5 ps      -22.8 ps
timing ECO (swaps)                -145.5 ps      -22.8 ps      233 swaps
fix (edits, estimated wires)      +9.0 ps        +10.1 ps      175 changed nets
fix (whole route, extracted)      -81.8 ps       +1.3 ps       0 violations, no net unrouted
last hold pass                    stopped                      route of its changed nets diverged
================================  =============  ============  ====================================

After detailed route the worst path ran from
``u_result_merge.g_skid[0].u_skid.stage_valid`` into
``g_skid[0].u_skid.entry[72]``, through two weak placement buffers
(``place2498``, BUFx3 on 20 loads, and ``place2497``, BUFx2 on 19) and a
chain of six wire buffers that runs back and forth between x = 233 and
378 um. The capture register sits behind clock gate ``_14150_`` on the east
register branch, and its clock arrived at 375.7 ps on the extracted wires
against 461.6 ps at global route, while the launch, on the rest branch,
arrived at 462.1 ps. The register arrivals spread from 341.2 to 548.4 ps at
SS after the route (mean 425.5), against 368.1 to 555.9 ps (mean 471.1) at
global route.

The fix's edits and its whole route took that path to +30.4 ps, but left
-81.8 ps from ``u_register_port.access_addr[14]`` into
``u_register_port.read_data[31]`` and -75.2 ps into clock gate
``_14151_``'s enable. The fix had given ``access_addr[14]`` a clock-pin
repeater (``clock_pin_repeater_0``, a BUFx4 behind ``wire3503``), and its
clock arrived at 616.3 ps against a mean of 467.8 ps; the data path is
SLVT throughout, most of it a chain of wire buffers from the register strip
at y = 201 um to the read mux at y = 127 um, with four hold buffers. The
last clock pass, which moves such a repeater's input up its branch, comes
after the last hold and setup passes and was not reached. By its estimate
(the register's arrival less the fall in its driver's output arrival), read
off the fix's output with the last hold pass's extraction, moving the
repeater's input from ``wire3503``'s net (565.6 ps) to the net of
``clkbuf_0__08012_`` (439.3 ps) puts the register at 490.0 ps, +22.2 ps from
the mean at SS, within the pass's 25 ps target (FF was not read), and takes
126 ps off the
launch of both failing paths. A trial then ran the last clock pass (``flow/ipe_top/clock_last.tcl``
through ``scripts/eco_route.sh``, 4 threads) on a copy of the fix's output,
outside the build folder. It moved the input of three repeaters, those of
``access_addr[14]``, ``[4]`` and ``[5]``, all on ``net3497``, to
``clknet_0__08012_`` (estimated -12.5 / -10.8 ps from the mean for
``access_addr[14]``), and its route of the changed nets ended clean after 4
rounds. Extracted again, the trial read -114.9 ps at SS on the same path,
worse than before: the repeater stays where the fix put it, halfway along
the register's clock wire, so its input now hangs on a long new wire from
``clkbuf_0__08012_``, and it takes 206.6 ps in place of 47.2 ps. The
pass's estimate keeps the repeater's own wire and counts no new wire to its
input, which held for r36's chain of one-load delay buffers beside the
repeater, but not for a tree buffer far away. The cause to mend is the
clock wire of the register port's access registers behind clock gate
``_14134_``: the fix hung three of them on repeaters, and no move of the
repeater's input alone brings them back. The gate and its root buffer
stand mid-die at (176.4, 103.7) um, and the access registers along the
north edge at y = 176 to 206 um. ``wire3503`` at (230.3, 176.3) um drives 15
of them on ``net3497``, and the three repeaters stand together at
(230.3, 190) um, each about 16 um from its register.

The last hold pass (``fix_last.tcl``) split two nets for slew and added two
hold buffers (10 changed nets), and its route of the changed nets did not
converge: 8, 15, 23, 40 and 62 violations on changed nets in rounds 1 to 5,
corner spacing on M2 to M4 between changed and held nets. The make was
stopped at 19:32, and make deleted the stage's output. The stages from the
timing ECO on (``5_2_eco.odb``) are to be made again; the routed database
``5_route.odb`` and the stages before it are kept in the build folder.

Not run in r37: the top's later stages, its sign-off run, revision B's top
and its run, flat timing, the spares, scan-flush and layout checks of the
final databases, the layer comparison, the release runs and the hand-off
views.
