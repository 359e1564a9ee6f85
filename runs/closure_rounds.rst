.. ----------------------------------------------------------------------------
.. closure_rounds.rst -- layout and bench rounds before the closing run
.. ----------------------------------------------------------------------------

=====================================================
closure-rounds: port buffers, scan enable and stubs
=====================================================

1 Runs
======

Four flow runs and one testbench run decided the closure changes. Each flow run
rebuilt the block with ``make final`` into a folder of its own, at 6 threads
(l3 at 4), from the commits named below.

===========  =================================================  ==========================================
Run          What it ran                                        Outcome
===========  =================================================  ==========================================
l2           flow of 5a717fe (port buffers held), then          port buffers pass; slew fails on 75 pins
             ``signoff run --only electrical,slack`` (so-el)
l3           route_detail with a 48 nm stub on unloaded         4 router violations (minimum area)
             SRAM outputs
l4           whole flow of 5ab364e (scan enable tree held,      0 router violations, slew report 0,
             96 nm stubs, RTL of c951c20)                       macro-drc passes, views-check passes
bench-cor.   every testbench entry on the RTL before and        corner_fit and update_delay0 fail before,
             after c951c20                                      all 12 entries pass after
===========  =================================================  ==========================================

2 Report lines and diagnosis
============================

The partial sign-off so-el on l2 printed the lines below (shortened).

::

    FAIL  electrical   9 of 14 items passed, 2216 s
          fail pending/port_buffers: nothing fails under the pending row ...: remove the row
          fail slew/func/SS: 75 pins over; worst rebuffer8831/A 0.48 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 2221 s
    figures: period_ns=0.83333 setup_slack_ns=0.021082 hold_slack_ns=0.005296

The port buffers passed, since the buffers that ``buffer_ports`` inserts and
their port nets are now held from repair. The slew misses were all on the scan
enable tree. Its trunk ``scan_enable_trunk_1_33`` had been resized from BUFx8 to
BUFx2 and its net rebuffered with inverters. Both modes hold ``scan_en``
constant, so the repair commands see no slew on that tree and change it
without regard to its limits. The stitch stage now holds its tree from repair,
and the routing stage reports the slew limits with the case analysis lifted.
That report, run on the l2 block, lists 61 violators, worst 0.482 ns at
``rebuffer8831/A``, as the sign-off found, and on the l4 block none.

In l3 the 48 nm stubs passed the M4 width but the router reported a minimum
area violation (0.002 um2) on each of the eight stubbed pins. The stubs were
lengthened to 96 nm for l4.

3 Figures
=========

The flow's own routed figures are given below.

=====================================  ===========  ===========  ===========
Figure                                 9519a50      l2           l4
=====================================  ===========  ===========  ===========
SS setup WNS, routed (ps)              +15.4        +12.1        +9.9
SS hold WNS, routed (ps)               +25.9        +25.1        +24.5
FF hold WNS, routed (ps)               +8.5         +7.7         +4.4
router violations                      0            0            0
ports not meeting exactly one cell     1            0            0
slew violators with scan_en free       not run      61           0
unloaded SRAM pins without a wire      8            8            0
=====================================  ===========  ===========  ===========

4 The first closing run
=======================

``make signoff`` ran from a clean checkout of commit 0fe1200 (closing-1, 8
flow threads, ``-j 4``). The flow, the own checks, the clock report, the views
and views-check passed. The sign-off command passed lock, size, structure,
design, bench, placement, coverage, crossings, equiv, grid, lvs, power,
parasitics, slack, corners and macros, and printed the lines below after 61
minutes.

::

    FAIL  electrical   11 of 13 items passed, 3657 s
          fail slew/func/SS: 2 pins over; worst scan_enable_trunk_1_47/A 0.3222 ns
          (at most 0.32), scan_enable_trunk_1_46/A 0.3203 ns (at most 0.32)

The run was stopped there, with mutants, gatesim, rtl, ir, drc and the project
checks still running, to start the next one sooner. Held from repair, the
trunk net ``scan_enable_trunk_2_2_net`` drove 16 trunk buffers across the die
from one BUFx12f. The routed report had read 0.320 ns at the limit and passed
it. The trunk fanout is now 8, and the routed report judges slew at 95% of the
limit. Run on the l4 block, whose tree is that of closing-1, the report at
95% lists 5 violators, worst ``scan_enable_trunk_1_47/A`` at 0.3199 ns; on l5
it lists none.

5 Unchecked
===========

The partial sign-off was not repeated on l4. The closing run of ``make
signoff`` judges that layout's successor, built from a clean checkout. The
flow's FF hold figure is the flow's own, which read 2.4 ps above the sign-off's
on l2.
