.. ----------------------------------------------------------------------------
.. cts_arms.rst -- shared arm buffers and wider leaf clusters
.. ----------------------------------------------------------------------------

=================================================
cts-arms: shared arm buffers and wider clusters
=================================================

1 Cause
=======

On the placement of the RTL under repair the balance target rose to 336 ps and
the SRAM clock pins to 352 ps, over the 350 ps limit. The walk of the latest
path showed where the time went: each arm buffer drove eight branches (46 fF)
and took 48 ps, and the local trees of the channels took three levels for about
180 registers::

    clk_trunk_east/Y     BUFx16f_ASAP7_75t_SL  fanout 8  45.7 fF   48.0 ps
    clk_tap_channel_2/Y  BUFx12f_ASAP7_75t_SL                      30.3 ps
    then three levels of 22.2, 30.0 and 37.4 ps to the registers

Moving the sixteen register-file gates to the centres of their registers was
tried first and made the target later (341 ps), so they stay where placement put
them.

2 Fix
=====

Each arm is now driven by two buffers side by side, both fed from the trunk
centre over the same wire, which share the arm's branches in turn by x. The local
trees cluster up to 64 registers within 60 um, against 48 within 40 um before.

The table below compares the two trees on the same placement (SS, placement
estimates, new session).

==========================  ================  ================
Figure                      One arm buffer    Two arm buffers
==========================  ================  ================
balance target              336.0 ps          318.0 ps
clk insertion               352.2 ps          334.0 ps
clk skew                    --                24.7 ps
port registers, spread      11.5 ps           16.9 ps
SRAM clock pins             342.7 to 352.2    328.5 to 334.0
==========================  ================  ================

3 Unchecked
===========

The figures are estimates with the clock wires on M5. The routed tree is
measured by the clock report on the extracted database (route-main).
