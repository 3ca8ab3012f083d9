Clock wires round the macros
============================

Run ``clock_macros`` is the frozen RTL (commit ``a385076``) on the floorplan of
``route_gains``, rebuilt from synthesis on a new build machine. Through global route it
repeated ``route_gains`` exactly (setup -0.70 ns, TNS -5.57 ns, hold -0.21 ns, no overflow),
so the figures of that run stand for the old clock stage.

Cause
-----

At global route the latest core_clk registers (2.910 ns at the slow corner) were the carrier
pipeline 1 registers around (1,630-1,730, 640-720) um. Their four leaf buffers hung on a branch
buffer at (1,816, 1,198) um, on the other side of track memory 2. The tree builder counts that
wire as 630 um straight across, but the macro blocks Metal1 to Metal4 and the clocks route on
Metal4 and Metal5, so a wire can cross a macro only on Metal5, east to west. Run north to south,
it goes round the nearer end of the macro: about 1,150 um, and 0.87 ns from branch to leaf
(2.036 to 2.906 ns). The next latest (2.66 ns) were the lane 2 pointer and monitor registers in
the channel between elastic buffers 2 and 3, fed from below buffer 2 in the same way. A scan of
the tree database found more than 60 clock buffers (leaves, branches and SRAM clock buffers)
whose input wire must go round a macro.

Change
------

``flow/cts.tcl`` measures a clock wire as the router must lay it: Manhattan distance, plus a
detour round the nearer end of any macro that the wire would cross north to south. The far-leaf
step now moves any clock buffer whose input wire crosses a macro, as well as any leaf more than
0.15 ns after its tree's mean, to the nearest net of the same tree (outside its own subtree)
that is driven no later and at most 0.15 ns earlier and is at most half as far away by that
measure; higher buffers move first. The SRAM clock buffers choose their feed by the same
distance. 53 buffers moved.

Results
-------

Stage clock reports (estimates: placement parasitics after the tree, global-route parasitics at
the end of stage 5_1), core_clk over its 6,451 registers:

===========================  ==============  ==============
                             route_gains     clock_macros
===========================  ==============  ==============
after the tree, skew slow    0.376 ns        0.399 ns
after the tree, latest slow  2.700 ns        2.736 ns
global route, skew slow      0.989 ns        0.720 ns
global route, latest slow    2.910 ns        2.645 ns
global route, skew fast      0.765 ns        0.541 ns
setup WNS / TNS, slow        -0.70 / -5.57   -0.56 / -7.79
hold WNS                     -0.21 ns        +0.04 ns
lane clock skew, worst       0.345 ns        0.313 ns
overflow                     0               0
===========================  ==============  ==============

The latest arrival now meets 2.7 ns on the global-route estimate; the skew (0.720 ns against
0.6 ns) does not. 58 clock buffers still crossed a macro, where no net of the right arrival lay
nearer: the lane 2 registers in the buffer 2/3 channel, leaves of both pipelines, the lane write
trees of buffers 0 to 3, and four SRAM clock buffers. Their registers were the latest of the
core tree (2.64 ns, leaves in the buffer 2/3 channel hung on branches below buffer 2).

Channel buffers
---------------

A second step gives such leaves, up to six at a time, a buffer of their own at the macro's end
beside their channel, fed from a net of the tree driven 0.10 to 0.35 ns before their old
branch. The first version took the nearer end of the macro, which for the elastic buffers is
their west end on the core edge, with no room for a buffer, so only 5 buffers for 21 leaves
were made and the core skew stayed at 0.718 ns (``cts_v3``). With the end chosen among those
with room (``cts_v4``), 7 buffers took 31 leaves:

===========================  ==============  ==============
global route, slow corner    clock_macros    cts_v4
===========================  ==============  ==============
core_clk skew                0.720 ns        0.459 ns
core_clk latest              2.645 ns        2.378 ns
core_clk skew, fast          0.541 ns        0.285 ns
lane clock skew, worst       0.313 ns        0.334 ns
setup WNS / TNS              -0.56 / -7.79   -0.72 / -8.97
hold WNS                     +0.04 ns        +0.04 ns
overflow                     0               0
===========================  ==============  ==============

Both core_clk targets are met on the global-route estimate with the channel buffers. Setup is
0.16 ns worse at global route; it is left to the post-route repair. The channel buffers entered
``flow/cts.tcl`` after the detailed route of ``clock_macros`` had started, so the routed
database and the sign-off run of this session have the tree without them (commit
``df34c66``); the tree with them has been taken only to global route.

Detailed route
--------------

Detailed routing of this database started with ten router passes (``flow/detail_route.tcl``);
its record follows in the sign-off run's record.
