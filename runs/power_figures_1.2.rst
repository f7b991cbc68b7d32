Power figures of release 1.1 for release 1.2
============================================

The integration note of 1.1 left four figures open: the leakage of each
rail, the current of VDD_AO while VDD_TRK is off, the charge that VDD_TRK
takes at power-up, and the current density of the grids. They were measured
on the release layout of 1.1 with the scripts of ``ca619b6``:

.. code-block:: text

   make power-figures current-density THREADS=2 \
     SIGNOFF_RUN=<release build>/signoff/whole ECO_DIR=<release build>/eco

The release build is that of the release run of ``dfde190``. Both targets
read the layout and sign-off's folder where they lie, so they run again on
the layout of 1.2 with its own folders. The run took 19.5 minutes on two
threads. Its outputs are in build/power/ (summary.txt, charge_*.txt,
current_density.txt).

Method
------

``tests/rail_power.tcl`` reads the routed DEF, the Liberty of one corner (the
flow platform's cells, the kit's memories), sign-off's extraction of that
corner and an activity, and sums the power of every instance on the net of
its own supply pin. With sign-off's workload activity it gave 167.71 mW at
typical, against sign-off's 167.66 mW. The router's timer gave 131.6 mW on the
same inputs, 36 mW less internal power in the scan flops, so the script runs
in OpenROAD, which sign-off's power check uses.

``tests/power_figures/domain_off_tb.sv`` runs the routed netlist with the
domain held off and both lanes full, and the activity of its dump gives the
VDD_AO figures with the domain off. ``tests/power_up_charge.py`` simulates
each cell of VDD_TRK and the two decap cells in ngspice, and adds the grid and
the nets. ``tests/current_density.py`` reads sign-off's ir folder and the grid
shapes of the layout (``tests/grid_shapes.tcl``).

Results
-------

.. code-block:: text

   typical corner, workload: 167.71 mW against sign-off's 167.66 mW
   corner           VDD_AO    VDD_TRK cells   VDD_TRK memories          VDD_TRK
   slow      9.87 (  9.14)  103.04 ( 95.40)     31.36 ( 29.04)  134.39 (124.44)
   domain-off: 4206 words in 2104 cycles, dump from 2509.760 ns for 16062.464 ns
   domain-off: PASS
   slow    0.0097 (0.0089)     9.718      4.128  13.856 (12.829)
     total                4.582 nC     3471.4 pF
   VSS      Metal1        1230     0   47.9%  0.211 mA over 0.44 um = 0.479 mA/um
   current density: every shape within the kit's limits

================================== =============== ===============
Figure                             1.1 note        Measured
================================== =============== ===============
leakage, slow, VDD_AO / VDD_TRK    not measured    9.9 / 134.4 uW
VDD_AO with VDD_TRK off, typical   not measured    16.82 mW
VDD_TRK power-up charge, fast      not measured    4.58 nC at most,
                                                   memories left out
current density, worst shape       not judged      47.9% of the limit
================================== =============== ===============

The tables of the integration note (section Power figures) hold every corner.

Not checked
-----------

- The memories' power-up charge and the n-wells' capacitance have no figure
  in the kit's views or documents and are left out of the charge.
- The process specification gives current density limits at 105 C only. The
  hottest corner is 125 C, where the rails draw 8 to 10% less current than in
  sign-off's typical solution that the check reads.
- Current density inside the memories and cells is not judged, only their
  supply pins.
- The VDD_AO figure with the domain off has no configuration or time-high
  words and no glitches.
- ``make power-figures`` measures and judges no limit. Its own failures are a
  missing input, a bench that does not pass and a typical power more than 1%
  from sign-off's. ``make current-density-bad`` refused its bad case.
