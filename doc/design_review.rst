Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix taken into
the specification (or the reason for none) and the test or run that covers
it. Rows R1 to R14 come from the first round on the plan, rows S1 to S4 from a
second round, rows T1 to T6 from the review of the layout plan of release
1.1 (clock trunk, local ties, layout margins and fill), rows T7 to T12 from
a review of the fill as built, by a reviewer who had no part in it, and rows U1
to U5 from the review of the plan of release 1.2 (decap, spare cells, views of
both modes), and row V1 from the kit's DRC decks run in deep mode on cut-outs
of release 1.2's GDS. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A centre moved by the velocity shifted right by k truncates any step
       under 8192 px a period to 0 at k = 17, and a velocity of -1 moves the
       centre out of a 4 px gate within 64 cycles.
     - high
     - The centre is an accumulator with fraction bits below 8.4, the
       velocity is added every cycle, the gate compares the 12-bit position,
       and the position saturates at the frame edges.
     - bench ``track``: markers at +1, -1, -0.25 and +20 px a period at the
       smallest REPORT_K, checked against the bench reference.
   * - R2
     - The four pixels of a group fire 0, 6, 15 and 30 us apart. Storing
       every ON time makes the next blink measure 970 us for a 1000 us code.
     - high
     - An ON event within HOLDOFF of the stored time keeps the stored time
       and leaves with code HOLDOFF.
     - bench ``holdoff``: four-event bursts; every first event of a blink is
       tagged and the stored time stays at the first event.
   * - R3
     - With one read slot a bank, uncorrelated ON events on both lanes meet
       in one bank in about 3.1% of ON events.
     - high
     - A lane 1 miss behind a lane 0 miss reads one cycle later and
       classifies at E6. Busy then needs a third miss.
     - reference model busy share (run record of the model), bench
       ``workload`` and ``bankconflict``, Murphi model of one bank.
   * - R4
     - Classifying a net as always-on when it has any PD_AO load makes the
       lanes, the tag net and scan_en unbufferable across PD_TRK.
     - high
     - Nets are classified by their driver. PD_TRK nets are buffered in
       PD_TRK up to their clamp. PD_AO nets with loads in both domains are
       split at the source.
     - crossing report from the routed database, electrical check, E6 to E7
       setup at slow.
   * - R5
     - A pwr_good fall lets E7 and the report slice sample unclamped PD_TRK
       outputs for up to three edges.
     - high
     - Superseded by S1: the clamps and the load block follow one
       synchronous register. The integration note states the lead time.
     - bench ``power`` with pwr_good falling at eight phase offsets and in
       every sequencer state; final-netlist power-cycle simulation.
   * - R6
     - A registered rpt_ready loses or repeats a word at each change of
       backpressure.
     - high
     - rpt_ready drives only the load enables of a two-entry register
       slice.
     - bench ``report``: random rpt_ready, single-cycle drops and
       10,000-cycle holds with a scoreboard and hold assertions.
   * - R7
     - A short pwr_off_req pulse restarts the domain on a falling rail, and
       rst_n dropped the rail together with the clamps.
     - high
     - After lowering pwr_rail_on the sequencer waits for pwr_good low.
       rst_n keeps pwr_rail_on high with the domain clamped, stopped and in
       reset.
     - bench ``power`` with a rail-switch model and pulses of 1 to 600
       cycles; bench ``reset``.
   * - R8
     - A 0 shifted into the pwr_rail_on flop removes VDD_TRK during shift.
     - medium
     - An always-on gate holds pwr_rail_on high while test_mode is high.
     - scan shift simulation through every chain.
   * - R9
     - A marker seen every second period doubles its velocity, and a new
       track takes a false velocity from the cell centre.
     - medium
     - The displacement is divided by the periods between measurements, and
       the first report after seeding sets the velocity to 0.
     - bench ``track``.
   * - R10
     - Seeding on a count equal to the threshold misses merged increments and
       saturated counts.
     - medium
     - Seed at or above the threshold when no slot holds or is being given
       the code, with a pending-code register.
     - bench ``seed``.
   * - R11
     - A row of two interval and two vote banks needs about 2,760 um, more
       than a small outline gives.
     - medium
     - The floorplan script chooses the macro arrangement from the outline.
     - floorplan check in CI.
   * - R12
     - A goal on all untagged events cannot pass, since OFF, time-high and
       configuration words are untagged by design.
     - medium
     - The goal is bench_busy_pct, busy ON events over all ON events.
     - sign-off goals on the workload run.
   * - R13
     - Without a scheme for pwr_good and rst_n, an SDC timing pwr_good as a
       synchronous input would pass.
     - medium
     - The sign-off configuration names pwr_good (synchronizer) and rst_n
       (reset) as crossings, and the SDC bounds them with set_max_delay.
     - sign-off crossings on the netlist.
   * - R14
     - The cell limit lets a netlist of up to 315,000 cells pass the size
       check.
     - low
     - None. The limit is a ceiling. The planned size is corrected from the
       first synthesis.
     - first synthesis count in the run records.
   * - S1
     - pwr_good falls just before an edge. An asynchronous clamp enable
       reaches some AND gates before the edge and others after it, so E7 or
       the report slice captures a mix of real bits and zeros.
     - high
     - The clamp enable and the slice's load block come from one register of
       the sequencer, fed by the two-flop pwr_good synchronizer. pwr_good must
       lead the rail by 40 ns.
     - bench ``power`` (pwr_good at eight phase offsets, every word whole or
       OFF); final-netlist power-cycle simulation.
   * - S2
     - rst_n is pulsed with the rail up. The sequencer waits for a new
       pwr_good rise that never comes, so tracking stays off.
     - high
     - After rst_n a high pwr_good is accepted. A new rise is needed only
       after the sequencer itself lowered pwr_rail_on.
     - bench ``reset`` and ``power``.
   * - S3
     - Only the velocity follows the measurement, so a marker moving 4 px a
       period drifts out of a 6 px gate.
     - high
     - At each measured report the centre moves by the measured mean less
       the centre at the middle of that period.
     - bench ``track``.
   * - S4
     - A deferred read and a new miss meet. If the new miss wins, a later hit
       on the deferred word merges into data that was never read.
     - high
     - The deferred read always takes the slot. A new miss that finds it
       taken is busy, as is any event that relies on that miss.
     - Murphi model of one bank (with the other rule as a failing variant),
       bench ``bankconflict``.
   * - T1
     - The margin targets of 1.1 as sign-off goals: a target missed after
       three attempts either fails the goals check or stands pending, and a
       release run allows nothing open, so the release could not pass.
     - high
     - The margin targets are the project's (specification, section Layout
       margins), measured by its own scripts or read from sign-off's reports,
       and none of them is a sign-off goal. The release passes on the locked
       limits, and a missed margin target stands in the README's open list
       with its attempts.
     - Release run of 1.1; the README's targets table names the run of each
       margin figure.
   * - T2
     - Margins sized to reach the limits themselves. A net repaired to 250 fF
       nominal reads 280 to 294 fF at slow (93% to 98%) against a 90% target,
       a setup aim of 0.45 ns leaves +0.002 ns at sign-off on the worst
       correlated endpoint, and a hold aim of 0.05 ns leaves about +0.001 ns
       after the router's 49 ps hold gap.
     - high
     - The ECO stage repairs setup and limits on sign-off's slow capacitance
       (1.12) and hold on the nominal one. Its aims are the targets plus the
       measured gaps: setup 0.10 + 0.009 ns, hold 0.05 + 0.049 ns, and 14.3%
       of each capacitance and slew limit on the scaled capacitance (23.5% on
       the nominal, with the fill term). Timing is read again after the last
       limit pass.
     - Correlation run on the 1.1 layout; sign-off's slack check and
       ``make limit-ratio``.
   * - T3
     - Fill at minimum spacing beside the Metal5 clock trunk adds about
       112 fF (estimate) and moves the east column about +0.08 ns at fast,
       which takes the bypass hold into E7 from +0.12 to about +0.04 ns.
       Checking only the worst 100 endpoints misses the isolated long wires,
       which gain most from fill, and uniform Metal5 fill can pass the 60%
       maximum.
     - high
     - Fill only the layers and windows that are short, keep it at least
       2.5 um from every clock net, and measure every endpoint, the register
       clock spread, the memory lead and the port registers' hold on an
       extraction that includes the fill.
     - Timing and clock report on the filled extraction; the density report
       of each layer against its minimum and maximum.
   * - T4
     - Fill up to the block edge: chip wires at minimum spacing outside the
       LEF obstruction sit 1.64 um from TopMetal1 fill (3 um required) and
       0.21 um from Metal2 fill (0.42 um required). The block's DRC passes
       and the chip's fails.
     - high
     - Fill keeps inside the outline by 3 um on TopMetal1, 0.42 um on Metal1
       to Metal5 and 1.1 um on Activ and GatPoly, and the integration note
       states it.
     - The fill step's report of its edge clearance; the integration top's
       DRC around the block if it is run.
   * - T5
     - The density report read only the global table, and the kit's
       800 x 800 um window rules were never read. Metal2 needs about 1 mm2
       of fill outside the macros (estimate).
     - low
     - The density check reads the window rules too, and a first fill trial
       measures Metal2.
     - ``make density`` with its window table; the first fill trial.
   * - T6
     - The plan called the ECO stage's cell views faster than sign-off's,
       which the records contradict; the capacitance margin touched tools/
       and flow/ in one change; a record and a release in one checkout would
       release against an uncommitted record; trial t7's spread was quoted
       as 0.224 ns.
     - low
     - The ECO stage reads sign-off's cell views, so the wording is moot.
       Changes under tools/ go in commits of their own. The record run is
       committed and the release runs on a fresh clone of a later commit.
       The spread is 0.226 ns.
     - Commit history; release record of 1.1.
   * - T7
     - Fill lies directly over and under clock wires: the keep-out held only
       on the clock wire's own layer, and 2,319 Metal2 pieces ran under
       Metal3 clock wires (up to 9,085 Metal4 pieces beside Metal3 ones),
       where floating fill couples a clock to its neighbours.
     - high
     - The keep-out of the layers just above and below counts as an obstacle
       too, so no fill lies within 2.5 um of a clock wire on its own layer or
       the next ones; the clock port's net, which the DEF marks as a signal,
       is a clock net for the fill.
     - Fill step of the corrected flow; ``make density`` and ``make
       fill-timing`` on its GDS; the kit's DRC with the extra rules on a
       window.
   * - T8
     - Metal1 had no clock keep-out, because the clock nets' Via1 pads come
       in as via cells: 3,475 Metal1 pieces lay within 2.5 um of a clock
       via pad.
     - low
     - Covered by T7: the Metal2 clock keep-out, which holds every Via1 pad,
       is an obstacle of Metal1.
     - As T7.
   * - T9
     - Fill inside the openings that the LEF obstruction leaves around the
       edge pins (29 on Metal2, 59 on Metal3): chip metal beside a pin then
       meets the fill at less than 0.42 um.
     - high
     - Fill keeps its margin from each signal pin grown by the 0.6 um of its
       opening.
     - Fill step of the corrected flow; the opening overlap count.
   * - T10
     - The density windows stand on one 400 um grid from the block's corner,
       and the chip's windows fall elsewhere: at 40 um offsets the lowest
       800 um window of Metal2 reads 26.67% against 29.09% on the grid.
     - low
     - The density check now also measures every 800 um window at each
       40 um offset inside the outline and holds it to the kit's window
       range. On the corrected fill, which passed the kit's deck, Metal4
       read 23.98% in the window at (2000, 640) um between the macro rows,
       and the check failed it. Metal4 now takes solid fill like Metal2 and
       Metal3 (lowest window at any offset 32.97%). The scan steps by 40 um,
       so a window between two steps is not measured.
     - ``make density`` on the corrected fill (fails) and on the fill with
       solid Metal4 (passes).
   * - T11
     - Grounded fill bounds setup and the limits, but not hold: the worst
       hold case is the data path without fill against a capture clock
       with it.
     - low
     - Documents call the grounded extraction the bound for setup and
       limits. Hold at fast is +0.079 ns without and +0.099 ns with the
       solid Metal4 fill (+0.095 ns with the rectangles), and the register
       clock mean moves 7 ps at slow.
     - ``make fill-timing``.
   * - T12
     - The fill's DRC rested on one window and on a record run that had not
       run yet; the kit's extra rules hold every fill rule.
     - low
     - Sign-off's drc check ran the kit's main and extra rules on the whole
       filled GDS: in the record run of 1.1 on the corrected fill, and by
       ``signoff run --only drc`` on the GDS with solid Metal4 fill
       (SHA-256 ``096e9ac4...``, the release's), both with no marker.
     - Record run of ``2e6094b``; the drc run drc_s4 (runs/release_1.1.rst).
   * - U1
     - Decap placed at the route stage never reaches the signed-off layout:
       the ECO stage's remove_fillers deletes every CORE SPACER that is not
       locked, the kit's decap cells are CORE SPACER, and the ECO refills
       with fill cells only. Decap added at the ECO refill instead stands
       after routing, where its Metal1 supply shapes (45.5% of decap_8
       against 11.6% of fill_8) can break spacing to routed wires. No check
       counts decap.
     - high
     - Decap is placed before detailed routing, locked, and kept by every
       later stage: the ECO stage removes fill cells by name only and repairs
       around the decap. Placed unlocked, the routed repair took it for
       fillers and undid its setup round (setup stayed at -1.22 ns). Each
       free span keeps 8 sites for the ECO repair. The route check counts
       decap per domain on the ECO DEF and fails below the specification's
       amount.
     - ``make check-route`` and ``check-route-bad`` (f6: 0.819 mm2 in
       PD_TRK, 0.369 mm2 in PD_AO); ``make decap-probe`` (no marker);
       sign-off drc with the extra rules and lvs of run s1 (passed on f4)
       and of the record run of 1.2 (passed on f6's GDS).
       The ECO stage also removes decap that the routed repair lays after
       detailed routing (158 cells on f4).
   * - U2
     - A spare flop fails the project's own scan checks: every reset flop of
       the kit is listed as a plain twin, so the floorplan check fails "every
       flop is a scan flop", a scan twin fails "every scan flop in a chain"
       and gate-scan, and a spare inserted before the scan swap is swapped
       and stitched.
     - high
     - Spare flops are a class of their own outside the scan target, added
       as plain flops after the stitch. The floorplan check and gate-scan
       read the spare table: every other flop is a scan flop on a chain,
       every spare flop is plain, on no chain, tied low in its own domain
       and unloaded.
     - ``make check-floorplan-bad`` (a spare in a chain, a functional flop
       left plain), ``make gate-scan-bad``, ``make check-spares-bad``; on
       the 1.2 layout 242 spare flops pass both checks.
   * - U3
     - The view rule "a pin that the mode holds constant has no arc" leaves
       scan_en and test_mode with no arc in any view, since both SDCs held
       them by case analysis: scan_en's 16.0 ns tester budget is void and
       its tree to 16,105 flops is never timed. check-views skipped setup
       on the asynchronous inputs, and the integration top tied the scan
       pins.
     - medium
     - The shift constraints hold only test_mode, which is static. scan_en
       is timed against its budget in sign-off and has arcs in the shift
       views. check-views fails on any arc on rst_n or pwr_good, on an arc
       on a constant pin and on a missing scan arc in the shift view. The
       integration top drives scan_in and scan_en from its registers and
       captures scan_out.
     - Sign-off slack in shift (record run of 1.2: ``scan_en`` +13.80 ns
       setup at slow, +0.27 ns hold at fast); ``make check-views-bad``; the
       integration top in shift at both corners.
   * - U4
     - The fill attempt assumed a few long nets, but the worst path with fill
       has 30 cells, 0.06 ns of wire and a 174 um longest wire, and loses
       0.101 ns, and 31,583 to 33,616 of 50,377 endpoints lose over 10 ps. A
       keep-off round critical nets cannot recover a loss spread over cell
       loads.
     - low
     - Diagnosis first, with the fill timing script: the endpoints under
       +0.10 ns with fill and the nets that they pass. A keep-off goes ahead
       only if the loss is concentrated.
     - Fill timing record of 1.2: on 1.1 one endpoint under the margin, 71.5%
       of its loss on one net; on 1.2 the guard of 626 nets took setup with
       fill from +0.042 to +0.121 ns.
   * - U5
     - The plan of 1.2 named review rows that did not yet exist.
     - low
     - Rows U1 to U5.
     - This table.
   * - V1
     - The rows of PD_AO and PD_TRK stood 1.92 um apart at PD_TRK's west and
       east edges, and a cell's n-well reaches 0.24 to 0.3 um past its sides,
       so the n-wells of VDD_AO and VDD_TRK stood 1.44 um apart, under the
       1.8 um of the kit's rule NW.b1. Sign-off's drc check passed release
       1.2's GDS; the kit's main deck in deep mode on cut-outs of it finds
       NW.b1 at 178 places on the west edge and 209 on the east edge.
     - high
     - The columns' rows stop 2.88 um short of the PD_TRK rows (at least
       2.28 um between the n-wells); beside the south band they reach the
       band's rows, whose n-wells are on the same net (specification,
       section Floorplan).
     - ``make drc-cut`` (the kit's main and maximal decks in deep mode on
       cut-outs along the domain edges) and ``make drc-cut-bad`` (the same
       cut-outs with the rows 1.92 um apart), both in CI; run f7
       (run record "N-well gap at the domain edges").
