Hurunui-IPE integration notes
=============================

Hurunui-IPE is the implied-price engine of the feed handler. It is delivered
as one hard block, ``ipe_top``, and the chip places two copies of it. The
block takes book-refresh messages on four 64-bit AXI4-Stream channels,
publishes implied outright prices on one 192-bit result port, and is set up
through a four-phase register port on a separate clock. Inside it are the
decoder partition and four copies of the bank partition, with 32 SRAM macros
among them, built in ASAP7 for 937.5 MHz. What the engine does at its ports
and registers is given in Hurunui-IPE interface, and how it is built in
Hurunui-IPE specification.

The measured figures below name the run that made them. Release 1.0 is
r32: one make of one commit (``8adb7c6``, tagged ``v1.0``) from an empty
build folder, which built both revisions of every level and made each
level's sign-off run with the release bars (SIGNOFF PASS at the bank, the
decoder and the top of revision A, and at the bank and the top of revision
B). Its final databases are byte-identical to r31's, so figures of r31 and
of the runs before it that read the same files stand for r32 too; r30's
clean build had made the partitions' files, which r31 and r32 left
unchanged. Its remaining misses of the specification's own figures are
listed under Known misses and estimates. Figures of the top that the fix
did not touch (pins, supply grid) are r27's.

Placing the engine
------------------

Outline
~~~~~~~

The block is a 2:1 rectangle, 423.36 um wide and 211.68 um tall (89,617 um2,
r27). A core margin of 1.08 um runs along each edge, and the block's core ring
of M6 and M7 lies in it. Both copies of the engine use the same set of views.

Orientation
~~~~~~~~~~~

The block has been built and checked in R0 only. Its pins on the west and east
edges are on M4, those on the north and south edges are on M5, and its supply
straps are vertical M7. Each of these lies in its layer's routing direction in
ASAP7. Mirroring (MX or MY) or turning by 180 degrees keeps them in their
directions, and the second copy may be placed in any of R0, MX, MY and R180. A
turn by 90 degrees would lay the M4 pins and the M7 straps across their layers'
direction, and must not be used. The pin edges move with the block. With MY,
for example, the channels enter on the east edge and the results leave on the
west edge. The LEF states no SYMMETRY.

Each copy must be placed with its pins on the chip's M4 and M5 tracks. A macro
that stood half a track off the M4 grid left its pins unreachable in the
bank's first detailed route (r11). ``place_macro`` puts a block's pins on the
tracks.

Pins
~~~~

The signal pins of r27 lie on the edges as follows.

=====  =====  ==================================================  ====
Edge   Layer  Ports                                               Pins
=====  =====  ==================================================  ====
west   M4     ``chan0_*`` to ``chan3_*``                          300
east   M4     ``res_valid``, ``res_ready``, ``res_data``          194
north  M5     ``core_clk``, ``core_rst_n``, ``reg_clk``,          87
              ``reg_rst_n`` and the other ``reg_*`` ports
south  M5     ``scan_en``, ``scan_in``, ``scan_out``              73
=====  =====  ==================================================  ====

The pins of each channel lie within one quarter of the west edge, ``chan0_*``
at the north end and ``chan3_*`` at the south end, in the order of the
decoder's channel units. ``core_clk`` is a 0.024 um square at the middle
of the north edge (211.69 um from the west corner in r27), and ``reg_clk``
stands beside it (213.08 um). The results leave on the east edge toward the
trigger block.

Supply grid
~~~~~~~~~~~

The supply pins are ``VDD`` and ``VSS``, on M7 only. In r27 each net has 80
vertical shapes that run from the south side of the core ring to the north
side: 78 straps of 0.544 um, set in VDD-VSS pairs at a pitch of 5.4 um, and the
two M7 sides of the ring. Below M7 the block's grid joins the straps to
the partitions' M6 supply pins and to the top's M5 and M6 straps in its
channels and strips (see Hurunui-IPE specification, Power grid).

The chip's grid joins the engine from M8, with vias onto the M7 straps. The
engine's drop was computed with each strap held at the supply over its whole
length (r27). The chip's M8 should therefore cross the straps at a short pitch
over the whole outline, including the mid-height of the banks, where the
engine's drop peaks. The drop from the bumps to the M7 straps belongs to
the chip.

