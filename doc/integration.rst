Hurunui-IPE integration notes
=============================

Hurunui-IPE is delivered as one hard block, ``ipe_top``, and the chip places
two of them. The views are position independent, so both instances use the
same set. What the block does at its ports and registers is given in
Hurunui-IPE interface, and how it is built in Hurunui-IPE specification. The
outline, timing and power figures of a given release come from its run
records. The figures below are the block's limits and planned values.

Outline and pins
----------------

The outline is a 2:1 rectangle, about 360 by 180 um in the first floorplan.
The released LEF gives the final size.

==========  =====================================================  ====
Edge        Ports                                                  Pins
==========  =====================================================  ====
west        ``chan0_*`` to ``chan3_*``                             300
east        ``res_valid``, ``res_ready``, ``res_data``             194
north       ``core_clk``, ``core_rst_n``, ``reg_clk``,             87
            ``reg_rst_n`` and the other ``reg_*`` ports
south       ``scan_en``, ``scan_in``, ``scan_out``                 69
==========  =====================================================  ====

The channels enter on the west because the parser sits there, and results
leave on the east toward the trigger block. The block may be placed in any
orientation that keeps its M7 straps vertical (R0, MX, MY or R180), and the pin
edges move with it. With MY, for example, the channels enter on the east edge.

Supplies and layers
-------------------

The supply pins, ``VDD`` and ``VSS``, are vertical M7 straps across the whole
block. The chip's grid contacts them from M8. The block routes on M1 to M7 and
no signal of the block uses a layer above M7, so M8 and up are free over it
apart from the vias onto the straps.

The block's static IR drop is limited to 3% of the supply on each rail,
counted from its M7 straps at the typical corner, 1.5% at the top level and
1.5% inside each partition. The drop from the chip's bumps to the straps
belongs to the chip. The block's drop analysis assumes 3 mW for each 1R1W SRAM
and 2 mW for each single-port SRAM, which are estimates based on typical-only
views.

Clocks
------

==========  ============  ====================================================
Clock       Frequency     Source and use
==========  ============  ====================================================
core_clk    937.5 MHz     six times the 156.25 MHz Ethernet reference, all of
                          the engine, enters at the middle of the north edge
reg_clk     156.25 MHz    any source, asynchronous to core_clk, register
                          port only
==========  ============  ====================================================

The constraints carry 32 ps of setup and 8 ps of hold uncertainty on both
clocks, which must cover the jitter of the chip's clocks at the pins. In shift
mode both clock pins carry the 100 MHz test clock.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low. They may be asserted and
released at any time, because each is synchronized inside the block, and they
may overlap in any way. Both clocks must run during a reset.

==============  ==============================================
Reset           Minimum length
==============  ==============================================
``core_rst_n``  8 core_clk cycles (8.5 ns)
``reg_rst_n``   4 reg_clk cycles (25.6 ns)
==============  ==============================================

After a core reset the engine clears its tables for 256 core_clk cycles.
Channel ``tready`` stays low until then, and STATUS.READY reads 1 once it is
done (see Hurunui-IPE interface, Resets).

Port timing
-----------

Setup is timed at SS, 0.63 V and 100 C and hold at SS and FF, with 5% OCV.
The external delays below are the budgets that the chip must meet outside the
block. Inputs are assumed to be driven by ``BUFx4_ASAP7_75t_L``.

==================  ==========  ===================  ===================  =====
Ports               Clock       Input delay          Output delay         Load
==================  ==========  ===================  ===================  =====
``chanN_*``         core_clk    427 ps               427 ps               4 fF
``res_*``           core_clk    533 ps               533 ps               10 fF
``reg_*``           reg_clk     2.9 ns               2.9 ns               4 fF
``scan_*``          test clock  30% of the period    30% of the period    4 fF
==================  ==========  ===================  ===================  =====

The channel budget assumes that the parser is adjacent, and the result budget
that the trigger block is across the die. ``res_ready`` drives the load enable
of the result register without a register in between, so it must arrive
within its 533 ps budget in every cycle.

Scan
----

The block has 34 muxed-D scan chains on ``scan_in[33:0]`` and
``scan_out[33:0]``, shifted with ``scan_en`` at 1 and both clocks at 100 MHz.
Each chain holds flops of one clock only, and one of them holds the few
reg_clk flops, so it is much shorter than the others. The scan flops have only
an inverting output, so a chain inverts the data once per flop, and the
pattern tool must take the parity of each chain from the netlist. There is no
separate capture mode. At-speed capture is timed as functional mode.

Views
-----

The repository builds these views from a clean checkout, for revision A and
for the metal-only revision B:

==============  ============================================================
View            Contents
==============  ============================================================
GDS             full layout
LEF             outline, pins, M7 supply straps and routing blockages
Liberty         one model each for the slow, typical and fast corners
netlist         Verilog of the final layout, with the scan chains
SPEF            extracted parasitics of the final layout
SDC             one constraint set for each mode, ``func`` and ``shift``
==============  ============================================================

Revision B changes layers from M1 up only. A layer comparison between the two
revisions is handed over with them to show that nothing below M1 changed.
