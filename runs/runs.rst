Runs
====

One row for each run that decided something. Slacks are the worst at SS with
the functional constraints, ideal clocks and placement parasitics unless the
row says otherwise. Area is standard-cell area of the level's own logic.

=====  ==========  ===============  ========  ========  =========  ========  =====  ===========
run    level       stage reached    WNS ps    TNS ps    hold ps    overflow  DRC    area um2
=====  ==========  ===============  ========  ========  =========  ========  =====  ===========
R01    agu_tile    synthesis        n/a       n/a       n/a        n/a       n/a    1,898
R01    agu_top     synthesis        n/a       n/a       n/a        n/a       n/a    3,936
R02    agu_tile    placement        0 (+50)   0         -2.5 (FF)  n/a       n/a    2,053
R03    agu_top     placement        0 (+45)   0         1.8        n/a       n/a    4,322
R03    agu_top     global route     -87.7     -113.3    2.4        0         n/a    4,322
R04    agu_tile    sign-off         0 (+20)   0         8.6 (FF)   0         0      2,247
R05    agu_top     placement        0 (+103)  0         7.9        n/a       n/a    5,000
R05    agu_top     global route     -208.3    -4,233.5  8.3        0         n/a    5,000
R06    agu_tile    sign-off         0 (+23)   0         6.1 (FF)   0         0      2,339
R07    agu_top     placement        0 (+102)  0         7.9        n/a       n/a    5,227
R07    agu_top     global route     -418.8    -35,051   8.2        99        n/a    5,227
R08    agu_top     clock tree       -13.9     n/a       -124.1     n/a       n/a    n/a
R08    agu_top     global route     -293.0    -104,831  n/a        12,360    n/a    n/a
R09 A  agu_top     placement        0 (+103)  0         7.9        3         n/a    5,224
R09 A  agu_top     clock tree       -47.2     -1,358    9.7        n/a       n/a    n/a
R09 A  agu_top     global route     -263.2    -17,698   n/a        1,567     n/a    n/a
R09 C  agu_top     placement        0 (+100)  0         7.9        28        n/a    5,240
R09 C  agu_top     clock tree       -1.1      -1.1      9.5        n/a       n/a    n/a
R09 C  agu_top     global route     -266.3    -27,251   n/a        2,789     n/a    n/a
R09 C  agu_top     repair at GR     -130.9    -781      -11.2      2,789     n/a    n/a
R09 C  agu_top     sign-off         -126.7    -1,216    -6.5 (FF)  2,789     94     n/a
R10 A  agu_top     placement        0 (+105)  0         4.9        0         n/a    5,224
R10 A  agu_top     global route 5   -242.9    -13,017   n/a        157       n/a    n/a
R10 B  agu_top     placement        0 (+104)  0         4.4        0         n/a    5,222
R10 B  agu_top     clock tree       -48.9     -319      9.7        n/a       n/a    n/a
R10 B  agu_top     global route 5   -182.5    -11,362   n/a        56        n/a    n/a
R10 B  agu_top     global route     -143.2    -7,270    n/a        0         n/a    n/a
R10 B  agu_top     repair at GR     -383.6    -40,680   -33.7      0         n/a    n/a
R10 B  agu_top     sign-off         -149.2    -9,339    5.4 (FF)   0         0      6,547
R11    agu_top     placement        0 (+104)  0         8.0        0         n/a    5,243
R11    agu_top     clock tree       0 (+21)   0         9.8        n/a       n/a    n/a
R11    agu_top     global route     -114.3    -2,123    n/a        0         n/a    n/a
R11    agu_top     repair at GR     -148.1    -5,344    -9.7       0         n/a    n/a
R11    agu_top     ECO, 1st round   -65.1     -463      -5.2       n/a       196    n/a
R11    agu_top     sign-off         -36.1     -897      -2.0 (FF)  0         0      6,711
R12    agu_top     ECO, 1st round   -74.1     -519      -3.0       n/a       304    n/a
R12    agu_top     sign-off         -31.4     -775      -5.3 (FF)  0         0      6,524
R13    agu_tile    sign-off         +22.6     0         +6.1 (FF)  0         0      2,339
R13    agu_top     tree stage       -12.8     -143      6.3        n/a       n/a    n/a
R13    agu_top     repair at GR     -362.4    -19,767   -21.1      0         n/a    n/a
R13    agu_top     ECO, 2nd round   -4.8      -5        -3.7       n/a       0      n/a
R13    agu_top     ECO, 3rd round   -4.8      -5        5.1        n/a       0      n/a
R13    agu_top     sign-off         -23.6     -225      5.1 (FF)   0         0      6,572
R14    agu_top     repair at GR     -362.4    -19,767   -21.1      0         n/a    n/a
R14    agu_top     ECO, 2nd round   -59.7     -302      4.5        n/a       0      n/a
R14    agu_top     ECO, 3rd round   -59.7     -302      5.1        n/a       0      n/a
R14b   agu_top     ECO, 2nd round   -61.2     -307      4.9        n/a       0      n/a
R14    agu_tile    sign-off         +22.6     0         +6.1 (FF)  0         0      2,339
R14    agu_top     sign-off         -59.7     -302      5.2 (FF)   0         0      6,504
R15a   agu_top     clock stage      n/a       n/a       n/a        n/a       n/a    n/a
R15    agu_top     ECO, 2nd round   -68.9     -164      -5.4       n/a       558    n/a
R15    agu_top     ECO, 3rd round   -68.9     -164      5.1        n/a       558    n/a
R15    agu_top     route fix        n/a       n/a       n/a        n/a       237    n/a
R15    agu_tile    sign-off         +22.6     0         +6.1 (FF)  0         0      2,339
R15    agu_top     sign-off         -70.4     -159      4.8 (FF)   0         0      6,562
R16    agu_top     tree stage       0 (+22)   0         7.0        n/a       n/a    n/a
R16    agu_top     repair at GR     -170.9    -7,669    -11.5      0         n/a    n/a
R16    agu_top     ECO, 2nd round   -14.8     -27       4.6        n/a       654    n/a
R16    agu_top     ECO, 3rd round   -14.8     -27       5.0        n/a       654    n/a
R16    agu_top     route fix        n/a       n/a       n/a        n/a       0      n/a
R16    agu_tile    sign-off         +22.6     0         +6.1 (FF)  0         0      2,339
R16    agu_top     1st sign-off     -12.0     -18       -6.2 (FF)  0         0      6,611
R16    agu_top     swap stage       +5.1      0         2.4        n/a       0      n/a
R16    agu_top     sign-off         +5.1      0         +2.4 (FF)  0         0      6,611
R17    agu_top     ECO, 2nd round   -25.2     -88       2.1        n/a       405    n/a
R17    agu_top     ECO, 3rd round   -25.2     -88       5.0        n/a       405    n/a
R17    agu_top     route fix        n/a       n/a       n/a        n/a       92     n/a
R17    agu_top     swap stage       +5.0      0         4.3        n/a       92     n/a
R17    agu_tile    sign-off         +22.6     0         +6.1 (FF)  0         0      2,339
R17    agu_top     sign-off         +5.0      0         +4.3 (FF)  0         0      6,554
R18    agu_top     ECO, 1st round   -71.9     -225      3.4        n/a       261    n/a
R18    agu_top     ECO, 2nd round   -47.9     -176      4.9        n/a       261    n/a
R18    agu_top     ECO, 3rd round   -47.9     -176      5.0        n/a       261    n/a
R18    agu_top     route fix        n/a       n/a       n/a        n/a       0      n/a
R18    agu_top     swap stage       +7.1      0         5.1        n/a       0      n/a
R18    agu_tile    sign-off         +22.6     0         +6.1 (FF)  0         0      2,339
R18    agu_top     sign-off         +7.1      0         +5.2       0         0      6,530
R19    agu_top     ECO, 1st round   -21.2     -127      3.1        n/a       n/a    n/a
R19    agu_top     ECO, 2nd round   -21.4     -28       1.4        n/a       n/a    n/a
R19    agu_top     ECO, 3rd round   -21.4     -28       5.0        n/a       374    n/a
R20    agu_top     ECO, 1st round   -9.5      -36       3.5        n/a       n/a    n/a
R20    agu_top     ECO, 2nd round   -5.8      -17       -0.2       n/a       n/a    n/a
R20    agu_top     ECO, 3rd round   -5.8      -17       5.0        n/a       374    n/a
R20    agu_top     route fix        n/a       n/a       n/a        n/a       0      n/a
R20    agu_top     swap stage       +6.6      0         5.2        n/a       0      n/a
R20    agu_tile    sign-off         +22.6     0         +6.1 (FF)  0         0      2,339
R20    agu_top     sign-off         +6.6      0         +5.2 (FF)  0         0      6,526
R21    agu_tile    sign-off         +22.6     0         +6.1 (FF)  0         0      2,339
R21    agu_top     repair at GR     -152.6    -1,127    -2.3       0         n/a    n/a
R21    agu_top     ECO, 1st round   -88.8     -89       1.2        n/a       n/a    n/a
R21    agu_top     ECO, 2nd round   +1.4      0         4.5        n/a       n/a    n/a
R21    agu_top     ECO, 3rd round   +1.4      0         5.0        n/a       31     n/a
R21    agu_top     route fix        n/a       n/a       n/a        n/a       0      n/a
R21    agu_top     swap stage       +5.1      0         5.0        n/a       0      n/a
R21    agu_top     sign-off         +5.1      0         +5.0 (FF)  0         0      6,737
R22    agu_top     placement        n/a       n/a       n/a        GRT-0229  n/a    n/a
R23    agu_top     placement        0 (+93)   0         8.0        0         n/a    5,390
R23    agu_top     global route     -67.9     -2,733    8.5        0         n/a    5,390
R23    agu_top     repair at GR     -73.2     -881      -3.5       0         n/a    n/a
R23    agu_top     ECO, 1st round   -59.3     -129      2.5        n/a       n/a    n/a
R23    agu_top     ECO, 2nd round   -20.1     -20       4.9        n/a       n/a    n/a
R23    agu_top     ECO, 3rd round   -20.1     -20       5.0        n/a       276    n/a
R23    agu_top     route fix        n/a       n/a       n/a        n/a       0      n/a
R23    agu_top     swap stage       +5.6      0         5.0        n/a       0      n/a
R23    agu_tile    sign-off         +22.6     0         +6.1 (FF)  0         0      2,339
R23    agu_top     sign-off         +5.6      0         +5.0 (FF)  0         0      6,705
R24    agu_top     ECO, 1st round   -121.5    -750      -13.4      n/a       n/a    n/a
R24    agu_top     ECO, 2nd round   -20.1     -34       4.7        n/a       n/a    n/a
R24    agu_top     ECO, 3rd round   -20.1     -34       4.9        n/a       0      n/a
R24    agu_top     route fix        n/a       n/a       n/a        n/a       0      n/a
R24    agu_top     swap stage       +6.6      0         5.0        n/a       0      n/a
R24    agu_top     sign-off         +6.6      0         +4.8 (SS)  0         0      6,679
R25    agu_top     delay cells      -2.4      n/a       4.3        n/a       0      n/a
R25    agu_top     swap stage       +6.7      0         5.0        n/a       0      n/a
R25    agu_top     sign-off         +6.7      0         +5.0 (FF)  0         0      6,610
=====  ==========  ===============  ========  ========  =========  ========  =====  ===========

