Load and slew margin on the margin trial
========================================

The project keeps every net at most 90% of its capacitance limit and every
pin at most 90% of its slew limit, at the slow corner on sign-off's
extraction. Sign-off's electrical check only asks that each limit is met, and
its report gives the smallest slack, which is not the largest share of a
limit where the limits differ from pin to pin.

``make limit-ratio`` reads the final netlist and the slow SPEF from a sign-off
output folder (``LIMIT_RATIO_SIGNOFF``, by default build/signoff/whole) and
times them in a plain session with the committed SDC of each mode and the cell
views that sign-off reads (tests/limit_ratio.tcl). The limits are those the
timer applies pin by pin: the Liberty pin's or library's maximum, or the SDC's
where tighter. The check fails on any pin over 90%, on a missing file, on a net
without parasitics, and on a line of the timer's report that it cannot read.
``make limit-ratio-bad`` runs it on a small case in
tests/cases/limit_ratio_bad: a net at 283.6 fF of 300 fF once the SPEF's 1.12
capacitance scale is applied (84.5% without it), a pin over the SDC's slew
limit of 1.0 ns, and a missing SPEF. The case is rejected for all three.

Results
-------

The check ran on the margin trial's sign-off folder (m2, Electrical margins
on the clock trunk trial). Its worst figures equal those of sign-off's
electrical report for the same run: 0.514501 ns at
``u_trk/g_vbank[2].u_vbank/u_sram/u_mem/A_ADDR[6]`` and 49.514 fF of 64 fF at
``u_trk/g_ibank[2].u_ibank/u_sram/u_mem/A_DOUT[46]``.

============== ========== =================================================== ============ =========
Mode           Check      Worst                                               Figure       Over 90%
============== ========== =================================================== ============ =========
func           load       net ``_0118_`` from                                 277.04 of    1 of
                          ``u_trk/u_mbist/fail_mask[13]$_DFF_PN0_/Q``         300 fF,      118,990
                                                                              92.3%
func           slew       ``u_trk/g_vbank[2].u_vbank/u_sram/u_mem/A_ADDR[6]`` 0.5145 of    0 of
                                                                              0.5952 ns,   450,571
                                                                              86.4%
shift          load       as func                                             92.3%        1 of
                                                                                           118,895
shift          slew       as func                                             86.4%        0
============== ========== =================================================== ============ =========

The next nets by load are ``u_trk/g_ibank[5].u_ibank/s1_time[16]`` at 89.7% and
``net119525`` at 86.3%. The next pin by slew is a register input,
``u_trk/_09462_/D``, at 2.1566 of 2.5074 ns (86.0%). So m2 misses the load
target on one net and meets the slew target.

The ECO stage keeps 15% of the limit in hand at nominal capacitance, which
allows a net up to 95% at slow after the 1.12 scale. The 90% target at slow
needs about 20% at nominal, or 24% with the 5% spread between the two
extractions.

Not run
-------

The check was run on m2 only, not on the released layout or in CI, since it
needs a sign-off folder. The fast and typical corners were not checked.
