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

Figures come from r27, every level built through make in an empty build
folder (partitions at commit `d49d774`, the top's own steps at `5f30a14`),
with a whole `signoff run --record` at each level, unless the last column
names another run; the records are in `runs/`. Sign-off figures are from
`signoff run` on extracted parasitics (SS and FF with 5% OCV, 32 ps of setup
and 8 ps of hold uncertainty). SRAM timing and power rest on typical-only
views and are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| core_clk | 937.5 MHz (1.0667 ns) at SS, hold at FF | sign-off: bank setup +18.4 ps, hold +9.0 ps (signed off); decoder +9.2 ps, +5.9 ps (signed off); top -8.2 ps (8 endpoints), -29.3 ps (9); flat: -16.2 ps and -29.3 ps | r27 |
| Latency, last beat to first result | at most 22 cycles | 20 cycles | bench `latency` |
| Entry rate through the merge | at least 0.98 per cycle | 1.000 | bench `workload` |
| Result rate | at least 0.98 per cycle | 0.9996 | bench `workload` |
| Lane rate | at least 0.98 per lane per cycle | 1.000 | bench `lanes` |
| Cells (planned 122,000) | bank 23,000, decoder 19,000, top 11,000 | placed, without taps and fill: bank 33,925, decoder 32,797, top 15,723; engine 184,220 (the specification's final size gives each kind) | r27 |
| SLVT share | at most 28% of cells at each level | bank 2.4%, decoder 11.1%, top 14.0% | r27 |
| Utilization | bank 52%, decoder 54% | after placement with spares: bank 52.5%, decoder 54.7% | r27 |
| Spares | at least 2% of each level's cells, on clock and scan | bank 965 (2.84%), decoder 957 (2.92%), top 427 (2.72%), flops on the tree and in the chains | r27 |
| Static IR drop | 1.5% per level (3% in all) | bank 0.75%, decoder 0.24%; top 0.92% (VDD) and 1.11% (VSS) | r27 |
| Clock tree | port registers within 30 ps of the mean, clock-pin slew at most 60 ps | port registers at SS: bank 26.2 ps, decoder 48.1 ps, top 81.0 ps; clock-pin slew 49.8, 41.2 and 28.9 ps | r27 |
| Outline | top 2:1, channels at most 12 um; die area at most bank 13,120, decoder 13,500, top 90,500 um2 | top 423.36 x 211.68 um (89,617 um2), channels 10.8 um; bank 136.73 x 95.04 (12,995 um2), decoder 63.94 x 208.98 (13,361 um2) | r27 |
| Mutants | 26 of 30, 14 of 20 | passes at every level | r27 |
| Scan shift | every chain, near 1,000 flops, one clock | final netlists flushed: bank 7 chains of 969 to 975, decoder 5 of 1,042, top 3 (1,566, 93 on `reg_clk`, 1,566) | r27 |
| Reset | no control output unknown after reset | none in the four-state RTL simulation | r27 |
| Coverage | 90% of lines and branches | passes at every level | r27 |
| Macros | 40 at two lanes | 32 at one lane (7 a bank, 4 in the decoder) | r01 |

## What is closed and what is open

Closed: the specification and interface, the review table (with the reviews
of the top's clock, the bank's grid and revision B), the RTL of every unit at
full size (frozen, see below), the self-checking testbench (ten runs for
revision A, twelve for revision B), the constraints of both modes at every
level, scan with chains reordered by clock leaf and a buffer tree on `scan_en`, spares at
every level, and every level built to GDS through make in an empty build
folder (r27), with a whole sign-off run of each level, flat timing of the
hierarchy and the own checks.

The bank and the decoder are signed off: SIGNOFF PASS at both (r27, 28
checks each, runs made with `--record`). The bank's supply grid now keeps its
dense M5 pairs over the macro columns only, and its detailed route ends with
no violation (r26: 27), routing, LVS and DRC clean, static drop 0.75%. The
top's clock is laid out by its own steps (`flow/ipe_top/hooks`): spines from
a root buffer beside the port to each group of the top's registers and to
the partitions' clock pins, balanced to each other (pins within 20 ps of
their tree figures through the build), and the global route
keeps the full capacity of M4 to M7. The top passes 26 checks, among them
DRC, LVS (the VDD-VSS short of r26 was the bank's and is gone with its new
GDS), routing, IR and the partitions' levels; its global route ended at
+12.8 ps of setup and +11.9 ps of hold (r26: -191.9 and -104.6 ps).

Revision B's function side is in: the two changes as patches in `eco/revb`,
applied by `make revb-rtl` to a copy of the RTL, with the model, the bench
(runs `zero_quantity` and `result_wait`) and revision B's lock, design and
bench checks in `make ci`.

RTL freeze: the RTL is frozen at commit `f2ca4fa`. Later RTL changes name the
report, review or failing test that asks for them.

Open, each with its figure in `signoff/pending`:

- The top misses setup by 8.2 ps (8 endpoints, `res_ready` and a bank's
  configuration read into the result and register-port registers) and hold
  by 29.3 ps at FF (9 endpoints, mostly the skid buffers' scan inputs), with
  4 pins over the slew limit (worst 0.335 ns against 0.32) and 2 port
  registers past the sign-off bar (81.0 ps at SS). Flat timing misses by
  -16.2 ps and -29.3 ps. The last misses need an ECO on the routed database
  that routes only the changed nets.
- The top's port registers lie 81.0 ps from the mean against the
  specification's 30 ps; a spine for the west channel's registers read
  32.4 ps after the tree stage but lost 97 ps of setup at global route, and
  was not taken.
- The bank's lane spare cluster stands 10.1 um from its anchors against the
  own check's 10 um (check-spares fails on that line only).
- The decoder's port registers lie 48.1 ps from the mean clock arrival at SS
  against the specification's 30 ps (the sign-off bar of 53.3 ps passes).
- Revision B's ECO stages, its sign-off and the layer comparison are not
  built. An ECO route that touches only the changed nets is not found: the
  detailed route of a hold-buffer trial on the routed top worked through
  every tile again and stopped on a pin of an untouched flop (DRT-1231).
- Hand-off views, integration notes and release 1.0 are not made.

The bank and the decoder are signed off; the top is not (SIGNOFF OPEN, 26
passed, r27), and flat timing and the spares check fail.

## Layout

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file (`common`, `decoder`, `bank`, `top`) |
| `tb/` | engine testbench, reference model, and our models of the macros |
| `constraints/` | SDC for each level in the modes `func` and `shift` |
| `flow/` | Tcl flow over Yosys and OpenROAD, with setup, clock and floorplan files per level and the top's own clock steps in `flow/ipe_top/hooks` |
| `scripts/` | own checks (floorplan and layout targets, spares, constraint setup, IR estimate, reset simulation, scan flush, flat timing, layout pictures, cells by kind, CI) |
| `eco/` | revision B's RTL patches and the make rules that apply them |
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