Keep-outs and halo
~~~~~~~~~~~~~~~~~~

The engine routes its signals on M2 to M7, and no net of it goes above M7
(routing check, r27). The top's LEF obstructs M1 to M7 over the whole outline.
The chip may route over the engine on M8 and above, apart from where its vias
land on the M7 straps. No halo figure has come out of the engine's runs. The
margin with the core ring is already inside the outline and the pins sit on
its edges. The chip keeps its cells and wires outside the outline and
leaves room on M4 and M5 to reach the pins.

Clocks
------

core_clk
~~~~~~~~

``core_clk`` runs at 937.5 MHz (1.0667 ns), six times the 156.25 MHz Ethernet
reference. The constraints time setup at SS (0.63 V, 100 C) and hold at SS and
FF, with 32 ps of setup and 8 ps of hold uncertainty and derates of 5% on cells
and nets and 10% on the SRAMs. They set no source latency and no jitter, and
the uncertainty is all that stands for the chip's jitter and skew at the pin.

The engine's Liberty views, like the partitions' views inside it, give each
clock-to-output arc one table from the late analysis, so at FF an arc reads
slower than the early delay through the same cells, and hold on a path that
leaves the engine reads better in the chip's timing than it is. Inside the
engine this was 15 to 26 ps on the paths from the decoder and the banks into
the top's registers (r30), and the top's constraints derate the partitions'
views to 0.87 (decoder) and 0.84 (banks) early for it. Time the chip's hold on
the engine's outputs on its netlist and parasitics, or give its views an early
derate of the same kind.

The insertion delay is the mean arrival of the clock at the top's registers,
counted from the edge at the pin. The top's sign-off run of r27 read the
following.

======  ==============  ==================================
Corner  Mean arrival    Port registers, farthest from mean
======  ==============  ==================================
SS      472.2 ps        81.0 ps
TT      356.6 ps        60.7 ps
FF      292.2 ps        56.7 ps
======  ==============  ==================================

The port budgets count from this mean arrival and not from the pin. The engine
thus assumes that the chip clocks its registers on the engine's port
paths at the pin's edge plus the mean insertion delay. For example, a chip
register that launches into a channel port is timed as if its clock came
472.2 ps (at SS) after the edge at the engine's pin. If the chip's tree
reaches that register earlier or later, the difference comes out of the
channel's 427 ps.

The skew budget that the engine assumes for itself is the spread of its port
registers around the mean. The specification's limit is 30 ps, and the
sign-off tool's bar is 53.3 ps (5% of the period). In r31 the top's port
registers lie up to 36.2 ps from the mean (the flow's report: 33.5 ps at SS,
36.2 ps at FF; r29 and r30 read 33.3 ps at SS), within the bar and 6.2 ps
past the specification's figure. The Liberty models are written from the final layout with its
clock tree. Their arcs carry the arrival at each port register, and a chip that
times with them sees this spread.

Clock tree inside the engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A root buffer beside the ``core_clk`` port drives spines along the north strip
to three groups of the top's registers (the channel between the bank columns,
the east strip, and the rest). Two more spines carry the clock to the
partitions' pins, one down the west channel to the decoder and banks 0 and 1,
and one down the channel between the bank columns to banks 2 and 3. The spines
have a buffer at least every 60 um. Each partition builds its own tree from
its clock pin, and the top drives each pin ahead of the top's registers by the
partition's insertion delay, to clock the registers of all levels together.
Clock gates are inferred on wide load enables, and their test enable is on
``scan_en``.

In r27 the partitions' clock pins stand 216.1 to 253.3 ps after the edge at
the port (SS), and the partitions' trees add a mean of 280.4 ps (bank) and
287.0 ps (decoder). The worst clock-pin slew at the top is 28.9 ps, against
the limit of 60 ps.

