Shift views and a free scan enable
==================================

The views of 1.1 held mode func only, and both modes held ``scan_en`` by case
analysis, so neither sign-off nor the views timed it against its tester
budget or through its tree to the flops. The asynchronous inputs ``rst_n``
and ``pwr_good`` carried setup arcs to clk although they have no clock
relation. The runs below are on the 1.1 layout (build of run e1, GDS SHA-256
``096e9ac4...``, which ``make views`` wrote again unchanged).

Sign-off in shift
-----------------

The shift constraints of ``c0a847b`` hold ``test_mode`` alone, so
``scan_en`` is timed against its 0.1 to 16.0 ns budget.
``signoff run signoff/adana_mtk.toml -j 4 --only slack`` took 12 minutes and
passed 39 of 39 items (SIGNOFF PARTIAL)::

    setup/shift/slow_1p08V_125C | 14.031 ns (at least 0), scan_en to u_trk/g_vbank[7].u_vbank/read_data[18]$_DFF_PN0_/SCE
    recovery/shift/slow_1p08V_125C | 12.618 ns (at least 0), rst_n to u_trk/g_ibank[5].u_ibank/read_data[56]$_DFF_PN0_/RESET_B
    hold/shift/fast_1p32V_m40C | 0.079354 ns (at least 0), u_trk/u_mbist/bist_addr[5]$_DFFE_PN0P_/Q to u_trk/g_ibank[5].u_ibank/u_sram/u_mem/A_BIST_ADDR[5]

============================ ================= =================
Shift, ns                    ``scan_en`` held  ``scan_en`` free
============================ ================= =================
setup figure, slow           +12.618           +12.618
worst register setup, slow   not read          +14.031 (scan_en)
hold, fast                   +0.079            +0.079
scan_en setup, slow / fast   not timed         +14.031 / +20.048
scan_en hold, slow / fast    not timed         +0.608 / +0.286
============================ ================= =================

The ``scan_en`` tree reaches its last scan enable 9.05 ns after the pin at
slow, through 34 cells, 28 of them of drive strength 1. It was left as the
layout built it.

A second partial run, ``--only sdc,constrained,exceptions,electrical,clocks``,
passed all five checks (20, 19, 3, 19 and 10 items). The timed endpoints rose
from 100,751 to 116,856, the 16,105 scan enables in shift, and the exceptions
fell from 12 to 11, the case analysis on ``scan_en`` that shift no longer
has; ``--only constrained,exceptions --record`` renewed those figures in
runs/signoff.csv. ``--only crossings`` passed 7 of 7 items with ``scan_en``
free in shift.

Views and check-views
---------------------

``make views`` now writes a Liberty view for each mode at each corner, each
in a session of its own, and leaves ``rst_n`` and ``pwr_good`` out of the
views' constraints by a false path, so they get no arc. ``make check-views``
on ``997655c``, against the extraction of the release run of 1.1, passed 9 of
9 checks, with 462 arcs compared in each view and the largest difference
12.6 ps (``pwr_rail_on`` late, func at slow). ``make check-views-bad`` made
each of its nine checks fail on its own fault.

Integration top
---------------

The first timing of the top with registers on the test port failed in two
ways. With one reference register for every south port, the top's own
``scan_out[9]`` port missed hold by 0.000 ns at slow, because the south
registers spread over 2.7 mm of the tree; each south port now counts from its
own register. Then ``scan_in[2]`` missed hold into the block by 0.028 ns at
fast, in func and in shift::

    0.940    clock network delay (propagated)
    1.062 v  u_mtk/scan_in[2] (adana_mtk)
    0.938    1.090   library hold time
            -0.028   slack (VIOLATED)

The top's register was clocked ahead of the block's mean register arrival,
and the block's scan inputs have its largest hold arcs (0.951 ns on
``scan_in[4]`` at fast). A delay cell on each scan input, as a chip's hold
repair would add, gave +0.049 ns. ``make integration`` on ``997655c`` then
met every group in both modes at both corners, with 465 endpoints timed in
each session, and ``make integration-bad`` rejected the moved tap, the func
view without the setup arc of ``ev0_data[5]`` and the shift view without the
setup arc of ``scan_en``.

Not checked
-----------

The whole sign-off was not run on the new constraints and views; its
rebuilt check will compare the committed views with those of the next run.
Capture at 127.5 MHz is not timed. The top's hold was not repaired by a tool,
and its GDS was not written.
