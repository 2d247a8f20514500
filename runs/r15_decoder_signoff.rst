r15: whole sign-off run of the decoder
======================================

``signoff run signoff/ipe_decoder.toml --record -j 3`` on the routed decoder
of r13 (commit ``b951195`` for the configuration, the database built by the
flow of ``5eeecf1``), 1,458 s. The verdict line::

    SIGNOFF FAIL ipe_decoder (not signed off): 25 passed; failed: slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run read no pending list, which was written after it started. Both
failures now stand in ``signoff/pending``. A first run, an hour earlier, also
failed structure on ``chan0_tkeep[0]`` to ``chan3_tkeep[0]``, which the
channel never reads because the low byte enable of a beat is always one. They
are now listed under ``[[allow]]`` with that reason, and structure passes.

Failures
--------

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 5280 pins over; worst g_channel[1].u_channel.beat_data[3][35]$_DFFE_PP_/SE 231.2 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.015662 ns (at least 0), g_channel[3].u_channel.first_slot[0]$_SDFF_PN0_/QN
            to g_channel[3].u_channel.count_entry$_SDFF_PN0_/D; 1 of 10698 endpoints miss, by 0.01566 ns in all

``scan_en`` reaches every scan flop and clock gate through the single buffer
that the placement stage puts at its port. Placement repair leaves the net
alone, because the SDC holds it at 0 by case analysis, and the tree builder
does not see it. The fix is a buffer tree for it, built by ``repair_design``
with the case analysis lifted for that one call, in the next pass.

Figures
-------

============================  ============  ==================================
Figure                        Value         Note
============================  ============  ==================================
setup_slack_ns                -0.0157       func, SS, one endpoint
hold_slack_ns                 +0.0031       func, FF
clock_latency_ns              0.271         mean at SS
port_skew_ns                  0.042         passes clocks; the specification
                                            asks for 0.030 (pending)
clock_slew_ps                 34.2          at most 60
ir_drop_pct                   0.24          at most 1.5
power_mw                      23.6          bench workload, typical corner
cell_area_um2                 4,464
wire_length_um                216,428
============================  ============  ==================================

The DRC deck ran on 36 of the die's 147 windows, and the 31,438 markers of
the 13 rules that stock blocks break too were not judged. LVS traced metal
and vias to the cells' pins, since ASAP7 has no LVS deck. SRAM figures rest on
typical-only views and are estimates.