Records: R01 trial synthesis and the lanes per tile, R02 tile placed at 1.0
GHz, R03 top placed at 1.0 GHz, R04 tile routed and signed off, R05 top with
scan chains on the routed tile's views, R06 tile with register clones, R07
top clock tree, congestion and the run-line select (the last of its four
placements), R08 top clock tree, global route and a sign-off run without
routing, R09 top with the taller south strip, scan order by clock gate and
next-state trees (runs A and C), R10 top with the taller bus channel, spread
placement and the ECO stage (run A at density 0.55, run B the flow's; a
"global route 5" row stopped after five rip-up rounds, the others ran twenty;
the hold figure at repair counts 30 ps of extra margin at the tiles), R11 top
with a slew limit at the tiles' pins, the clock stage after routing, the ECO
in two rounds and the route fix (the ECO row is extracted, its DRC the
router's markers), R12 top built with make from a clean checkout, with the
ECO's hold-buffer trim and touch-up (its ECO row as R11's), R13 with the SRAMs' own clock branch, the tile's views with their derate and port slews, and the ECO extracted every round (the hold figures of its ECO rows count 30 ps of extra margin at the tiles' pins), R14 with the setup uncertainty kept at the tiles' clock pins, slow nets split by the ECO and the clock stage's taps kept off moving branches (built with make from R13's build, from the routing stage on; R14b a trial of the ECO with delay buffers at early-clocked registers, whose third round stopped), R15 with the clock stage's trim rounds (built with make from R14's build, from the clock stage on; R15a a trial of the trim rounds with the split copy at the late pins' centre, stopped after the clock stage; the route-fix row's DRC is the router's markers, which sign-off's DRC deck and LVS did not flag), R16 with the ungated registers' tree grafted onto the clock gates' tree and the threshold-voltage swap stage after the route fix (built with make from R14's build, from the clock-tree stage on; its first sign-off ran before the swap stage existed, and the swap stage's row is its own extraction), R17 with the tiles measured midway in the clock stage and clock buffers in the swap stage (built with make from R16's build, from the clock stage on; its sign-off failed on slew and port skew, and its route-fix and swap rows' DRC is the router's markers, which sign-off's DRC deck and LVS did not flag), R18 built with make from a clean clone, on the tile's views written for hold and with the clock stage's tap rules (the ECO rows' DRC is the ECO routing's markers; the swap stage's row is its own extraction), R19 with the clock stage's late subtrees fed from earlier taps (built with make from R18's build, from the clock stage on; stopped in its route fix, its ECO rows' DRC the ECO routing's markers after the last round), R20 with clock gates' outputs as taps and the SRAMs rounded to their aim (built as R19; its ECO rows' DRC the ECO routing's markers after the last round, the swap stage's row its own extraction), R21 both levels built from a clean clone on an empty build folder with the queue's write buffer of one entry a bank and the top's views written as the tile's (its top's sign-off failed on the die area alone; its ECO rows' DRC the ECO routing's markers after the last round, the swap stage's row its own extraction), R22 the fixed outline on R21's tile and synthesis (stopped in the place stage's global routing on GRT-0229), R23 the fixed outline with the top's placement density at 0.40, the ECO's hold-buffer trim at its own margin and the top's views in hold and setup pairs (R22 and R23 share a record; R23's ECO rows' DRC the ECO routing's markers after the last round, the swap stage's row its own extraction; its top's sign-off failed on port skew), R24 the clock stage with registers moved beside leaves across a tile and the ECO's delay cells made smaller (built with make from R23's routed database, from the clock stage on; its top's sign-off failed only on a pending row left for the clock check it passed), R25 with the delay-cell stage after the route fix (built with make from R24's build, from that stage on; R24 and R25 share a record; the delay-cell row is that stage's result as the swap stage extracted it, the swap stage's row its own extraction). From R08 on, clock-tree and global-route
rows have propagated clocks, and the overflow of a placement row is that of
the place stage's own global route. The
R04 and R06 slacks are from extracted parasitics with propagated clocks; the
regional attempts of R05 that were stopped have no row.
