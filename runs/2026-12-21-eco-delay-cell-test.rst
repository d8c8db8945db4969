The ECO's delay-cell branch, run
================================

The routed top's slew ECO (``flow/simd_array/eco.tcl``) sizes every driver
whose net breaks the slew limit less its margin (300 ps). A delay cell
(HB) comes in one drive only, so for one the ECO puts a buffer beside it
that takes over its wire. No release layout had a delay cell over 300 ps,
so that branch had never run.

``make eco-delay-cell-test`` (``d9e7da9``) runs the ECO stage
on the working build's routed top (``5_route.odb`` of release 1.0.3's
layout) with the target cut to 100 ps (``ECO_SLEW_TARGET``, which the
flow's own stage never sets), into ``build/tests/eco_delay_cell/``. The
slowest delay cell output on that layout is ``hold10434/Y`` at 102.4 ps.
It took 146 s on 8 threads::

    eco: 4063 pins over 100 ps before
    eco: hold10434 (HB1xp67_ASAP7_75t_L) drives its wire through eco_buffer26602 for hold10434/Y
    eco: 12 cells sized for setup under 40 ps
    eco: 1547 cells sized up or buffered, 4196 nets routed again
    figure router_violations 0
    eco: 1372 pins over 100 ps after
    PASS eco delay cells: buffered and routed without a marker at 100 ps

The buffer joined the hub's region (``regions: ECO buffers: hub 1``), the
cell count rose by one (26,642), and the stage's timing after it read
setup +20.0 ps and hold +6.6 ps. Of the 4,063 pins, 1,372 stay over 100 ps:
most drivers are at their largest size at such a target, which the test
does not judge.

With the target at 300 ps (``make eco-delay-cell-test
ECO_TEST_SLEW_PS=300``) no delay cell is over it, and the test fails as it
must::

    FAIL eco delay cells: no delay cell was buffered at 300 ps

The hook changed ``flow/simd_array/eco.tcl``, an input of the ECO stage;
the working build's top rebuilt from it gave the same final DEF and netlist
as release 1.0.3, and so the same GDS.

Not done: the test does not run the sign-off command on the test's
database; it holds the router's own count of markers only.
