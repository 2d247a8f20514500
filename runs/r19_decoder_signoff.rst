r19: whole sign-off run of the decoder, second pass
===================================================

Two runs of ``signoff run signoff/ipe_decoder.toml --record`` were made on
the decoder of r17. The first (1,560 s) read a database whose ECO had also
swapped clock buffers, a fault of the ECO script: a path's pin list begins
with the clock tree, and the script took the clock port for the path's
start. It gave setup +15.1 ps and hold +5.2 ps, and failed slack only on
the stale pending row for setup, which the tool asked to remove::

    fail pending/setup/func/SS: nothing fails under the pending row ipe_decoder:slack:setup/func/SS: remove the row

The ECO now walks each path from its endpoint back to its startpoint and
never touches a cell that drives a clock net. The second run (1,104 s, commit
of this record) read the database built with it::

    SIGNOFF FAIL ipe_decoder (not signed off): 25 passed; failed: clocks; open: electrical;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup (+8.2 ps) and hold (+1.8 ps) pass. The tree with its own buffers puts
34 port registers over the port skew bar::

    fail port_skew/func/SS/core_clk: 0.056335 ns (at most 0.053335), u_merge.read_pointer[1][0]$_SDFF_PN0_/CLK at 0.344, mean 0.2877; 34 of 2019 port registers over

The ``scan_en`` slew is gone, and three pins remain over the slew limit.
Both stand in ``signoff/pending``::

    fail slew/func/SS: 3 pins over; worst _49098_/ENA 0.3805 ns (at most 0.32), _30656_/B1 0.3315 ns (at most 0.32)

``_49098_`` is a clock gate, whose enable net the flow's repair judged on its
own wire estimate with a 10% margin. A stronger driver or a buffer there
needs new wires, which the Vt-only ECO does not make.

Figures
-------

============================  ===========  ============  ==================
Figure                        r15          r19           Note
============================  ===========  ============  ==================
setup_slack_ns                -0.0157      +0.0082       func, SS
hold_slack_ns                 +0.0031      +0.0018       func, FF
clock_latency_ns              0.271        0.288         mean at SS
port_skew_ns                  0.042        0.056         bar 0.053, spec 0.030
clock_slew_ps                 34.2         33.9          at most 60
ir_drop_pct                   0.24         0.24          at most 1.5
power_mw                      23.6         23.7          bench, typical
cell_area_um2                 4,464        4,516
wire_length_um                216,428      218,377
============================  ===========  ============  ==================

DRC found no violation of its own rules, with 31,816 markers of the rules
that stock blocks break too, as before. LVS traced metal and vias to the
cells' pins, since ASAP7 has no LVS deck. SRAM timing and power rest on
typical-only views and are estimates.

The own checks on the final database (``scripts/scan_flush.sh``,
``scripts/check_spares.tcl``, ``scripts/check_layout.tcl``, run for the decoder
alone) passed: 5 chains flushed with 5,274 shifts, spare flops on the tree
and in the chains, utilization 54.7% after placement, pin sides, routing to
M6, SLVT 11.0%.
