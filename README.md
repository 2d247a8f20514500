# Hurunui-IPE

Hurunui-IPE is the implied-price engine of a futures feed handler ASIC. It
takes book-refresh messages for futures outrights and spreads on four 64-bit
AXI4-Stream channels, keeps the top of book of 512 instruments in four banks,
and publishes implied outright prices on one 192-bit result port, with a
four-phase register port on its own clock. It is built in ASAP7 at 937.5 MHz
in three levels: the top `ipe_top`, the decoder partition `ipe_decoder` and
four copies of the bank partition `ipe_bank`.

![Routed top](runs/images/ipe_top_final.png)

## Targets and results

Figures come from r26, one `make -j3 THREADS=7 SIGNOFF_JOBS=4 signoff` of
commit `e35caa2` in an empty build folder, unless the last column names
another run; the records are in `runs/`. Sign-off figures are from `signoff run`
on extracted parasitics (SS and FF with 5% OCV, 32 ps of setup and 8 ps of
hold uncertainty). SRAM timing and power rest on typical-only views and are
estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| core_clk | 937.5 MHz (1.0667 ns) at SS, hold at FF | sign-off: decoder setup +9.2 ps, hold +5.9 ps (signed off); bank setup +38.3 ps, hold +5.1 ps; top setup -132.9 ps (1 endpoint), hold -46.8 ps (391); flat: -132.9 ps and -32.2 ps | r26 |
| Latency, last beat to first result | at most 22 cycles | 20 cycles | bench `latency` |
| Entry rate through the merge | at least 0.98 per cycle | 1.000 | bench `workload` |
| Result rate | at least 0.98 per cycle | 0.9996 | bench `workload` |
| Lane rate | at least 0.98 per lane per cycle | 1.000 | bench `lanes` |
| Cells (planned 122,000) | bank 23,000, decoder 19,000, top 11,000 | routed, without fill: bank 34,623, decoder 32,797, top 19,430; engine 190,719 | r26 |
| SLVT share | at most 28% of cells at each level | bank 2.4%, decoder 11.1%, top 11.4% | r26 |
| Utilization | bank 52%, decoder 54% | after placement with spares: bank 52.5%, decoder 54.7% | r26 |
| Spares | at least 2% of each level's cells, on clock and scan | bank 965 (2.79%), decoder 957 (2.92%), top 427 (2.20%), flops on the tree and in the chains | r26 |
| Static IR drop | 1.5% per level (3% in all) | bank 0.22%, decoder 0.24%; top 1.02% (VDD) and 1.11% (VSS), with M7 straps at a pitch of 5.4 um | r26 |
| Clock tree | port registers within 30 ps of the mean, clock-pin slew at most 60 ps | port registers at SS: bank 22.0 ps, decoder 48.1 ps, top 58.2 ps; clock-pin slew 49.7, 41.2 and 46.4 ps | r26 |
| Mutants | 26 of 30, 14 of 20 | passes at every level | r26 |
| Scan shift | every chain, near 1,000 flops, one clock | final netlists flushed: bank 7 chains of 969 to 975, decoder 5 of 1,042, top 3 (1,566, 93 on `reg_clk`, 1,566) | r26 |
| Reset | no control output unknown after reset | none in the four-state RTL simulation | r26 |
| Coverage | 90% of lines and branches | passes at every level | r26 |
| Outline | top 2:1, channels at most 12 um | top 423.36 x 211.68 um, channels 10.8 um; bank 136.73 x 95.04, decoder 63.94 x 208.98 | r26 |
| Macros | 40 at two lanes | 32 at one lane (7 a bank, 4 in the decoder) | r01 |

## What is closed and what is open

Closed: the specification and interface, the review table, the RTL of every
unit at full size (frozen, see below), the self-checking testbench with ten
runs, the constraints of both modes at every level, scan with chains
reordered by clock leaf and a buffer tree on `scan_en`, spares at every
level, and every level built to GDS by one `make -j3 THREADS=7 signoff` from
a clean checkout (r26, commit `e35caa2`: every GDS 4 hours 24 minutes after
the start), with a whole sign-off run of each level, flat timing of the
hierarchy and the own checks.

The decoder is signed off: SIGNOFF PASS, 26 checks passed (r26, its run
repeated on the same build once its two pending rows, under which nothing
failed any more, were removed). The bank passes 24 checks, setup, hold,
slew, port skew and IR among them; the top 23, DRC (190 windows), IR
(1.02%), routing, grid, macros, equivalence and gate-level simulation among
them. The own checks pass at every level on the
final databases: layout (utilization, pins, layers, Vt mix), spares, scan
flush and the four-state reset simulation; the layout and spares checks
were run again on the same build after a race between make's sub-makes
stopped them (fixed since, commit `fdb1122`). `make ci` passed on clean
clones of `d4f461e` and `284d690` (9 passed, 0 failed each); later commits
change only the records, the README and the pending rows.

RTL freeze: the RTL is frozen at commit `f2ca4fa`. Later RTL changes name the
report, review or failing test that asks for them.

Open, each with its figure in `signoff/pending`:

- The bank's detailed route ends after its eighth pass with 27 violations
  (25 in the sign-off run's routing check), M3 wires against the M2 to M5
  supply via stacks, which give 14 shorts in its routing check and 2 in LVS,
  one of them VDD to VSS through two signal nets. Rerouting the violating
  nets in a fresh session routed the whole bank again (r26 trial).
- The bank's DRC run draws 2 M4.AUX.3 markers at an M4 box that the
  floorplan stage laid over a 0.024-um SRAM supply via pad; the stage now
  widens only the 0.096-um pads (commit `d4f461e`, not yet built).
- The top misses setup by 132.9 ps and hold by 46.8 ps at sign-off (flat:
  -132.9 ps and -32.2 ps). Its global route read far worse than its
  placement: one clock wire, from a leaf buffer in the channel between banks
  2 and 3 to the buffers ahead of bank 3's clock pin, took 476 ps at FF on a
  fresh global route of the stage's database (r26). The same kind of long
  wire leaves slew on 26 pins and capacitance on 2; port skew on 2
  registers; one LVS short, VDD to VSS, most likely the bank's own.
- The decoder's and the top's port registers lie 48.1 and 58.2 ps from the
  mean clock arrival against the specification's 30 ps.
- The two metal-only changes of revision B are not started.

The decoder is the only level signed off; the bank and the top are not.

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

    make bank-final decoder-final top-final   # each level to GDS: synthesis, floorplan, placement, tree, routes, timing ECO, fill
    make bank-abstract decoder-abstract       # partition views (LEF, Liberty one corner a session)
    make -j3 THREADS=7 signoff                # every level to GDS, signoff run at each level and the own checks
    make check-layout check-spares check-scan-final flat-timing   # own checks on the final databases
    make check-reset-x                        # four-state reset simulation
    make images images-final                  # layout pictures
    make ci                                   # the test command: the landing checks

`make signoff` fails if any level's run or any own check fails. Each run and
check leaves its exit status and log in `build/status/`, so that with `-j3` the
partitions build side by side and their sign-off runs go on beside the top's
build (`SIGNOFF_JOBS`, default 4, sets each run's cores). Each own check
has a `-bad` target that runs it on a broken input, where it must fail.
`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at every level,
takes the bank through placement and fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an open supply, holds the
placed bank to its floorplan targets, and runs `signoff run --early` at every
level. It ends with a line of passed and failed steps. `THREADS` sets the
thread count of the flow (default 4, CI uses 8). A stage reruns when the
content of its inputs changes.