reg_clk and the register-port crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_clk`` runs at 156.25 MHz (6.4 ns) and is asynchronous to ``core_clk``.
The chip needs no phase relation between the two. ``reg_clk`` reaches only the
``reg_clk`` side of the register block in the north strip. In r27 its
registers' mean arrival is 127.6 ps at SS, and its port registers lie within
3.8 ps of that mean.

The register block turns each access on the register port into one access on
the engine's ``core_clk`` configuration bus. Request and acknowledge each
cross through a two-flop synchronizer, and the held address, write data and
read data are sampled only while the signal that qualifies them is high (see
Hurunui-IPE specification, Register-port crossing). The constraints bound
each crossing path to one period of the capturing clock (1066.7 ps into
``core_clk``, 6.4 ns into ``reg_clk``), with no hold check. The crossings check
of r27 found each crossing in one of these schemes. At the pins the chip sees
the four-phase handshake of Hurunui-IPE interface, Access protocol. An access
takes at most 10 ``reg_clk`` cycles from ``reg_req`` to ``reg_ack``, apart from
a core reset and the clearing after it. ``reg_ack`` and ``reg_rdata`` change
only at ``reg_clk`` rising edges. Either reset takes ``reg_ack`` low at the
first ``reg_clk`` edge after it asserts.

Resets
------

Both resets are active low and asserted asynchronously at the pin. Each is
released through a two-flop synchronizer in the top, in the domain of its
clock, and both clocks must run while either reset is asserted.

==============  ==========  ==============================  ===========================
Reset           Domain      Minimum assertion               Bound, pin to synchronizer
==============  ==========  ==============================  ===========================
``core_rst_n``  core_clk    8 core_clk cycles (8.5 ns)      1066.7 ps (10 ns in shift)
``reg_rst_n``   reg_clk     4 reg_clk cycles (25.6 ns)      6.4 ns (10 ns in shift)
==============  ==========  ==============================  ===========================

The two resets may be released in any order and may overlap in any way. No
order is needed, because the register-port crossing keeps each access correct
under any mix of the two (see Hurunui-IPE specification, Resets), except that
an access whose request is withdrawn during a core reset or in the 21
core_clk cycles after it can be lost (see Hurunui-IPE interface, Core reset). The
constraints bound only the path inside the engine from each reset pin to its
synchronizers (last column), and the chip can drive the resets without any
timing relation to the clocks. In r27 the recovery check at the core
synchronizer passes with 1.05 ns to spare at SS.

After a core reset the decoder clears its hash table for 256 ``core_clk``
cycles and each bank its stores for 128. ``chanN_tready`` stays low until the
decoder is done, and STATUS.READY reads 1 once all tables are clear (see
Hurunui-IPE interface, Core reset). Wide data registers have no reset. The
four-state reset simulation of the RTL (r27) finds no control output unknown
after both resets at their minimum lengths, while ``res_data`` and
``reg_rdata`` may stay unknown with their valid signals low (179 and 32 bits at
the end of the simulation in r21). That simulation covers one order of
release, and no gate-level four-state simulation has been run (r10).

Port budgets
------------

Each budget is the time outside the engine, counted from the mean clock
arrival. Inputs are timed with the listed delay for setup and with 0 for
hold, and outputs likewise. All inputs are assumed to be driven by
``BUFx4_ASAP7_75t_L``.

========================================================  ========  =======================  =======================  =====
Ports                                                     Clock     Input delay              Output delay             Load
========================================================  ========  =======================  =======================  =====
``chanN_tdata``, ``_tkeep``, ``_tlast``, ``_tvalid``      core_clk  427 ps
``chanN_tready``                                          core_clk                           427 ps                   4 fF
``res_ready``                                             core_clk  533 ps
``res_valid``, ``res_data``                               core_clk                           533 ps                   10 fF
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``   reg_clk   2.9 ns
``reg_ack``, ``reg_rdata``                                reg_clk                            2.9 ns                   4 fF
``scan_en``, ``scan_in`` but bit 1                        core_clk  320 ps (3 ns in shift)
``scan_out`` but bit 1                                    core_clk                           320 ps (3 ns in shift)   4 fF
``scan_in[1]``                                            reg_clk   1.92 ns (3 ns in shift)
``scan_out[1]``                                           reg_clk                            1.92 ns (3 ns in shift)  4 fF
========================================================  ========  =======================  =======================  =====

