.. ----------------------------------------------------------------------------
.. signoff_freeze.rst -- the first whole sign-off run
.. ----------------------------------------------------------------------------

===================================
so-freeze: the first whole sign-off
===================================

1 Run
=====

The sign-off command ran every check on a frozen copy of the block of commit
c5ef9fd (the outline sized at RTL freeze, run route-freeze), with
``signoff run signoff/koheru_ptu.toml -D flow=COPY --record -j 4``. It took
115 min and wrote ``runs/signoff.csv``. Its verdict was SIGNOFF FAIL, with 26
checks passing and ``drc`` and ``electrical`` failing. Two earlier attempts were
stopped: the first read a netlist in which clock-tree nets had their driving
instance's name, which the netlist reader refused, and the second was replaced
when the outline was sized again.

2 Report lines
==============

The verdict lines of the failing checks are quoted below, shortened.

::

    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 35 pins over; worst u_estimator.u_pilot_rf.g_group[12].entry[7][4]/SE 0.353 ns (at most 0.32)
            fail slew/shift/SS: 35 pins over (the same pins)
            fail port_buffers: 99 ports meet logic with no buffer or pad between: m_det_tready, m_det_tvalid, ...
    FAIL  drc          3 of 5 items passed
            fail rule/M4.S.2: 36 of 'Min. horizontal spacing between M4 : 40nm' at (149.56, 67.45) and 35 more
            fail rule/M4.W.5: 2 of 'Min. horizontal width of M4 : 44nm' at (254.88, 129.61)
            note: the deck ran on 161 of the die's 805 windows
    SIGNOFF FAIL koheru_ptu (not signed off): 26 passed; failed: drc, electrical

The passing checks were lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir,
lvs, corners, parasitics, slack, clocks, sdc, constrained, exceptions and goals.
antenna (no rules in the kit), frozen, rebuilt, levels, faults and record had
nothing to judge.

3 Figures
=========

The main figures of the run are given below, from its report.

=================================  ==============
Figure                             Value
=================================  ==============
setup slack, worst (func, SS)      +29.4 ps
hold slack, worst (func, FF)       +7.8 ps
clock latency, worst               305.3 ps
clock skew                         28.6 ps
port-register skew                 13.6 ps
clock slew at TT                   30.6 ps
power (workload)                   89.7 mW
IR drop, worst rail                2.96%
utilization                        53.7%
placed cells                       97,312
synthesized cells                  89,209
=================================  ==============

4 Diagnosis and fix
===================

The slew misses were all on scan enable pins in the register-file region, fed
by leaf buffers of 24 loads each. In func mode the scan enable is held at 0, so
the timer's repair never treats that net. The stitch stage now drives 16 loads
from a stronger leaf buffer.

The port misses were ports wired straight to logic. Placement now puts a buffer
on every switching port before repair. A partial run on the rebuilt block of
commit 9519a50 (``--only electrical,slack,clocks,structure,equiv``, run
so4-partial) passed slew, and left one port unbuffered (``s_tone_tdata[12]``),
which is not yet diagnosed.

The DRC markers lie on the east edges of the mirrored SRAMs, where their M4 pins
are, at the macro row's base and at mid-height. They were not diagnosed in this
pass. Both remain in ``signoff/pending``.
