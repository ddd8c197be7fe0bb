# Lupine-AGU

Lupine-AGU is the buffer address unit of a GPU compute unit's load-store
pipeline. Each cycle it takes one wave instruction of 32 lanes, computes every
lane's byte address from a 128-bit buffer descriptor (base, stride, record
count, swizzle), checks it against the buffer's bounds, merges lanes that fall
in one 128-byte line and sends the line requests to the L1 data cache. It is
built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as the top partition `agu_top`
with eight hardened address tiles `agu_tile` of four lanes each, two 128 x 64
descriptor-table macros and four 64 x 256 request-queue macros.

![agu_top routed](runs/img/r25_top_final.png)

The figures below come from run record R25, the layout of the current RTL
on the outline fixed at RTL freeze. Its top was built with `make` from
R23's routed database on, through the clock stage, the ECO and a stage that
gives the hold repair's delay cells their smallest size, and its tile is
R21's. Both levels give `SIGNOFF PASS`: the tile `agu_tile` with 27 passed
(its record equal to R20's, run R23), the top `agu_top` with 28 passed,
setup +6.7 ps at SS, hold +5.0 ps at FF and port skew 32.0 ps at SS. Every
own check passes on R25, the clock skew across the hierarchy at 82.9 ps and
the top's utilization at 51.94%. The two sign-off runs come from separate
builds, not from one `make signoff` on an empty build folder. One hand-off
check misses: the top's SS setup view reads the worst output setup slack
2.4 ps below sign-off, on the pessimistic side, against the 2 ps allowed
(`signoff/pending`, integration notes). `runs/signoff.csv` holds R25's
figures. Release 1.2 is still R16's build, of the RTL before the request
queue's change.

The RTL is frozen at commit 29a3877. The outlines are the tile's 73.872 x
57.780 um and the top's 652.320 x 142.560 um, derived in the specification
(Sizes and margins).

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, setup | 1.0 GHz | tile: +22.6 ps; top: +6.7 ps on the tile's views, +0.1 ps flat; routed and extracted | R16 and R23 (tile), R25 |
| hold at SS and FF | met | tile: +6.1 ps at FF; top: +5.0 ps at FF, the worst over the corners, on the tile's views; flat: +6.1 ps at SS, +5.0 ps at FF | R16 and R23 (tile), R25 |
| tile port-to-port latency | at most 9 cycles, same in every format | 4 | tile bench |
| block latency | at most 22 cycles | 11 | top bench, workload |
| throughput | 8 x LANES lanes a cycle | 32 lanes a cycle with LANES = 4 | top bench, workload |
| tile stage balance | within 100 ps of the slowest | 29.1 ps spread, routed | R16 |
| utilization | tile 60%, top 52% | tile 58.6% routed; top 51.94% routed | R06, R25 |
| channels between tiles | at most 10 um | 6.05 um, kept free of cells | R11 |
| SLVT share | at most 35% a level | tile 10.7%, top 2.3%, routed | R16, R25 |
| static IR drop | 0.5% tile, 2.5% top | tile 0.165%; top 2.18% worst rail | R06, R25 |
| register fanout after cloning | at most 24 sinks | every register at most 24 at both levels, routed | R25 |
| routing, DRC and LVS | no violation | both levels clean | R23 (tile), R25 |
| signal slew | 320 ps | top: 287.3 ps at SS | R25 |
| top clock port skew and clock slew | 50 ps, 60 ps at TT | 32.0 ps at SS (27.5 at TT, 28.5 at FF); 49.9 ps at TT | R25 |
| clock skew across the hierarchy (own check) | 100 ps at SS | 82.9 ps at SS | R25 |
| die area | at most 92,995 um2 (652.320 x 142.560 um) | top: 92,995 um2 | R25 |
| top timing views against sign-off | within 2 ps | within 0.7 ps, but SS output setup 2.4 ps pessimistic, fails | R25 |
| cells, planned | tile 26,000, top 17,000 | tile 13,629, top 25,477 (synthesis) | R01, R25 |

The figures come from the run records in `runs/`; the benches' figures come
from `signoff run --only lock,design,bench` on each level.

## Release 1.2

Release 1.2 is the build of R16 (commits d119e08 to 8cecbf1, its top made
with `make` from R14's build from the clock-tree stage on), handed off with
`make handoff handoff-check` on that build: each level's hand-off netlist,
SPEF and SDC, read in a fresh timer, gave the sign-off run's worst slacks
within 0.3 ps. `signoff run --release`, from the project root with the
lock compared, gave `SIGNOFF PASS` on `agu_tile` (28 passed) and
`SIGNOFF PASS` on `agu_top` (30 passed, the record compared with
`runs/signoff.csv`). The project's own flat-timing and clock-tree checks
failed on that build (run record R16, integration notes). Not tagged.

## Release 1.1

Release 1.1 is the build of R14 (`make signoff` on the build of commit
855048a, made from R13's clean build from the routing stage on), handed off
with `make handoff handoff-check` on that build: each level's hand-off
netlist, SPEF and SDC, read in a fresh timer, gave the sign-off run's worst
slacks within 0.3 ps. `signoff run --release` gave `SIGNOFF PASS` on
`agu_tile` (28 passed, with the lock compared) and `SIGNOFF FAIL` (28 passed; failed: slack, record) on
`agu_top`, whose open items are those of `signoff/pending` (setup and the
sign-off record). The hand-off views of the top describe the best routed
database, not a signed-off one. Release 1.0 was R13's build.

## Building and testing

The project needs these tools, installed on the machine: the sign-off command
`signoff`, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform,
OpenROAD, OpenSTA (`sta`), Yosys with `read_slang`, Verilator, Icarus Verilog
and KLayout. `signoff` is the project's sign-off; the project writes no copy
of its checks.

The test command, which `.ci/run` calls:

    make test

It runs the benches, coverage and mutants of both levels, the four-state
reset simulation, the own checks' bad-input cases and the tile's flow through
placement. The tile is not routed in CI. Its abstract and its Liberty for each
corner are written from the placed tile, with estimated parasitics and ideal
clocks, into `build/agu_tile/views_placed/`, and the top is synthesized and
taken through global placement against them. The top's global placement stops
on an illegal macro, a supply pin off its net, a constraint that matches
nothing or an unconstrained endpoint. `signoff run --early` then runs on the
tile's placed database and on the top's globally placed one, and the
floorplan and scan check on the placed tile. The command ends with a line
`N passed, N failed`. In the CI run on a clean clone of commit 877eaf6 it
took 964 s (16 min 4 s) on four cores, with 13 steps passed and none failed,
while other runs shared the machine. About six minutes of that are the
benches, coverage and mutants, and four the top's power grid and global
placement.

The routed tile's views in `build/agu_tile/views/` serve only `make signoff`
and `make handoff`, and the top's clock tree refuses to start on the placed
ones. Note that `make test` synthesizes the top again against the placed
views, so a build folder that `make signoff` also uses has its top rebuilt
from synthesis on the next sign-off run. To avoid that, run CI in a clone of
its own.

    make signoff

rebuilds both levels to GDS, runs `signoff run` on the tile and then on the
top, and the project's own checks on the final databases: floorplan and scan
targets, scan shift through every chain, four-state reset, register fanout,
SLVT share, the tile's stage balance, the top's bump feed points, flat timing
of both levels together and the clock tree across the hierarchy. With
`SIGNOFF_FLAGS=--record` both sign-off runs write their figures to
`runs/signoff.csv` instead of comparing them. The targets can be made in
parts, so that the tile's sign-off runs beside the top's build: the tile to
its views (about 20 minutes on eight threads), the top to its views beside
the tile's sign-off run, then the top's sign-off run beside the own checks.
On an empty build folder the top's stages take three and a half to four hours
on eight threads (3 hours 47 minutes in R23, before the delay-cell stage,
which took 19 minutes in R25), most of it in routing, the clock stage and
the ECO, and its sign-off run about 25 to 30 minutes (R23, R25).

    make handoff handoff-check

collects, after `make signoff` and without rebuilding anything, each level's
GDS, LEF, Liberty for each corner, netlist, the sign-off run's SPEF and one
self-contained SDC a mode in `build/handoff/`, with the stage-balance and
fanout reports, whose first line says PASS or FAIL. A missing input or a
report that can't be produced stops it. `make handoff-check` times the
hand-off netlist, SPEF and SDC of each level in a fresh `sta` session with
only the kit's Liberty (the sequential cells from the hand-off's copy, whose
clock gates stay clocked in the shift mode), the SRAM models and the tile's
views, and fails where its worst setup or hold slack differs from the
sign-off run's by more than 2 ps. It then times the top's SS and FF views
alone in a wrapper against the port budgets, each corner's hold view and
setup view (`agu_top_SS_late.lib`) read as the minimum and maximum
libraries, and compares them with the netlist's port paths and the sign-off
run's output figures, again within 2 ps. The Lupine-AGU integration notes
describe the views for the chip team.

Other targets: `make place-tile`, `make views-placed-tile`, `make final-tile gds-tile views-tile`,
`make gplace-top`, `make place-top`, `make route-top`, `make clock-eco-top` (the clock tree
balanced again on extracted parasitics), `make eco-top` (repair on extracted
parasitics, in two rounds, with unneeded hold buffers taken out), `make route-fix-top` (the nets that the ECO's
routing left markers on, routed again; the final database is written from
it),
`make gds-top views-top`, `make bench`,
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
| `doc/integration.rst` | outline, pins, power, clocks, resets, scan, budgets and views for chip integration |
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
