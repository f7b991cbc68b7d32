Integration top on the hand-off views
=====================================

The integration top (``integration_top``, tests/integration/top.v) places
``adana_mtk`` once, as the chip would, from its hand-off views alone: the
abstract ``views/adana_mtk.lef`` and the timing views
``views/adana_mtk_slow_1p08V_125C.lib`` and
``views/adana_mtk_fast_1p32V_m40C.lib``. A register of the kit
(``sg13g2_dfrbpq_1``) drives every west input that the chip times
(``pwr_off_req``, both lanes) and the east input ``rpt_ready``, and one
captures every east output (both tagged lanes, the report stream,
``pwr_rail_on`` and ``pwr_trk_ready``), all on the block's ``clk``. A report
word is captured as valid only in a cycle in which the block saw
``rpt_ready``. ``rst_n`` and ``pwr_good`` go straight from the top's ports to
the block. As the integration note asks for mission mode, ``test_mode``,
``scan_en`` and ``scan_in`` are tied low and ``scan_out`` is left open. The
run below is ``make integration`` on the checkout at ``f6530c3``, whose views
were written in ``565014d``. It took about 5 seconds.

Build
-----

tests/integration/top.tcl runs in the router. It reads the flow platform's
technology and cell LEF, the block's LEF as a macro, and the kit's cell
Liberty with the block's at both corners, links the top, and then:

- makes a die of 3192.00 x 2199.96 um with the block at (100.32, 102.06) um,
  which gives margins of about 100 um on the site and row grid, and cuts the
  rows 5 um around the block;
- places each of the top's 214 ports at the die edge level with the block pin
  of the same name, with that pin's shape;
- lays Metal1 rails and a TopMetal1 pair of VDD_AO and VSS (10 um wide, 10 um
  apart) in each side margin, and TopMetal1 under the block's VDD_AO and VSS
  straps where these cross the north and south margins;
- draws the chip's TopMetal2 straps from the south to the north die edge over
  the taps that the integration note lists (section Taps and static drop), at
  the tap's width, and a TopMetal2 strap over each side-margin TopMetal1 strap,
  with TopVia2 arrays wherever a strap covers a TopMetal1 shape of its net;
- places every register beside the block pin that it joins, legalizes them,
  gives each tie load its own tie cell, builds the clock tree, and routes
  globally and in detail on Metal2 to Metal5.

TopMetal2 runs east to west in the technology, so the grid generator can
only draw horizontal straps on it. The north to south straps are therefore
drawn as wires from the via rule of the technology. Hold is not repaired, so
the timing sessions judge the views as they are (see Clock).

Checks
------

================================ ============================================
Check                            Result
================================ ============================================
link                             215 instances, every block pin joined but
                                 ``scan_out``
taps                             16 of 16 lie wholly under a strap of their
                                 net and hold a via array (5 x 10 cuts, or
                                 5 x 8 on the 16 um VDD_AO taps)
supply connectivity              VDD_AO, VDD_TRK and VSS each in one piece
TM2.bR, measured                 12 TopMetal2 lines, closest wide pair 10.00
                                 um apart (side-margin pair), none under 5 um
router violations                0 after detailed routing, 0 antenna faults
                                 (3 diodes added by the router)
endpoints with a timed path      424 of 424 at each corner
================================ ============================================

The tap check does not take the straps from the LEF: they stand where the
integration note puts the taps, so a LEF whose tap lies elsewhere leaves that
tap without a strap. The VDD_TRK and VSS straps over the block keep the taps'
10 um apart over the whole die height.

Timing
------

tests/integration/timing.tcl times the routed top in one session a corner,
on the router's extraction with the kit's rules and the top's own SDC
(tests/integration/top.sdc). The SDC sets ``clk`` at 7.843 ns (127.5 MHz),
0.25 ns of setup and 0.05 ns of hold uncertainty, the block's 5% derates,
and a ``sg13g2_buf_4`` on the inputs with 20 fF on the outputs. It sets no
budget at the block's pins: the block's input and output budgets are inside
its Liberty arcs. The top's own ports take the block's lane budgets, counted
from the clock at a register on their side, except that their least input
delay is 0.6 ns: the timer gives a reference pin no common path with the
capturing register, so the 5% derates count over the whole 3.9 ns tree, and
with 0.1 ns these inputs missed hold by 0.34 ns at slow. ``rst_n`` and ``pwr_good`` are
bound to 1.0 ns from port to block pin, without a hold check.

=================== ================== ================== ================== ==================
Path group          Setup, slow        Hold, slow         Setup, fast        Hold, fast
=================== ================== ================== ================== ==================
register -> block   +2.566 (ev1_valid) +1.015 (rpt_ready) +5.834 (ev1_valid) +0.359 (rpt_ready)
block -> register   +3.847             +0.285             +6.247             +0.052
                    (tag1_data[2])     (rpt_data[17])     (tag1_data[2])     (rpt_data[17])
rst_n, pwr_good     +0.952 (rst_n)     none               +0.981 (rst_n)     none
port -> register    +3.850             +0.159             +4.223             +0.383
register -> port    +3.585             +0.243             +3.886             +0.064
=================== ================== ================== ================== ==================

Slacks are in ns, with the worst endpoint's block pin in brackets. Setup at
slow and hold at fast are the pass figures, and both corners meet both
checks. The thinnest figure is the hold of the block's outputs at fast::

    0.071    0.071 ^ u_mtk/clk (adana_mtk)
    1.657    1.728 v u_mtk/rpt_data[17] (adana_mtk)
    1.644    1.644   clock network delay (propagated)
    0.050    1.694   clock uncertainty
   -0.018    1.676   library hold time
             0.052   slack (MET)

