.. ----------------------------------------------------------------------------
.. power_1v3.rst -- power breakdown of revision 1.2 and the respin
.. ----------------------------------------------------------------------------

=========================================================
Power breakdown: revision 1.2 (rel12) and revision 1.3
=========================================================

1 Revision 1.2, run rel12
=========================

The sign-off's power check of run rel12 (revision 1.2, commit 48bcc8e) ran the
final layout with the activity of the bench's workload run at TT and gave
91.55 mW. The breakdown below was made from that run's own files with
``checks/power_breakdown.py``: the power figures of its report, its list of
every instance's power, its lists of clock and sequential instances, the final
DEF for the connections behind each clock gate, and its activity file for the
gates' enable duty. Macro power is the SRAMs' Liberty power plus the fixed
3 mW that the specification assumes for each SRAM (24 mW), which the instance
list leaves out.

::

    python3 checks/power_breakdown.py --power build/signoff/koheru_ptu_1v2/power \
        --report build/signoff/koheru_ptu_1v2/report.json --def build/eco2/final/koheru_ptu.def \
        --activity build/signoff/koheru_ptu_1v2/activity/activity.tcl --label rel12

Power of rel12 on the workload at TT, by group (mW):

================  =====
Group             mW
================  =====
clock             12.16
sequential        21.40
combinational     7.07
macro             50.92
total             91.55
of which leakage  1.328
================  =====

Power of rel12 by unit (mW; macro includes only the SRAMs' Liberty power):

========================  ======  =====  =====  =====  =====  =====  ====  =====  =====  =====
Unit                      Cells   Flops  Gates  Gated  Share  Seq    Comb  Clock  Macro  Leak
========================  ======  =====  =====  =====  =====  =====  ====  =====  =====  =====
u_tone_buf.u_sram_*       3593    728    0      0      0%     1.05   0.16  0.00   26.92  1.033
(clock tree and top)      12564   6      0      0      0%     0.01   1.79  12.15  0.00   0.078
u_sample_path.u_farrow    12289   2088   0      0      0%     3.88   1.97  0.00   0.00   0.024
u_tone_buf.g_queue[*]     8197    2672   0      0      0%     3.62   0.02  0.00   0.00   0.003
u_estimator.u_cordic_vec  9675    934    0      0      0%     1.65   0.78  0.00   0.00   0.040
u_sample_path.u_nco       7334    777    0      0      0%     1.38   0.82  0.00   0.00   0.023
u_estimator.u_lsq         9077    1266   0      0      0%     1.95   0.14  0.00   0.00   0.036
u_tone_buf                3016    998    0      0      0%     1.60   0.14  0.00   0.00   0.007
u_sample_path.u_loop      6447    1097   0      0      0%     1.63   0.03  0.00   0.00   0.023
u_tone_buf.g_lane[*]      9690    890    0      890    100%   0.77   0.69  0.00   0.00   0.039
u_tone_buf.u_det_out      2869    806    0      0      0%     1.20   0.07  0.00   0.00   0.007
u_sample_path.u_fft_out   2034    560    0      0      0%     0.79   0.11  0.00   0.00   0.000
u_sample_path.u_iqc       2435    327    0      0      0%     0.56   0.26  0.00   0.00   0.006
u_sample_path.u_smp_in    1086    413    0      0      0%     0.68   0.04  0.00   0.00   0.001
u_sample_path             747     184    0      0      0%     0.27   0.05  0.00   0.00   0.002
u_csr                     1494    374    0      0      0%     0.29   0.00  0.00   0.00   0.002
u_estimator.u_pilot_rf    7970    1964   16     1920   98%    0.07   0.02  0.01   0.00   0.003
u_tone_buf.u_lane_gate    6       0      1      0      --     0.00   0.00  0.00   0.00   0.000
u_estimator               6       0      0      0      --     0.00   0.00  0.00   0.00   0.000
total                     100529  16084  17     2810   17%    21.40  7.07  12.16  26.92  1.328
========================  ======  =====  =====  =====  =====  =====  ====  =====  =====  =====

Clock gates of rel12 by unit, with their sinks and enable duty on the workload:

======================  =====  =====  =====  ====  ===============  ==============
Unit                    Gates  Sinks  Least  Most  Duty (by sinks)  Duty range
======================  =====  =====  =====  ====  ===============  ==============
u_estimator.u_pilot_rf  16     1920   120    120   0.000            0.000 to 0.000
u_tone_buf.u_lane_gate  1      890    890    890   0.446            0.446 to 0.446
======================  =====  =====  =====  ====  ===============  ==============

2 Where the power goes
======================

The eight SRAMs take 50.9 mW, more than half of the block. 24 mW of it is the
fixed assumption, which no design change moves. The other 26.9 mW is their
Liberty power, and 25.9 mW of that is the clock pin's internal power of
1.345 pJ for each edge, which the Liberty charges whether or not ``ce_in`` is
high. ``ce_in`` is the wrapper's registered enable, which is high 9.5% of the
workload (duty of ``enable_q`` in the activity file), so 90% of that power buys
nothing.

The 16,084 flops take 21.4 mW, and the clock network 12.2 mW. Only the register
file and the lane are gated today: the 1,920 register-file flops draw 0.07 mW
behind gates that are open 0.003% of the time, while the 2,672 flops of the
write queues draw 3.6 mW. 9,690 flops already load through an enable
multiplexer, 7,770 of them outside the register file, and they draw 10.9 mW.
The CORDICs, the least-squares unit, the NCO, the IQ corrector and the lane have
no enable at all. Combinational logic draws 7.1 mW and leakage 1.33 mW, of which
the SRAMs' own leakage is 1.03 mW.

3 Estimate and goals
====================

The savings that the breakdown supports are given below, each with what it
rests on.

=========================  ==========  =====================================================
Change                     Saving mW   Basis
=========================  ==========  =====================================================
SRAM clock gates           23.4        25.9 mW x (1 - 0.095), from the Liberty and the duty
Enabled flops gated        4 to 6      10.9 mW of enabled flops, less the port registers,
                                       at an enable duty not known before synthesis
New enables                2 to 4      CORDIC, least-squares, NCO and lane flops, 5.6 mW,
                                       busy a small share of the workload
Gates and tree             -0.3        about 400 new gates at under 1 uW each
=========================  ==========  =====================================================

The SRAM gates alone bring the block to about 68.5 mW, 25% below rel12. The
flop gates would add 6 to 10 mW more, but their duty is only known once the
1.3 netlist runs the workload, so the goal on ``power_mw`` in
``signoff/koheru_ptu_1v3.toml`` counts only the SRAM gates and is rounded up to
70 mW, below the plan's 82.3 mW. The goal on ``leakage_power_mw`` is rel12's
1.328 mW. Both were committed before the first layout run of revision 1.3.
