.. ----------------------------------------------------------------------------
.. mutant_tests.rst -- bench runs against the three surviving mutants
.. ----------------------------------------------------------------------------

=====================================================
mutant-tests: the three survivors of run release
=====================================================

1 Cause
=======

The mutants check of run release (commit 5f0dfa8) left three of its 30 drawn
mutants alive. Each one was applied by hand to a copy of ``rtl/``, and the bench
was built and run against it (run mutant-tests). The RTL and the layout are
unchanged.

The three changes are listed below.

====  ==========================  ==================================================================
No.   Line                        Change
====  ==========================  ==================================================================
14    ``ptu_cordic_vec.sv:84``    ``in_phase < 0`` read as ``in_phase < 1``, so the chain-0 fold flag
                                  is also set for I = 0 while x and y stay unfolded
0     ``ptu_tone_buf.sv:868``     the chain-1 term of ``room_flip`` indexed with ``expected_index[0]``
                                  in place of ``~expected_index[0]``
3     ``ptu_sram_2048x39.sv:59``  ``enable_q & ~write_q`` read as ``1'b1 & ~write_q``, so
                                  ``read_done_q`` is also set after idle cycles
====  ==========================  ==================================================================

No pilot of the committed cases had I = 0 on either chain, so the fold of
section 4.4 of the specification was never met at that edge. The new case
``pilot_zero`` (``model/gen_cases.py``) takes the two short symbols of
``update_delay0`` and sets I = 0 on 33 chain-0 and 17 chain-1 pilots of each
symbol, with the 64th pilot 0 on both chains. Its expected outputs come from the
reference model. The run ``pilot_zero`` joins the shared entry
``+test=update_delay0,corner_pulse,corner_fit,pilot_zero``, so the sign-off
still has twelve entries.

2 Runs
======

Every build used Verilator 5.046 with ``--binary --timing`` on four threads, in
a scratch folder (``/tmp/mutants_work``) outside the repository. The bench
runner takes its root from its own path, so a folder that links ``design.json``,
``tb`` and ``tests`` of the repository and ``rtl`` to a mutated copy builds the
bench against that copy.

::

    python3 tb/run_bench.py --build /tmp/mutants_work/real --jobs 4

    cp -r rtl /tmp/mutants_work/rtl_m14      # edit line 84 of ptu_cordic_vec.sv
    mkdir /tmp/mutants_work/tree_m14
    ln -s $PWD/design.json $PWD/tb $PWD/tests /tmp/mutants_work/tree_m14/
    ln -s ../rtl_m14 /tmp/mutants_work/tree_m14/rtl
    python3 /tmp/mutants_work/tree_m14/tb/run_bench.py --build /tmp/mutants_work/build_m14 --jobs 4

Mutants 0 and 3 were run in the same way (``rtl_m0`` and ``rtl_m3``). A hand
edit of a module line changes every instance of the module, so mutant 3 was
applied to all eight SRAM wrappers and not to ``u_sram_b1_c0_p0`` alone.

Two further checks were made on scratch copies only.

* The real and the mutated ``ptu_cordic_vec`` were compared side by side on
  200,000 inputs, with I = 0 on chain 0 in one input of four.
* A copy of the real RTL was instrumented to record the largest occupancy of
  every write queue, the two chain-1 terms of ``room_flip`` at every accepted
  beat that continues a symbol, and the word that the mutated SRAM output
  register would hold at every lane load. The whole bench ran on it.

3 Results
=========

The full bench passed on the real RTL and on each mutated copy, and the
sign-off figures were unchanged. The closing lines of the four runs are listed
below.

==========  ======================================================================================
RTL         Closing lines
==========  ======================================================================================
real        ``total 10.99 s 1450996 cycles``, ``12 passed, 0 failed``
mutant 14   ``total 11.05 s 1450996 cycles``, ``12 passed, 0 failed``
mutant 0    ``total 9.87 s 1450996 cycles``, ``12 passed, 0 failed``
mutant 3    ``total 9.02 s 1450996 cycles``, ``12 passed, 0 failed``
==========  ======================================================================================

``pilot_zero`` adds 16,840 cycles, so the shared entry grew from 58,747 cycles
(0.61 s) before the run was added to 75,587 cycles (0.78 s) on the real RTL.
The log of the shared entry ends as below in all four runs.

::

    [58783] pilot_zero: symbol 0: 33 and 17 pilots with I = 0 on chains 0 and 1, 1 zero
    [58783] pilot_zero: symbol 1: 33 and 17 pilots with I = 0 on chains 0 and 1, 1 zero
    [75581] pilot_zero: pilot_zero done: 7184 FFT beats and 16384 detector entries compared, 0 and 0 differ
    [75587] pilot_zero: run ended after 16840 cycles
    BENCH PASS

The side-by-side CORDIC printed the line below. The mutated angle differs from
the real one for every input with I = 0 and only in bit 15, which no residual
keeps (specification, sections 7.2 and 12.3). Mutant 14 is therefore equivalent
at the ports, and ``pilot_zero`` cannot catch it.

::

    inputs with I = 0: 49998, angle0 differs: 49998, differs with I != 0: 0, differs in bits 14:0: 0, angle1 differs: 0

The instrumented run gave the figures below over its twelve entries.

============================================================  ============
Figure                                                        Value
============================================================  ============
largest occupancy of any write queue (of 8)                   1
cycles with any ``full_next`` set                             0
accepted continuing beats, where ``room_flip`` is used        276,529
of them, with the two chain-1 terms different                 0
lane loads from an SRAM                                       552,726
of them, with the mutated output register different           0
loads of the mutated output register that the real one skips  10,499,628
============================================================  ============

Mutant 0 differs only while a queue is full, and with one lane a queue holds at
most one entry. Mutant 3 loads the output register in 10.5 million more cycles,
but never changes the word that a lane takes. Both are equivalent at the ports
of the one-lane block. The reasons are given in the testbench description
(*Koheru-PTU testbench*, section 5).

The new run does catch a fold of I = 0 itself. With line 85 of
``ptu_cordic_vec.sv`` read as ``in_phase > 0``, the side-by-side CORDIC changed
bits 14 to 0 of 5,231 of the 49,998 angles with I = 0. Built into the bench in
the same way (``rtl_alt85``), that change passed the eleven other entries and
failed the shared one in ``pilot_zero``, as below.

::

    [70776] first FFT mismatch at pilot_zero fft_out.hex line 6310: got 0febfa67, expected 0febfa68
    [75581] pilot_zero: pilot_zero done: 7184 FFT beats and 16384 detector entries compared, 8 and 4104 differ
    BENCH FAIL: update_delay0,corner_pulse,corner_fit,pilot_zero with 4112 errors
    11 passed, 1 failed

4 Not run
=========

* A partial sign-off run on the working tree with ``pilot_zero`` (run
  fn-check, ``--only lock,design,bench,coverage,mutants -j 8``, 417 s) passed
  all five checks, with bench 16 of 16, and left the same three survivors
  (27 of 30 and 20 of 20). A second partial run (gs-check, ``--only gatesim -j 8``, 937 s) on the
  synthesized and final netlists of run release passed 24 of 24, the shared
  entry with ``pilot_zero`` included. No whole sign-off has been run with the
  new run.
* No bench was built with three lanes, where the write queues can fill and
  mutant 0 could be seen.
* The bench ran in Verilator alone, not in the four-state simulator.
* ``python3 -m pytest -q tests/test_model.py`` passed (85 tests, including the
  byte-identical regeneration of every case with ``pilot_zero``).