The scan ports are timed at 30% of the period of their clock in each mode. The
channel inputs are buffered straight into the decoder's beat registers, and
the other switching ports have a flop beside them with at most an enable term
in between (see Hurunui-IPE specification, Floorplan). ``res_ready`` is such
an enable term. It drives the load enable of the result register and of a
spare register beside it without a register in between, and it must arrive
within its 533 ps in each cycle. It is on the worst setup paths of r27.

Power and static drop
---------------------

The sign-off runs compute power at the typical corner on the testbench's
sustained workload, with ``core_clk`` at its full rate and extracted wires.
The top's run counts each partition at the power of the partition's run. The
SRAM power comes from the typical-only Liberty views, with the specification's
3 mW added for each 1R1W macro and 2 mW for each single-port macro (see
Hurunui-IPE specification, Margins).

======================  =========  ==============  ================
Level                   Instances  Power, each     Of it, SRAMs
======================  =========  ==============  ================
``ipe_bank``            4          58.6 mW         53.7 mW
``ipe_decoder``         1          23.6 mW         18.6 mW
top's own cells         1          3.9 mW          none
engine                             262.1 mW        233.5 mW
======================  =========  ==============  ================

The figures in this table are from r27. The SRAMs draw 89% of the engine's
power, which makes the engine's power and the drop figures below estimates.

The engine's share of the static drop is 3% of the supply on each rail (21 mV
of 0.7 V), counted at the typical corner from the M7 straps down to any cell.
It is split as the specification's 1.5% at the top and 1.5% in each
partition. The drop from the chip's bumps to the straps belongs to the chip.

=================  ======================  ======================
Level              VDD                     VSS
=================  ======================  ======================
``ipe_top``        0.92% (6.4 mV)          1.11% (7.8 mV)
``ipe_bank``       0.75% (5.2 mV)          0.68% (4.8 mV)
``ipe_decoder``    0.15% (1.0 mV)          0.24% (1.7 mV)
=================  ======================  ======================

These are the sign-off runs of r27. The top's worst drop lies over bank 1
(VDD) and bank 3 (VSS) at mid-height, where a bank's reserved M6 band leaves
it no M6 supply pin. A bank's worst drop added to the top's gives 1.67% on VDD
and 1.79% on VSS, within the 3%.

Scan
----

The engine has 36 muxed-D scan chains, from ``scan_in[k]`` to ``scan_out[k]``.
Each chain stays inside one level and holds flops of one clock only.

==============  ===============  ==========  ====================
Chains          Level            Clock       Flops in each (r36)
==============  ===============  ==========  ====================
0, 2            ``ipe_top``      core_clk    1,566
1               ``ipe_top``      reg_clk     93
3 to 7          ``u_decoder``    core_clk    1,042
8 to 14         ``u_bank0``      core_clk    969 to 975
15 to 21        ``u_bank1``      core_clk    969 to 975
22 to 28        ``u_bank2``      core_clk    969 to 975
29 to 35        ``u_bank3``      core_clk    969 to 975
==============  ===============  ==========  ====================

``scan_en`` is 0 in functional mode and 1 in shift. It reaches each scan flop
and clock gate of a level through a buffer tree. In shift both clock ports
carry a 100 MHz test clock. There is no separate capture mode, and
at-speed capture is timed as functional mode. The scan flops have only an
inverting output and a chain inverts at each flop (see Hurunui-IPE
specification, Scan). The pattern tool takes the parity of each chain from the
netlist.

The final netlists of r36 were shifted through all chains at 10 ns
(``check-scan-final``). Flat timing over every level reads shift hold of
+27.7 ps at SS and -3.8 ps at FF (r36): one path from the decoder into a top
register, the same as in functional mode, is open (r35's top met it with
+1.4 ps). Capture and test patterns are not
covered by any check.

Revision B
----------

Revision B is a metal-only change of revision A. For software it changes two
outcomes, and the rest is the same in both revisions.

