r10: four-state reset simulation and scan flush
===============================================

Reset
-----

``make check-reset-x`` simulates the RTL of ``ipe_top`` in Icarus from an
all-X start, with both clocks at their periods and both resets at their
minimum lengths (8 core_clk cycles, 4 reg_clk cycles), the inputs idle. It
samples ``chanN_tready``, ``res_valid`` and ``reg_ack`` on every falling edge
of either clock for 300 core cycles after the later release, 369 samples,
and fails on any X or Z. It passed: every control output is known from the
second core_clk edge, and ``tready`` rose on all channels 261 cycles after
release. With the valid reset of the result skid buffer deleted in a copy of
its file, it fails::

    FAIL  res_valid unknown in 363 samples, last at 345.600 ns
    CHECK FAIL

Icarus 13 does not read an unpacked array parameter, a packed array
localparam and conditionals between enum values without a cast in the
decoder, so the script rewrites those lines in a run-time copy and prints
each change. The data ports are reported but not judged. Gate-level X
simulation and other reset orders were not run.

Scan
----

``make check-scan`` writes each placed level's netlist, traces every chain
from ``scan_in[k]`` to ``scan_out[k]`` (no branch, loop or stray scan flop),
and shifts four patterns longer than the longest chain through all chains
at once in Icarus, with cell models read from Liberty and our own clock-gate
model. Each output must repeat its input after exactly the chain's length,
inverted where the chain has an odd number of flops.

=============  ===============================================  ===========
Level          Chain lengths (flops)                            Scan flops
=============  ===============================================  ===========
ipe_bank       962 (six chains), 961                            6,733
ipe_decoder    1,025 (four chains), 1,023                       5,123
ipe_top        918 and 917 on core_clk, 93 on reg_clk           1,928
=============  ===============================================  ===========

With one flop of bank chain 0 skipped in the database, it fails::

    chain 0 after 962 shifts: scan_out 1, expected 0
    FAIL  chain 0, 962 flops: 2633 of 3913 shifts wrong
    CHECK FAIL

Capture, test patterns and shift-mode hold timing are not covered, and the
flush ran on the placed databases, since no routed one exists yet.
