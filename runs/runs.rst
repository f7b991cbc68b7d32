Runs
====

Placement rows are timed at the slow corner with ideal clocks. Clock tree and
routing rows use propagated clocks; the routing rows read global-route
estimates unless marked sign-off, which is extracted. Overflow is gcell edges
short of tracks at global routing, DRC the router's violation count. Area is
the design area that the placer reports, macros included.

====================== ========= ========= ========== ========== ======== ===== ============= ==========================
Run                    Stage     WNS (ns)  TNS (ns)   Hold (ns)  Overflow DRC   Area (um2)    Record
====================== ========= ========= ========== ========== ======== ===== ============= ==========================
first synthesis, 16    synthesis -1.53     -1,811     not read   n/a      n/a   3,591,425     synth_first.rst
16 slots, no repair    placement -5.5      -10,216    not read   n/a      n/a   not read      place_first.rst
16 slots, repair       placement +0.07     0          -0.35      n/a      n/a   3,959,946     place_first.rst
12 slots               placement -1.08     -770       -0.38      n/a      n/a   3,632,570     this table
12 slots, local config placement +0.07     0          -0.38      n/a      n/a   3,678,171     this table
first route (a456c69)  global    not read  not read   not read   5,208+   n/a   not read      route_first.rst
settings ports, rows   global    -4.23     -344       not read   18,380   n/a   not read      route_first.rst
flow d3ea538           routed    -1.66     -814       -0.48      0        3,648 3,878,559     route_first.rst
flow d3ea538, sign-off routed    -2.05     not read   -0.07      0        3,648 3,878,559     route_first.rst
flow fd8a194           routed    -4.78     not read   -0.10      0        0     not read      route_first.rst
flow fd8a194, sign-off routed    -1.90     -524       met        0        0     not read      route_first.rst
flow 88b9420           placement -0.16     -0.30      -0.36      n/a      n/a   3,797,383     closure.rst
flow 88b9420           clock     -0.26     -7.87      +0.10      n/a      n/a   not read      closure.rst
flow 88b9420           routed    -1.42     -357       -0.97      see text 0     not read      closure.rst
flow 88b9420, ECO      sign-off  -0.12     -0.72      met        n/a      0     not read      closure.rst
flow 59e6b82           placement -0.16     -0.30      -0.36      n/a      n/a   3,797,383     closure.rst
flow 59e6b82           clock     -0.37     -22.44     +0.10      n/a      n/a   not read      closure.rst
flow 59e6b82           routed    -1.10     -180       -0.99      see text 0     3,857,808     closure.rst
flow 59e6b82, ECO      ECO       +0.08     0          +0.05      n/a      0     3,945,331     closure.rst
flow 59e6b82, sign-off sign-off  +0.032    0          +0.071     n/a      0     3,945,331     closure.rst
make signoff f6530c3   sign-off  +0.032    0          +0.071     n/a      0     3,945,331     signoff_record.rst
release 1.0, 8598de0   sign-off  +0.032    0          +0.071     n/a      0     3,945,331     release_1.0.rst
trunk trial t7         clock     +0.26     not read   +0.10      n/a      n/a   not read      clock_tree.rst
trunk trial t7, ECO    ECO       +0.20     not read   +0.11      n/a      0     3,872,227     clock_tree.rst
trunk trial t7         sign-off  +0.037    not read   +0.114     n/a      0     3,872,227     clock_tree.rst
ECO trial, aim 0.45    ECO       +0.33     0          +0.05      n/a      0     3,949,555     correlation.rst
ECO trial, aim 0.45    sign-off  +0.137    not read   +0.073     n/a      0     3,949,555     correlation.rst
t7 with the ECO trial  ECO       +0.29     not read   +0.11      n/a      0     3,873,715     clock_tree.rst
t7 with the ECO trial  sign-off  +0.042    not read   +0.090     n/a      0     3,873,715     clock_tree.rst
margin trial m2        ECO       +0.41     not read   +0.05      n/a      0     3,878,046     margin_trial.rst
margin trial m2        sign-off  +0.066    not read   +0.034     n/a      0     3,878,046     margin_trial.rst
flow e1 (1.1)          placement -1.19     -839       -0.38      n/a      n/a   3,796,750     closure_1.1.rst
flow e1 (1.1)          clock     -0.53     -14.17     +0.10      n/a      n/a   3,874,143     closure_1.1.rst
flow e1 (1.1)          routed    -2.57     -254       -0.19      0        0     3,874,192     closure_1.1.rst
flow e1 (1.1), ECO     ECO       +0.13     0          +0.10      n/a      0     3,878,432     closure_1.1.rst
flow e1 (1.1)          sign-off  +0.182    0          +0.079     n/a      0     3,878,432     closure_1.1.rst
record c5e7830 (1.1)   sign-off  not read  not read   not read   n/a      0     3,878,432     closure_1.1.rst
record 2e6094b (1.1)   sign-off  +0.182    0          +0.079     n/a      0     3,878,432     closure_1.1.rst
release 1.1, dfde190   sign-off  +0.182    0          +0.079     n/a      0     3,878,432     release_1.1.rst
flow f1 (1.2)          ECO       -1.22     -384       +0.09      n/a      0     not read      closure_1.2.rst
flow f2 (1.2)          ECO       +0.13     0          +0.13      n/a      0     not read      closure_1.2.rst
flow f3 (1.2), 5c20fde ECO       -1.64     -802       +0.09      n/a      0     not read      closure_1.2.rst
flow f4 (1.2)          placement -1.19     -839       -0.38      n/a      n/a   3,820,680     closure_1.2.rst
flow f4 (1.2)          clock     -0.97     -127       +0.10      n/a      n/a   3,890,033     closure_1.2.rst
flow f4 (1.2)          routed    -1.45     -534       -0.20      see text 0     3,890,050     closure_1.2.rst
flow f4 (1.2), c3d0274 ECO       +0.11     0          +0.10      n/a      0     3,895,580     closure_1.2.rst
s1 on f4, 9148552      sign-off  +0.160    0          +0.083     n/a      0     3,895,580     closure_1.2.rst
flow f6 (1.2), 96db3c9 ECO       +0.11     0          +0.10      n/a      0     3,895,580     closure_1.2.rst
record 107dcd0 (1.2)   sign-off  +0.160    0          +0.083     n/a      0     3,895,580     closure_1.2.rst
release 1.2, 5c2e47d   sign-off  +0.160    0          +0.083     n/a      0     3,895,580     release_1.2.rst
flow f7-1, grid moved  floorplan not read  not read   not read   n/a      n/a   not read      nwell_gap.rst
flow f7-2, band rows   floorplan not read  not read   not read   n/a      n/a   not read      nwell_gap.rst
flow f7-3, columns     ECO       +0.14     0          +0.10      n/a      0     not read      nwell_gap.rst
flow f7, d0652ca       ECO       +0.13     0          +0.10      n/a      0     not read      nwell_gap.rst
flow f8, 12bdec4       ECO       +0.13     0          +0.08      n/a      0     3,878,764     nwell_gap.rst
record 12bdec4 (f8)    sign-off  not read  not read   not read   n/a      0     3,878,764     nwell_gap.rst
record f3c7748 (f8)    sign-off  +0.203    0          +0.091     n/a      0     3,878,764     nwell_gap.rst
====================== ========= ========= ========== ========== ======== ===== ============= ==========================

