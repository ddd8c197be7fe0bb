# Lupine-AGU

Lupine-AGU is the buffer address unit of a GPU compute unit's load-store
pipeline. Each cycle it takes one wave instruction of 32 lanes, computes every
lane's byte address from a 128-bit buffer descriptor (base, stride, record
count, swizzle), checks it against the buffer's bounds, merges lanes that fall
in one 128-byte line and sends the line requests to the L1 data cache. It is
built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as the top partition `agu_top`
with eight hardened address tiles `agu_tile` of four lanes each, two 128 x 64
descriptor-table macros and four 64 x 256 request-queue macros.

![agu_top placed](runs/img/r07_top_place.png)

The unit is **not signed off**. The tile `agu_tile` is signed off at 1.0 GHz
(`SIGNOFF PASS`, run record R06). The top `agu_top` is placed with its clock tree
but not yet routed: after the clock tree its global route overflows in the
south strip (R08). Its whole sign-off run on the clock-tree database passed
everything that needs no routing and left timing, power, IR, routing and LVS
open (R08). Every open item is listed with its figure in `signoff/pending`.

The RTL is frozen. The outlines are the tile's 73.872 x 57.780 um and the
top's 701.568 x 129.330 um, derived in the specification (Sizes and margins);
the height of the top's south strip is still open.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, setup | 1.0 GHz | tile: +22.6 ps routed and extracted; top: +101.6 ps placed, -293 ps with global-route parasitics after the clock tree | R06, R07, R08 |
| hold at SS and FF | met | tile: +6.1 ps at FF; top: -124 ps after the clock tree (repair stopped at its buffer limit) | R06, R08 |
| tile port-to-port latency | at most 9 cycles, same in every format | 4 | tile bench |
| block latency | at most 22 cycles | 11 | top bench, workload |
| throughput | 8 x LANES lanes a cycle | 32 lanes a cycle with LANES = 4 | top bench, workload |
| tile stage balance | within 100 ps of the slowest | 29.2 ps spread, routed | R06 |
| utilization | tile 60%, top 52% | tile 58.6% routed, top 51.3% placed | R06, R07 |
| channels between tiles | at most 10 um | 6.05 um, kept free of cells | R07 |
| SLVT share | at most 35% a level | tile 10.7%; top not measured on the final database | R06 |
| static IR drop | 0.5% tile, 2.5% top | tile 0.165% (sign-off); top 0.96% placed estimate with bumps on a 50 um pitch | R06, R07 |
| register fanout after cloning | at most 24 sinks | tile: every register at most 24; top: 223 clones in the flow, not measured on the final database | R06, R07 |
| global route at the centre cut | no overflow | 99 after placement, 12,360 after the clock tree (south strip) | R07, R08 |
| cells, planned | tile 26,000, top 17,000 | tile 13,629, top 24,774 (synthesis) | R01, R07 |

The figures come from the run records in `runs/`; the benches' figures come
from `signoff run --only lock,design,bench` on each level.

## Building and testing

The project needs these tools, installed on the machine: the sign-off command
`signoff`, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform,
OpenROAD, OpenSTA (`sta`), Yosys with `read_slang`, Verilator, Icarus Verilog
and KLayout. `signoff` is the project's sign-off; the project writes no copy
of its checks.

The test command, which `.ci/run` calls:

    make test

It runs the benches, coverage and mutants of both levels, the four-state
reset simulation and the own checks' bad-input cases, the tile flow through
placement, the tile's routing and views (the top is synthesized against
them), the top's synthesis, `signoff run --early` on both levels and the
floorplan and scan check, and ends with a line `N passed, N failed`. It takes
about 30 minutes on four cores, half of it the tile's detailed routing.

    make signoff

rebuilds both levels to GDS, runs `signoff run` on the tile and then on the
top, and the project's own checks on the final databases: floorplan and scan
targets, scan shift through every chain, four-state reset, register fanout,
SLVT share, the tile's stage balance, the top's bump feed points, flat timing
of both levels together and the clock tree across the hierarchy. It has not yet run to its end: the top's route stage did not finish in the
session that wrote it (R08). `make handoff` collects each level's GDS, LEF,
Liberty for each corner, netlist, SPEF and constraints, with the stage-balance
and fanout reports, in `build/handoff/`.

Other targets: `make place-tile`, `make final-tile gds-tile views-tile`,
`make place-top`, `make route-top gds-top views-top`, `make bench`,
`make early`, and each own check by name (`make check-flat-timing`,
`make check-clock-tree`, `make check-scan-top` and the others in
`flow/common/checks.mk`). `build/` holds every generated file and is never
committed.

## Where things are

| path | content |
|---|---|
| `doc/specification.rst` | function, pipeline, policies, clocking, floorplan, sizes |
| `doc/interface.rst` | ports, registers and cycle-level rules |
| `doc/design_review.rst` | review findings with their fixes and tests |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model |
| `tb/` | top and tile testbenches |
| `sim/` | simulation models of the SRAM macros and the clock gate cell |
| `constraints/` | SDC by level, mode and interface |
| `flow/` | synthesis settings and the project's own Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, bump feed points, pending list |
| `runs/` | run table and records |
| `tests/cases/` | bad inputs on which each own check must fail |
