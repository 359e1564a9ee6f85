.. ----------------------------------------------------------------------------
.. cts_balance.rst -- balancing the branches with pad buffers
.. ----------------------------------------------------------------------------

===========================
cts-balance: branch balance
===========================

1 Cause
=======

The branches are balanced by pad buffers at their head, against the latest
branch. The first version put each pad beside the trunk buffer that drives the
branch and added pads again at every round against the latest branch of that
round. A BUFx4 then drove the whole branch wire, each pad added 20 to 60 ps
instead of 14, and the target climbed in every round::

    balance clk round 1: target 372.4 ps, branches 227.0 to 372.4 ps, 129 pads added
    balance clk round 3: target 1117.9 ps, branches 425.2 to 1117.9 ps, 944 pads added

2 Fix
=====

A pad is now put beside the first cell of its branch, so that the long wire stays
with the trunk buffer. The target is the latest branch of the first round and
stays fixed. Each round moves a branch by a whole number of pads towards it and
takes pads out where an earlier round overshot. The delay of a pad is learnt
from the last change of each branch, within half and one and a half times the
estimate. Each round is legalized before it is measured.

The result is given below (SS, placement estimates, register clock pins).

==========================  ==================  ==================
Figure                      Before balance      After balance
==========================  ==================  ==================
branch means                233.8 to 330.5 ps   323.3 to 337.3 ps
register latency            --                  322.0 to 338.1 ps
rounds                      --                  4
==========================  ==================  ==================

3 Note
======

Within the tree's own session the latency reads about 17 ps lower once the
trunk has its non-default rule, and a new session on the same database does not
show that drop. The cause was not traced. The stage balances before the rule is
given and the clock report reads a new session, so both see the same figures.