==============================  ==========================  ===============================
Item                            Revision A                  Revision B
==============================  ==========================  ===============================
STATUS bit 1                    reads 0                     RESULT_WAIT, a sticky flag set
                                                            one cycle after each cycle in
                                                            which ``res_valid`` is high and
                                                            ``res_ready`` is low, and
                                                            cleared by a write with bit 1
                                                            set or by a core reset
implied result of quantity 0    sent with quantity 0        not sent, and not counted in
                                                            ``RESULTS``
==============================  ==========================  ===============================

A register reset alone leaves RESULT_WAIT as it is, and a clear and a set in
one cycle leave it set. The full rules are in Hurunui-IPE interface, Top
registers and Recomputes.

For the chip, revision B brings a new GDS and new views of the bank and of the
top. The decoder does not change, and revision B's hand-off reuses its
revision A views. The outline, the ports, the pins and their order, the
placement, the clock tree and the layers below M1 stay as in revision A.
Revision B's sign-off holds these frozen against revision A's final layout,
and a layer-by-layer comparison of the two revisions' GDS shows that nothing
below M1 changed at any level (r31, r32). Revision B's bank is signed off
(r32, SIGNOFF PASS with the release bars), with no cell added, removed,
resized or moved and 50 nets rerouted, and so is its top (r32, SIGNOFF PASS
with the release bars, setup +18.2 ps, hold +5.0 ps), with no cell added,
removed, resized or moved and 37 nets rerouted against its goal of 64.

Spare cells
-----------

Spares are NAND2, NOR2, INV, AOI and AO22 gates, buffers and scan flops, with
their inputs tied low. An AO22 with a spare inverter on its select serves as a
2:1 mux. Spare flops are on the clock tree and in the scan chains. Each level
has a grid of small clusters, and named clusters stand beside the registers
that revision B changes.

=================  =============  =====  ================================================
Level              Spare cells    Share  Named clusters
=================  =============  =====  ================================================
``ipe_bank``       965            2.84%  one beside the lane's quantity fields and
                                         ``result_publish``, 39 gates and 2 flops
``ipe_decoder``    957            2.92%  none
``ipe_top``        427            2.72%  one beside the status register, one beside
                                         the result register
=================  =============  =====  ================================================

Counts and shares are from r27, against the specification's 2% of each
level's cells; the top's later repairs added cells, and its 427 spares are
2.62% of its 16,304 in r31. Revision B takes eight gates of the lane's
cluster in each bank, and at the top two spare flops, ten gates and two grid
buffers as repeaters on its long wires. Left after revision B (``make
spares-left``, r31 and r32): bank 957 (2.82%), decoder 957 (2.92%), top 413
(2.53%).

Hand-off views
--------------

``make handoff RUN=<run>`` writes the views of both revisions from each
level's final files, and rebuilds no level. ``make handoff-revA`` and
``make handoff-revB`` make one revision's sets. Each set is a folder under ``build/handoff``, and
the Hand-off manifest lists each file with its size, its SHA-256 and the run
that made it.

==========  ==============================================================
View        Contents
==========  ==============================================================
GDS         full layout, the top's with its partitions' layouts inside
database    the final OpenROAD database
netlist     Verilog of the final layout, with the scan chains
LEF         outline, pins and obstructions
Liberty     a timing model for each of SS, TT and FF
SPEF        the extracted parasitics, under each corner's name
SDC         the constraints of each mode, ``func`` and ``shift``
==========  ==============================================================

The sets of revision A are ``ipe_bank``, ``ipe_decoder`` and ``ipe_top``, and
those of revision B are ``ipe_bank_revb``, ``ipe_decoder`` and
``ipe_top_revb``. For placement and timing at the block's edge the chip needs
the top's set alone. The top's netlist and SPEF keep the partitions as
instances and its Liberty models read the partitions' models. Flat timing or a
gate-level simulation of the engine therefore takes the partitions' sets too.
The manifest gives each view with the run that built it: every view of both
revisions was built from r32's files, the files of release 1.0.

Liberty, SPEF and SDC
~~~~~~~~~~~~~~~~~~~~~