The synthesis figures are its ideal-wire path report before any repair. The
12-slot run at -1.08 ns missed on the hold-off register of the west column
reaching an interval bank's merge (a long configuration net), and at -0.21 ns
on the release of the PD_TRK reset into the vote banks. Registering the
hold-off, the seed threshold and the code table beside their users (commit
a456c69) brought WNS back to +0.07 ns. The reset release is left for the
clock tree stage.

The first global routes (rows 6 and 7) are counted in overflowing gcell
edges at the stated layer adjustments; row 6 is the trial netlist's placement
at 0.05 on every layer. The sign-off WNS of the routed rows is setup at slow
in func; recovery of the always-on reset release was -0.74 ns on d3ea538 and
-4.62 ns on fd8a194.

From flow 88b9420 on, the routed rows read global-route estimates before the
ECO stage (flow/eco.tcl), which repairs on the router's extraction of the routed
wires; the ECO row is that extraction, and the sign-off rows are sign-off's
own extraction of the ECO stage's layout. The global-route hold figures are
estimates at the fast corner that the ECO stage repairs. The congestion
report of the global route of 59e6b82 lists 170 gcell edges at or over
capacity (1,005 on fd8a194), all in the macro channels; detailed routing left
no violation on either.

The trial rows start from the placed database of 59e6b82 and are not in the
flow. Their sign-off rows are ``signoff run --only slack,clocks`` (t7, whose
electrical check failed on 152 slew and 3 capacitance misses) and ``--only
slack,electrical,clocks`` (the ECO trial, all three passed; t7 with the ECO
trial, electrical failed; margin trial m2, all three passed); the rest of
sign-off was not run on them.

The e1 rows are the flow of release 1.1 (runs/closure_1.1.rst), whose ECO row
reads setup on sign-off's slow capacitance; every later flow wrote its DEF
again. Its sign-off row is ``--only slack,electrical,clocks``; ten further
checks passed on it in a second partial run. The record run of ``c5e7830``
wrote the same DEF and was killed 61 minutes into sign-off, before its
verdict; its slack was not read, and its drop, power, bench and mutant
outputs are in runs/closure_1.1.rst.

Two runs are not in the table. A first release run of ``84885d1`` was
stopped 37 minutes in, after 14 checks had passed, when its GDS was seen to
differ from the record run's in the time stamps alone; the merge then
stopped writing them (runs/release_1.0.rst). The margin trial rebuilt on
``8598de0`` has the layout of m2 and was not finished when recorded
(runs/margin_trial.rst).
