.. ----------------------------------------------------------------------------
.. eco2_trials.rst -- runs of the revision 1.2 ECO
.. ----------------------------------------------------------------------------

=====================================================
eco2-dry and after: the ECO of changed logic on 1.1
=====================================================

1 eco2-dry: the netlist comparison alone
========================================

The comparison ran on the final netlist of revision 1.1 (the build of run
rel11) and the synthesis of the sources patched with both revision patches,
with ``make eco2-edits BUILD=build/eco2`` at commit 576796b, in 5 min 10 s
with the synthesis. No layout stage ran. Its summary line is given below.

::

    eco_diff: 94 registers changed, 1 added, 20 internal nets re-driven, 69 cells added, 14 cells removed, 41 pins moved

Simulation proposed equal nets, and the solver proved 24,702 of them equal in
4,952 calls and told 539 apart, with none left open. The changed registers
all lie in the loop: ``raw_phase`` and ``raw_slope`` (64), ``arrivals`` and
``applied`` (24), ``check``, ``frozen``, ``loop_ready``, ``raw_valid``,
``status_late_estimate`` and ``waiting``. The added register is
``cut_owed``. 109 nets of the layout keep their driver and take the new
function through inputs that are fed anew, the enable muxes of ``raw_phase``
and ``raw_slope`` among them, and 20 nets lose loads to new logic, the largest
the input shared by the 12 muxes of ``applied``. The 69 cells are 48 gates of
the new function, 20 inverters and the flop. The 14 removed gates are those
that only the replaced logic used.

A first version of the comparison, with random simulation alone, found only
``frozen`` changed: the other registers change only when about 25 register
bits line up, which random patterns do not reach. Structural matching paired
about a tenth of the cells, since repair had rebuilt much of the synthesized
logic. The proofs are what find the 94 registers.

The ECO's goals of ``signoff/koheru_ptu_1v2.toml`` were set from this run and
committed before the first layout run of the ECO: at most 150 cells added, 20
removed, 0 moved, 0 resized and 400 nets rerouted.