The Liberty models are written by OpenSTA's ``write_timing_model``, one corner
in each session, from the final database, its SPEF and the functional
constraints without their driving cell. They model functional mode only, and
carry timing but no power. The clock pins carry the insertion delay as their
clock-tree paths.

The platform's extraction rules hold one corner, and each level has a single
extraction. Its SPEF is handed over under the SS, TT and FF names, and the
three files are the same. The SPEF of a database made by an ECO route (the
top of r29 and both changed levels of revision B) had no via resistance in
r29, and the Liberty models written from it were fast by the same amount
(r30 found that the database read back from the ECO's DEF lost the layers'
RC); views built after commit ``387c3fc`` have it. The sign-off runs extract
for themselves and were not affected. Wire resistance and capacitance therefore do not
vary with the corner in any of the engine's figures (the top's sign-off run of
r27 read 54.9 pF of wire at all three corners).

The SDC of each mode is written by OpenSTA after the project's constraints
were read on the final database at SS and FF. The mean-arrival reference of
the port budgets is resolved there to one named register, and the file reads
back without the sign-off tool's procedures. The reference belongs to the
layout it was written on, and a new layout (revision B) needs its SDC written
again.

The three SRAM macros have typical views only. The timing at each corner uses
them with the 10% derate, and the engine's power and static drop rest on them.
Any figure that depends on the SRAMs is an estimate.

Known misses and estimates
--------------------------

Revision A and revision B are signed off at every level with the release
bars (r32, release 1.0, whose files are r31's). Each figure below is the one
of the run named.

.. list-table::
   :header-rows: 1
   :widths: 28 56 8

   * - Item
     - Figure
     - Run
   * - Top setup and hold
     - met at every corner in both modes, +18.1 ps of setup at SS and +5.0 ps of hold at FF (SIGNOFF PASS),
       with the partitions' views derated early to 0.87 (decoder) and 0.84
       (banks), since their arcs are the late analysis
     - r31
   * - Top port registers
     - up to 36.2 ps from the mean, against the specification's 30 ps; the
       sign-off bar of 53.3 ps passes
     - r31
   * - Decoder port registers
     - up to 48.1 ps from the mean at SS against the specification's 30 ps
       (the sign-off bar passes)
     - r27
   * - Flat timing of all levels
     - met in both modes and both revisions: setup +11.3 ps at SS, hold
       +15.2 ps at SS and +5.0 ps at FF (r30 missed hold at FF by 9.2 ps,
       from the decoder into the distributor, before the views were
       derated)
     - r31
   * - Partition clock pins
     - bank 2's pin ends 20 ps after its tree figure, against the 10 ps
       asked
     - r27
   * - Bank lane spare cluster
     - 10.1 um from its anchors, against the spares check's 10 um: the
       anchors' centre lies on a copy macro and the cluster stands on the
       rows above it. The fit beside the macro, after release 1.0, gave a
       signed-off bank with the cluster 6.7 um from its anchors (r33), and
       every level built with it signed off and the spares check passed
       (r34, main after release 1.0; not yet released)
     - r32, r33, r34
   * - Engine power
     - 262.1 mW, of which 233.5 mW rests on the SRAMs' typical views and
       the assumed macro powers (estimate)
     - r27
   * - Static drop
     - top 0.92% (VDD) and 1.11% (VSS), bank 0.75% (VDD), decoder 0.24%
       (VSS), at the SRAM powers above (estimate)
     - r27
   * - DRC coverage
     - the deck ran on 190 of the top's 946 windows, 36 of the bank's 140
       and 36 of the decoder's 147, clean in all of them apart from rules
       that the kit's stock blocks break too, which are not judged
     - r27
   * - LVS coverage
     - ASAP7 has no LVS deck. Metal and vias were traced to the cells' pins
       without device extraction, and at the top the partitions only to
       their pins
     - r27
   * - Clock coupling
     - coupling on the clock spines is not checked
     - r27
   * - Partition GDS dates
     - a partition's GDS carries the date of its stream, so a rerun of its
       finishing stage gives new bytes, and the top's sign-off run fails its
       levels check until the partitions' runs have judged them again
     - r31
