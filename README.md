# Lupine-AGU

Lupine-AGU is the buffer address unit of a GPU compute unit's load-store
pipeline. Each cycle it takes one wave instruction of 32 lanes, computes every
lane's byte address from a 128-bit buffer descriptor (base, stride, record
count, swizzle), checks it against the buffer's bounds, merges lanes that fall
in one 128-byte line and sends the line requests to the L1 data cache. It is
built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as the top partition `agu_top`
with eight hardened address tiles `agu_tile` of four lanes each, two 128 x 64
descriptor-table macros and four 64 x 256 request-queue macros.

![agu_top placed](runs/img/r05_top_place.png)

The unit is **not signed off**. The tile `agu_tile` is signed off at 1.0 GHz
(`SIGNOFF PASS`, run record R04). The top `agu_top` is placed at 1.0 GHz
with its scan chains; its clock tree, routing and sign-off run are still
open, and every open item is listed in `signoff/pending`.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, setup | 1.0 GHz | tile: +19.9 ps routed and extracted; top: +103 ps placed, -208 ps with global-route parasitics on the coalescer-to-queue path | R04, R05 |
| hold at SS and FF | met | tile: +8.6 ps at FF; top: not judged (no clock tree) | R04 |
| tile port-to-port latency | at most 9 cycles, same in every format | 4 | tile bench |
| block latency | at most 22 cycles | 11 | top bench, workload |
| throughput | 8 x LANES lanes a cycle | 32 lanes a cycle with LANES = 4 | top bench, workload |
| tile stage balance | within 100 ps of the slowest | 45.8 ps spread, routed | R04 |
| utilization | tile 60%, top 52% | tile 58.7% routed, top 51.2% placed | R04, R05 |
| channels between tiles | at most 10 um | 6.05 um | R03 |
| SLVT share | at most 35% a level | tile 10.5%, top 5.3% | R04, R05 |
| static IR drop | 0.5% tile, 2.5% top | tile 0.14%; top not judged | R04 |
| register fanout after cloning | at most 24 sinks | not met: 39 tile registers above 24, cloning not in the stage order | R04 |
| block latency and skew at port registers | sign-off limits | tile port skew 13.9 ps | R04 |
| cells, planned | tile 26,000, top 17,000 | tile 13,629, top 24,475 (synthesis) | R01 |

The figures come from the run records in `runs/`; the benches' figures come
from `signoff run --only lock,design,bench` on each level.

## Building and testing

The project needs these tools, installed on the machine: the sign-off command
`signoff`, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.
`signoff` is the project's sign-off; the project writes no copy of its
checks.

The test command, which `.ci/run` calls:

    make test

It runs the benches, coverage and mutants of both levels, the tile flow
through placement, the tile's routing and views (the top is synthesized
against them), the top's synthesis, `signoff run --early` on both levels and
the floorplan and scan check, and ends with a line `N passed, N failed`.
It takes about 30 minutes on four cores, half of it the tile's detailed
routing.

Other targets: `make place-tile`, `make final-tile gds-tile views-tile`,
`make place-top`, `make check-floorplan-top`, `make bench`, `make early`, and
the project's own checks `make check-scan-tile check-scan-top check-reset
check-fanout-tile check-slvt check-balance check-scripts-selftest`. The
tile's sign-off is `signoff run signoff/agu_tile.toml`. `build/` holds every
generated file and is never committed.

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
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run table and records |
