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

Revision A's figures come from r27 for the bank and the decoder, every level
built through make in an empty build folder (partitions at commit `d49d774`),
and from r28 for the top: r27's routed top with its fix stage
(`flow/ipe_top/hooks/fix_edits.tcl`, commit `0dfd64b`) run on it by
`scripts/eco_route.sh` outside make and taken into the build as the top's
timing-ECO database, then finished by make. Revision B's come from r28, the
ECO stages of commit `fb02ea1` run on r27's final databases (the top's from
its third route round with the route check's name fix of commit `0dfd64b`).
Each level had a whole `signoff run --record`; the records are in `runs/`.
Sign-off figures are from `signoff run` on extracted parasitics (SS and FF
with 5% OCV, 32 ps of setup and 8 ps of hold uncertainty). SRAM timing and
power rest on typical-only views and are estimates.

| Target | Required | Revision A (r27) | Revision B (r28) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | bank and decoder PASS (r27); top not signed off, 26 passed (r28, see below) | bank PASS (29 passed); decoder as A; top OPEN, 27 passed (on r27's top) |
| core_clk | 937.5 MHz (1.0667 ns) at SS, hold at FF | bank +18.4 / +9.0 ps; decoder +9.2 / +5.9 ps; top +15.8 / +0.5 ps (r28; r27: -8.2 / -29.3 ps); flat +11.3 / -5.6 ps (r28) | bank +17.6 / +9.0 ps; top -4.8 ps (9 endpoints) / -29.4 ps (9); flat +5.5 / -22.3 ps |
| Metal only | no cell added, removed, resized or moved; base layers as A | n/a | bank 0, 0, 0, 0, 50 nets rerouted (goal 82); top 0, 0, 0, 0 (frozen PASS); no layer below M1 differs at any level |
| Latency, last beat to first result | at most 22 cycles | 20 cycles | 20 cycles |
| Entry rate through the merge | at least 0.98 per cycle | 1.000 | 1.000 |
| Result rate | at least 0.98 per cycle | 0.9996 | 0.9996 |
| Lane rate | at least 0.98 per lane per cycle | 1.000 | 1.000 |
| Cells (planned 122,000) | bank 23,000, decoder 19,000, top 11,000 | placed, without taps and fill: bank 33,925, decoder 32,797, top 15,723 in r27 (the specification's final size gives each kind) and 15,852 with the fix (r28) | as A (r27) |
| SLVT share | at most 28% of cells at each level | bank 2.4%, decoder 11.1%, top 14.0% | as A |
| Utilization | bank 52%, decoder 54% | after placement with spares: bank 52.5%, decoder 54.7% | as A |
| Spares | at least 2% of each level's cells, on clock and scan | bank 965 (2.84%), decoder 957 (2.92%), top 427 (2.72%) | left: bank 957 (2.82%), decoder 957, top 415 (2.64%) |
| Static IR drop | 1.5% per level (3% in all) | bank 0.75%, decoder 0.24%; top 1.11% (r28) | bank 0.75%; top 1.11% |
| Clock tree | port registers within 30 ps of the mean, clock-pin slew at most 60 ps | port registers at SS: bank 26.2 ps, decoder 48.1 ps, top 75.2 ps (r28); clock-pin slew 49.8, 41.2 ps, top 61.9 ps at TT on 12 pins (r28) | bank 23.8 ps; top 80.9 ps |
| Outline | top 2:1, channels at most 12 um; die area at most bank 13,120, decoder 13,500, top 90,500 um2 | top 423.36 x 211.68 um (89,617 um2), channels 10.8 um; bank 136.73 x 95.04 (12,995 um2), decoder 63.94 x 208.98 (13,361 um2) | as A (frozen outline) |
| Mutants | 26 of 30, 14 of 20 | passes at every level | passes |
| Scan shift | every chain, near 1,000 flops, one clock | final netlists flushed: bank 7 chains of 969 to 975, decoder 5 of 1,042, top 3 (1,566, 93 on `reg_clk`, 1,566) | not run on revision B |
| Reset | no control output unknown after reset | none in the four-state RTL simulation | not run on revision B's RTL |
| Coverage | 90% of lines and branches | passes at every level | passes |
| Macros | 40 at two lanes | 32 at one lane (7 a bank, 4 in the decoder) | as A |

## What is closed and what is open

Closed: the specification and interface, the review table (with the reviews
of the top's clock, the bank's grid and revision B), the RTL of every unit at
full size (frozen, see below), the self-checking testbench (ten runs for
revision A, twelve for revision B), the constraints of both modes at every
level, scan with chains reordered by clock leaf and a buffer tree on
`scan_en`, spares at every level, every level built to GDS through make in
an empty build folder (r27), with a whole sign-off run of each level, flat
timing of the hierarchy and the own checks.

The bank and the decoder are signed off: SIGNOFF PASS at both (r27, 28
checks each, runs made with `--record`). The top meets setup and hold at
every corner in both modes since its fix on the routed database (r28:
+15.8 ps at SS, +0.5 ps at FF), which moves port registers onto leaves of
their own clock gate nearer the mean, repairs slew and capacitance, sizes
for setup, adds hold buffers and routes the top again. Its sign-off run
passes 26 checks, among them DRC, LVS, routing, IR, equivalence and the
bench on the final netlist.

Revision B is built in spare cells and metal only (r28). Each change is a
script on revision A's final database (`eco/bank_zero_quantity.tcl`,
`eco/top_result_wait.tcl`), proved equal to the patched RTL by the sign-off
equivalence check, and routed by the ECO route of `scripts/eco_route.sh`:
the changed nets are routed in a session where every other net is held as
special wiring, spliced into the patched DEF, and checked with the router's
own rules, and each net of a violation is routed again with the held net it
meets. Revision B's bank is signed off: SIGNOFF PASS, 29 checks, with the
frozen check keeping ports, placement, base layers, clock tree, pins and
outline (0 cells added, removed, resized or moved; 50 nets rerouted). The
layer comparison (`make compare-layers`, tables in `runs/layers_*.rst`)
finds no change below M1 at any level and fails on a bank with one cell moved
and one resized (`make compare-layers-bad`). Hand-off views of every level
and revision are built by `make handoff` with a manifest in `runs/`, and the
integration notes are in `doc/integration.rst`.

RTL freeze: the RTL is frozen at commit `f2ca4fa`. Later RTL changes name the
report, review or failing test that asks for them.

Open, each with its figure in `signoff/pending`:

- Revision A's top (r28) has one pin over its capacitance limit
  (`_09567_/Y`, 26.8 fF against 23.0), 12 clock pins over 60 ps at TT
  (61.9 ps, on the port-register leaf that the fix loaded with 29
  registers) and one port register past the sign-off bar
  (`u_distributor.bank_ent_side`, 75.2 ps at SS). Its sign-off run ended
  SIGNOFF FAIL, 26 passed: at its start the pending list still held r27's
  setup, hold and slew rows, which nothing failed under, and not these
  three. The rows are renewed, and the run of those three groups on them is
  in r28. Flat timing misses hold by 5.6 ps at FF, on a path from the
  decoder into the distributor.
- Revision B's top of r28 stands on r27's top, before the fix, and keeps
  its misses (setup -4.8 ps, hold -29.4 ps at FF, 2 port registers); its own
  change puts 9 pins over the slew limit (worst 0.370 ns at
  `spare_status_9/A1`, on the wait flag's long wires with no repeater). Its
  sign-off is OPEN (27 passed, frozen, routing, DRC and LVS among them).
  Revision B on the fixed top is not yet built.
- The top's port registers lie 75.2 ps from the mean against the
  specification's 30 ps, and the decoder's 48.1 ps (its sign-off bar of
  53.3 ps passes).
- The bank's lane spare cluster stands 10.1 um from its anchors against the
  own check's 10 um (check-spares fails on that line only).
- One clean `make signoff` of one commit at every level, both revisions, and
  release 1.0 are not made: the top is not signed off.

The bank and the decoder are signed off, and so is revision B's bank; the
top is not, in either revision.

## Layout

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file (`common`, `decoder`, `bank`, `top`) |
| `tb/` | engine testbench, reference model, and our models of the macros |
| `constraints/` | SDC for each level in the modes `func` and `shift` |
| `flow/` | Tcl flow over Yosys and OpenROAD, with setup, clock and floorplan files per level and the top's own clock steps in `flow/ipe_top/hooks` |
| `scripts/` | own checks (floorplan and layout targets, spares, constraint setup, IR estimate, reset simulation, scan flush, flat timing, layout pictures, cells by kind, CI) |
| `eco/` | revision B's RTL patches, its ECO scripts and the make rules that apply and build them |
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
    make revb-rtl                             # revision B's RTL: the patches of eco/revb on a copy in build/revb
    make revb                                 # revision B's bank and top: synthesis of the patched RTL, ECO stages, views and GDS
    signoff run signoff/ipe_bank_revb.toml    # revision B's sign-off (also ipe_top_revb)
    make compare-layers compare-layers-bad    # layer comparison of the two revisions, and its bad input
    make spares-left spares-left-bad          # spares that revision B took and those left
    make handoff RUN=r28                      # hand-off views of every level and revision, and their manifest
    BLOCK=ipe_bank openroad -exit scripts/cell_kinds.tcl   # a level's final cells by kind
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
