# Hurunui-IPE

Hurunui-IPE is the implied-price engine of a futures feed handler ASIC. It
takes book-refresh messages for futures outrights and spreads on four 64-bit
AXI4-Stream channels, keeps the top of book of 512 instruments in four banks,
and publishes implied outright prices on one 192-bit result port, with a
four-phase register port on its own clock. It is built in ASAP7 at 937.5 MHz
in three levels: the top `ipe_top`, the decoder partition `ipe_decoder` and
four copies of the bank partition `ipe_bank`.

![Routed decoder partition](runs/images/ipe_decoder_final.png)

## Targets and results

Figures come from the build of commit `c3ee730` and the runs named in the
last column, whose records are in `runs/`. The decoder's tree and global route
ran on the flow of `7b3d40e`, whose global route still repaired incrementally.
Sign-off figures are from `signoff run` on extracted parasitics (SS and FF
with 5% OCV, 32 ps of setup and 8 ps of hold uncertainty). SRAM timing and power rest on typical-only views and are
estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| core_clk | 937.5 MHz (1.0667 ns) at SS | decoder, routed: setup -15.7 ps (one endpoint), hold +3.1 ps; bank at global route: setup -29.6 ps, hold -16.4 ps; top: global route -635.4 ps (not routed) | r13 to r15 |
| Latency, last beat to first result | at most 22 cycles | 19 cycles | bench `latency` |
| Entry rate through the merge | at least 0.98 per cycle | 1.000 | bench `workload` |
| Result rate | at least 0.98 per cycle | 0.9996 | bench `workload` |
| Lane rate | at least 0.98 per lane per cycle | 1.000 | bench `lanes` |
| Cells (planned 122,000) | bank 23,000, decoder 19,000, top 11,000 | synthesis: bank 27,939 (trial), decoder 27,830, top 5,944; routed, without fill: decoder 32,494; bank 35,982 at global route | r01, r13 |
| SLVT share | at most 28% of cells at each level | routed: decoder 11.0%; bank 2.9% at global route; top 11.8% at global route | r13, r14, r16 |
| Utilization | bank 52%, decoder 54% | after placement with spares: bank 52.0%, decoder 54.4% | r13, r16 |
| Spares | at least 2% of each level's cells, on clock and scan | routed: decoder 957 (2.95%); bank 954 (2.80% at global route); top 270 at placement | r13, r16 |
| Static IR drop | 1.5% per level (3% in all) | decoder 0.24% (sign-off's ir); bank and top not run | r15 |
| Clock tree | port registers within 30 ps of the mean, clock-pin slew at most 60 ps | decoder passes sign-off's clocks, but its port registers lie 42.4 ps from the mean at SS (30 asked); bank 29.3 ps, 53.7 ps of slew at global route; top 58.5 ps at global route | r12 to r15 |
| Mutants | 26 of 30, 14 of 20 | top 28 of 30, 18 of 20; bank and decoder 29 of 30, 19 of 20 | r08 |
| Scan shift | every chain, near 1,000 flops, one clock | decoder's final netlist: 5 chains of 1,042 flops with spares and hold buffers; placed netlists of an earlier build: bank 7 chains of 961 to 962, top 918, 917 and 93 (reg_clk) | r10, r16 |
| Reset | no control output unknown after reset | none in the four-state RTL simulation | r10, r16 |
| Coverage | 90% of lines and branches | lines 99.5%, branches 98.8% at the top; bank 100%, 100%; decoder 99.6%, 97.6% | r08 |
| Outline | top 2:1, channels at most 12 um | top 422.28 x 211.14 um, channels 10.8 um; bank 136.73 x 95.04, decoder 63.94 x 208.98 | r16 |
| Macros | 40 at two lanes | 32 at one lane (7 a bank, 4 in the decoder) | r01 |

## What is closed and what is open

Closed: the specification and interface, the review table, the RTL of every
unit at full size, the self-checking testbench with ten runs, the constraints
of both modes at every level, scan with chains reordered by clock leaf,
spares at every level, and the decoder from synthesis to GDS with a whole
sign-off run. That run passes 25 checks (among them bench, gatesim, equiv,
rtl, crossings, clocks, routing, drc, lvs, grid, power and ir) and fails only
on setup (-15.7 ps on one endpoint) and the slew of `scan_en`, which
`signoff/pending` lists. The own checks pass on the decoder's final database:
layout targets, spares, and the scan flush of its five chains. The four-state
reset simulation passes. `make ci` passed on a clean clone of `41ba022` in 17
minutes (9 steps).

Open: the bank's detailed route, which reached 30 violations in its ninth
pass after about two and a half hours at eight threads and was not finished
in this build, and so its GDS and sign-off run. The top's detailed route,
which stopped in pin access at the decoder's clock pin (r14), and its GDS and
sign-off run. Flat timing of the hierarchy, the two metal-only changes of
revision B, and the RTL freeze, which waits for the bank's and the top's
sign-off runs. The top misses setup by 635 ps at global route on long merge
nets that global routing keeps on M2 and M3 (r14). `scan_en` has no buffer
tree in the partitions, so it breaks the slew limit by far. The bank misses
setup by 29.6 ps and hold by 16.4 ps at global route, since the stage now
routes again from scratch after repair (r13). Nothing is signed off.

## Layout

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file (`common`, `decoder`, `bank`, `top`) |
| `tb/` | engine testbench, reference model, and our models of the macros |
| `constraints/` | SDC for each level in the modes `func` and `shift` |
| `flow/` | Tcl flow over Yosys and OpenROAD, with setup and floorplan files per level |
| `scripts/` | own checks (floorplan and layout targets, spares, constraint setup, IR estimate, reset simulation, scan flush, flat timing, layout pictures, CI) |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits |
| `runs/` | table of runs, a record of each run that decided something, layout pictures |

## Tools

The project needs the machine's `signoff` command (sign-off), Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its
Python module, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. Only SIGNOFF PASS counts as signed off.

## Running

    make bank-final decoder-final top-final   # each level to GDS: synthesis, floorplan, placement, tree, routes, fill
    make bank-abstract decoder-abstract       # partition views (LEF, Liberty one corner a session)
    make signoff                              # every level to GDS, signoff run at each level and the own checks
    make check-layout check-spares check-scan-final flat-timing   # own checks on the final databases
    make check-reset-x                        # four-state reset simulation
    make images images-final                  # layout pictures
    make ci                                   # the test command: the landing checks

`make signoff` fails if any level's run or any own check fails. Each own check
has a `-bad` target that runs it on a broken input, where it must fail.
`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at every level,
takes the bank through placement and fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an open supply, holds the
placed bank to its floorplan targets, and runs `signoff run --early` at every
level. It ends with a line of passed and failed steps. `THREADS` sets the
thread count of the flow (default 4, CI uses 8). A stage reruns when the
content of its inputs changes.
