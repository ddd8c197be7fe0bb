source flow/common/flow.tcl

# clock tree balanced on the routed database's extracted parasitics
# The tree builder balanced the gated branches against the free ones only
# coarsely (435 to 538 ps at SS by clock gate, as placed), and routing then
# took the clock nets at the centre of the macro row around the bus, up to
# three times their span: the registers there were reached at up to 724 ps
# against a mean of 499 ps, and 12 register clock pins far from their leaf
# buffer saw up to 184 ps of slew at TT (run record R10). This stage measures
# every register's and SRAM's arrival on the routed wires, moves each branch
# towards its aim against the mean, gives far clock pins a buffer of their
# own, and routes the touched nets again. Only the clock tree changes; the
# eco stage after it repairs setup and hold on the new arrivals.

# each round in an openroad session of its own
# With both rounds in one session, the second round's detailed routing
# crashed (signal 11) in four runs out of four, three times at the start of
# its third iteration and once after its twentieth with 2,487 markers left,
# while the same database and global route, written just before that
# routing, routed clean in a fresh session (run record R13).
source flow/agu_top/clock_balance.tcl
for {set round 1} {$round <= $rounds} {incr round} {
    set ::env(CLOCK_ROUND) $round
    exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/agu_top/clock_eco_round.tcl >@ stdout 2>@ stderr
}
read_stage clock_eco_$rounds
write_stage