Clock
-----

The tree builder delays the top's registers by the block's insertion delay.
On its own estimates the registers stood at 4.14 ns at slow, the block's pin
plus the ``max_clock_tree_path`` arc of the block's Liberty (3.93 ns at slow
and 1.88 ns at fast at zero slew, the latest register in the block), so that
arc is the one it balances to. It built 90 buffers in 29 levels: the block's clock pin is reached
through one buffer and the registers through a chain.

============================== ===================== =====================
Late arrival (ns)              Slow                  Fast
============================== ===================== =====================
block clock pin                0.194                 0.081
top registers                  3.817 to 3.942        1.639 to 1.652
block register mean, from the  3.73                  1.67
views (pin + mean x 1.05)
============================== ===================== =====================

The block's mean comes from the header of views/adana_mtk_func.sdc (3.37 ns
at slow and 1.51 ns at fast without derates), from which the block's port
budgets count. On the routed wires the top's registers land 0.13 ns after
that mean at slow and 0.03 ns before it at fast, which is what the
integration note asks for (section Clock).

The estimates before detailed routing read the chain later, and a hold repair
on them would have delayed every block output:

========================== =========================== ========================
Stage (both corners)       Worst hold of the top       Hold repair it asks for
========================== =========================== ========================
clock tree, placement      -0.23 ns (block outputs)    119 cells out of the
estimates                                              block
global routes              -0.05 ns                    268 out of the block
routed, extracted, one     +0.052 ns (fast)            none
corner a session
========================== =========================== ========================

On the same routed database the register clock of ``tag0_valid_reg`` read
4.345 ns at slow on placement estimates, 4.025 ns on global routes and
3.836 ns extracted. The repairs of the first two rows were tried and taken
out of the script. Both also put 68 cells on the top's own inputs, which then
had a least input delay of 0.1 ns.

Warnings
--------

==================================== =====================================================
Warning                              Meaning and action
==================================== =====================================================
PSM-9098 on VDD_AO and VSS (build)   The grid generator checks each net when it ends, before
                                     the TopMetal2 straps join the block's taps to the
                                     margins' rails, so the block's pins stand apart then.
                                     The power grid check after the straps reports each of
                                     the three nets connected (PSM-0040). No action.
STA-3793 on scan_in[0..9] (build     Constant inputs of a timing model can switch gates
and both timing sessions)            inside it in a way that the model does not show. The
                                     scan inputs feed only the scan input of the first flop
                                     of each chain, which scan_en at 0 does not select, and
                                     the Liberty was written with scan_en and test_mode at
                                     0. No action.
CTS-0935 (build)                     The clock paths to two sinks differ by 28 cells, the
                                     block's pin against the registers, because the block's
                                     insertion delay is inside its model. The derates count
                                     on the unshared 3.8 ns at slow, which the timing above
                                     includes. The stricter sign-off mode that the message
                                     names is not used.
2 input ports missing                ``rst_n`` and ``pwr_good`` have no input delay on
set_input_delay (timing)             purpose: the note gives them no relation to clk. Their
                                     wire to the block is bound by set_max_delay.
2 unconstrained endpoints (timing)   ``u_mtk/rst_n`` and ``u_mtk/pwr_good``, the ends of
                                     those bounds, which the timer's own count takes for
                                     unconstrained. The script's own count finds a timed
                                     path to them and to every other endpoint.
==================================== =====================================================

Notes on the views
------------------

- The Liberty has no arcs on ``test_mode`` and ``scan_en``, because it was
  written in the func mode with both held at 0, and there is no view of the
  shift mode. A chip that drives these pins from registers, or times scan
  shift at 25 MHz, gets no check from the views.
- ``rst_n`` and ``pwr_good`` carry ``setup_rising`` arcs to clk, in which the
  block's 4.0 ns bound to its synchronizers is not kept. A chip that gives
  them an input delay is held to a clock relation that the note says they do
  not have. Bound by set_max_delay to the block pin, as here, the arcs do not
  count.
- ``max_clock_tree_path`` is the latest register of the block and
  ``min_clock_tree_path`` its earliest memory clock pin, while the port
  budgets count from the mean. The tree builder balances to the first, so
  the chip's registers land near the mean only because the routed chain is
  faster than the builder's estimate. The output hold budget (0.0 ns from
  the mean) then leaves 0.052 ns at fast, and a chip tree 0.06 ns later would
  miss it.

Bad inputs
----------

``make integration-bad`` makes two faulty copies of the views
(tests/integration/make_bad.py) and requires that each fails for its own
reason:

============================== ======================================================
Bad input                      Message
============================== ======================================================
south VDD_TRK tap at 1135.52   ``integration: 1 of 16 taps have no strap``
um moved 40 um west in the LEF
slow Liberty without the setup ``endpoints without a timed path: 1 (u_mtk/ev0_data[5])``
arc of ``ev0_data[5]``
============================== ======================================================

The tap report of the first case lists the moved tap as
``VDD_TRK 1195.84 102.06 1215.84 112.06 strap no via no``.

Not checked
-----------

The top's GDS was not written, so neither DRC nor LVS ran on it; metal
density, which the router does not check, is open too. No static drop was
worked out for the chip's straps, and the UPF was not read. Only mission mode
was timed.
