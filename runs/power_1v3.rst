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


4 Revision 1.3, run rel13
=========================

The power check of run rel13 (revision 1.3, commit 2258673) gave 52.87 mW on
the same workload at TT, 42% below rel12 and below the goal of 70 mW. Its
leakage was 1.362 mW, above the goal of 1.328 mW, so the goals check failed.
The tables below come from the same script on that run's files, with rel12
beside it.

::

    python3 checks/power_breakdown.py --power build/signoff/koheru_ptu_1v3/power \
        --report build/signoff/koheru_ptu_1v3/report.json --def build/v13/final/koheru_ptu.def \
        --activity build/signoff/koheru_ptu_1v3/activity/activity.tcl --label rel13 \
        --base REL12_POWER REL12_REPORT REL12_DEF rel12

The power by group of rel12 and rel13 is given below (mW).

================  =====  =====  ======
Group             rel12  rel13  Change
================  =====  =====  ======
clock             12.16  13.67  +1.51
sequential        21.40  6.74   -14.66
combinational     7.07   4.90   -2.16
macro             50.92  27.55  -23.37
total             91.55  52.87  -38.68
of which leakage  1.328  1.362  +0.034
================  =====  =====  ======

Power by unit, rel12 against rel13: flops, gates, gated share and the unit's power without the fixed SRAM share (mW):

========================  =====  =====  =====  =====  =====  =====  =====  =====
Unit                      Flops  Flops  Gates  Gates  Gated  Gated  mW     mW
========================  =====  =====  =====  =====  =====  =====  =====  =====
u_tone_buf.u_sram_*       728    728    0      58     0%     97%    28.13  3.99
(clock tree and top)      6      6      0      0      0%     0%     13.95  12.88
u_sample_path.u_farrow    2088   2088   0      168    0%     97%    5.85   3.74
u_tone_buf.g_queue[*]     2672   2672   0      167    0%     93%    3.64   0.69
u_estimator.u_cordic_vec  934    934    0      85     0%     100%   2.43   0.19
u_sample_path.u_nco       777    787    0      44     0%     98%    2.19   1.48
u_estimator.u_lsq         1266   1266   0      120    0%     96%    2.08   0.30
u_tone_buf                998    998    0      41     0%     57%    1.75   1.19
u_sample_path.u_loop      1097   1097   0      77     0%     97%    1.65   0.22
u_tone_buf.g_lane[*]      890    890    0      0      100%   100%   1.46   1.30
u_tone_buf.u_det_out      806    806    0      0      0%     0%     1.27   1.23
u_sample_path.u_fft_out   560    560    0      32     0%     86%    0.90   0.38
u_sample_path.u_iqc       327    327    0      14     0%     99%    0.81   0.64
u_sample_path.u_smp_in    413    413    0      39     0%     81%    0.72   0.32
u_sample_path             184    184    0      20     0%     100%   0.32   0.04
u_csr                     374    374    0      0      0%     0%     0.29   0.28
u_estimator.u_pilot_rf    1964   1964   16     19     98%    100%   0.09   0.02
u_tone_buf.u_lane_gate    0      0      1      1      --     --     0.00   0.00
u_estimator               0      0      0      0      --     --     0.00   0.00
========================  =====  =====  =====  =====  =====  =====  =====  =====

In each pair of columns the first is rel12 and the second rel13.

Clock gates of rel13 by unit, with their sinks and enable duty on the workload:

========================  =====  =====  =====  ====  ===============  ==============
Unit                      Gates  Sinks  Least  Most  Duty (by sinks)  Duty range
========================  =====  =====  =====  ====  ===============  ==============
u_estimator.u_cordic_vec  85     934    1      24    0.003            0.003 to 0.003
u_estimator.u_lsq         120    1210   1      24    0.001            0.000 to 0.003
u_estimator.u_pilot_rf    19     1964   14     120   0.000            0.000 to 0.003
u_sample_path             20     184    1      23    0.000            0.000 to 0.000
u_sample_path.u_farrow    168    2061   1      23    0.251            0.019 to 0.406
u_sample_path.u_fft_out   32     480    15     15    0.025            0.025 to 0.025
u_sample_path.u_iqc       14     324    21     24    0.304            0.304 to 0.304
u_sample_path.u_loop      77     1048   1      24    0.012            0.000 to 0.203
u_sample_path.u_nco       44     754    1      24    0.272            0.203 to 0.406
u_sample_path.u_smp_in    39     336    2      24    0.072            0.000 to 0.304
u_tone_buf                41     570    4      22    0.189            0.000 to 0.382
u_tone_buf.g_queue[*]     167    2496   1      20    0.006            0.006 to 0.006
u_tone_buf.u_lane_gate    1      890    890    890   0.446            0.446 to 0.446
u_tone_buf.u_sram_*       58     712    1      19    0.075            0.048 to 0.095
========================  =====  =====  =====  ====  ===============  ==============

The SRAMs fell from 26.92 to 3.55 mW of Liberty power, as estimated, and the
flops from 21.40 to 6.74 mW. The clock network rose from 12.16 to 13.67 mW,
because 885 gates now sit in it. The write queues, the vectoring CORDIC, the
least-squares unit and the loop are open under 2% of the workload, and the
Farrow, NCO and IQ corrector about a quarter to a third. The register file's
storage and the lane keep the gates of revision 1.2. The detector output and
the configuration registers are port registers and stay ungated.

5 Leakage
=========

Leakage rose by 34 uW over rel12. The cause is the leaf gates: the tree builder
sized 860 of them into SLVT (698 ICGx8DC, 105 ICGx5p33DC), each leaking about
100 nW at TT against 10 nW in LVT, which adds about 77 uW, while the enable
multiplexers that the gates replace saved less. The respin now keeps the gates
out of SLVT (commit 0807de6). Its rebuilt layout (trial respin-t6) puts 722
ICGx8DC, 106 ICGx5p33DC and 37 ICGx6p67DC gates in LVT, and the flow's own
estimate of leakage at TT (``report_power`` on the TT libraries, state-free)
fell from 1.34 to 1.20 mW. The release run rel13d of that layout (commit
f3d2c2f) read 1.218 mW, within the goal (section 6).

6 Revision 1.3, run rel13d
==========================

The release run rel13d (commit f3d2c2f, gates kept out of SLVT) gave 51.39 mW
on the workload at TT and 1.218 mW of leakage, and met both goals. The tables
below are the output of the same script on that run's files. The files of run
rel12 were not on the machine any more, so the script ran without ``--base``,
and the groups of rel12 and rel13 are copied from section 4.

::

    python3 checks/power_breakdown.py --power build/signoff/koheru_ptu_1v3/power \
        --report build/signoff/koheru_ptu_1v3/report.json --def build/v13/final/koheru_ptu.def \
        --activity build/signoff/koheru_ptu_1v3/activity/activity.tcl --label rel13d \
        --gates-out runs/gate_duty_rel13d.tsv

The power by group is given below (mW).

================  =====  =====  ======
Group             rel12  rel13  rel13d
================  =====  =====  ======
clock             12.16  13.67  12.51
sequential        21.40  6.74   6.67
combinational     7.07   4.90   4.66
macro             50.92  27.55  27.55
total             91.55  52.87  51.39
of which leakage  1.328  1.362  1.218
================  =====  =====  ======

The clock network drew 1.16 mW less than in rel13.

Power of rel13d by unit (mW; macro includes only the SRAMs' Liberty power):

========================  =====  =====  =====  =====  =====  ====  ====  =====  =====  =====
Unit                      Cells  Flops  Gates  Gated  Share  Seq   Comb  Clock  Macro  Leak
========================  =====  =====  =====  =====  =====  ====  ====  =====  =====  =====
(clock tree and top)      15832  6      0      0      0%     0.01  1.33  10.93  0.00   0.065
u_tone_buf.u_sram_*       2693   728    58     704    97%    0.19  0.11  0.11   3.55   1.033
u_sample_path.u_farrow    10799  2088   170    2029   97%    1.53  1.39  0.55   0.00   0.016
u_sample_path.u_nco       7627   787    44     768    98%    0.55  0.64  0.19   0.00   0.015
u_tone_buf.g_lane[*]      9151   890    0      890    100%   0.74  0.53  0.00   0.00   0.018
u_tone_buf.u_det_out      2626   806    0      0      0%     1.19  0.05  0.00   0.00   0.001
u_tone_buf                2928   998    41     570    57%    0.87  0.13  0.12   0.00   0.004
u_sample_path.u_iqc       2674   327    14     324    99%    0.26  0.27  0.08   0.00   0.003
u_tone_buf.g_queue[*]     3327   2672   167    2496   93%    0.43  0.01  0.14   0.00   0.003
u_sample_path.u_fft_out   1059   560    32     480    86%    0.22  0.10  0.04   0.00   0.001
u_sample_path.u_smp_in    741    413    40     336    81%    0.22  0.02  0.05   0.00   0.002
u_csr                     1459   374    0      0      0%     0.28  0.00  0.00   0.00   0.000
u_estimator.u_lsq         8876   1266   120    1210   96%    0.09  0.02  0.10   0.00   0.020
u_sample_path.u_loop      5240   1097   79     1066   97%    0.07  0.01  0.09   0.00   0.012
u_estimator.u_cordic_vec  9822   934    85     934    100%   0.02  0.04  0.07   0.00   0.020
u_sample_path             342    184    20     184    100%   0.00  0.01  0.02   0.00   0.002
u_estimator.u_pilot_rf    7925   1964   19     1964   100%   0.00  0.00  0.01   0.00   0.002
u_tone_buf.u_lane_gate    6      0      1      0      --     0.00  0.00  0.00   0.00   0.000
u_estimator               14     0      0      0      --     0.00  0.00  0.00   0.00   0.000
total                     93141  16094  890    13955  87%    6.67  4.66  12.51  3.55   1.218
========================  =====  =====  =====  =====  =====  ====  ====  =====  =====  =====

Clock gates of rel13d by unit, with their sinks and enable duty on the workload:

========================  =====  =====  =====  ====  ===============  ==============
Unit                      Gates  Sinks  Least  Most  Duty (by sinks)  Duty range
========================  =====  =====  =====  ====  ===============  ==============
u_estimator.u_cordic_vec  85     934    1      24    0.003            0.003 to 0.003
u_estimator.u_lsq         120    1210   1      24    0.001            0.000 to 0.003
u_estimator.u_pilot_rf    19     1964   14     120   0.000            0.000 to 0.003
u_sample_path             20     184    1      23    0.000            0.000 to 0.000
u_sample_path.u_farrow    170    2029   1      23    0.252            0.019 to 0.406
u_sample_path.u_fft_out   32     480    15     15    0.025            0.025 to 0.025
u_sample_path.u_iqc       14     324    21     24    0.304            0.304 to 0.304
u_sample_path.u_loop      79     1080   1      24    0.017            0.000 to 0.203
u_sample_path.u_nco       44     754    1      24    0.272            0.203 to 0.406
u_sample_path.u_smp_in    40     336    2      24    0.072            0.000 to 0.304
u_tone_buf                41     570    4      22    0.189            0.000 to 0.382
u_tone_buf.g_queue[*]     167    2496   1      20    0.006            0.006 to 0.006
u_tone_buf.u_lane_gate    1      890    890    890   0.446            0.446 to 0.446
u_tone_buf.u_sram_*       58     712    1      19    0.075            0.048 to 0.095
========================  =====  =====  =====  ====  ===============  ==============

The gates with their sinks and enable duty stand in ``runs/gate_duty_rel13d.tsv``.
Of the 890 gates, 280 drive fewer than 8 registers and 75 drive one: the tree
stage cuts the registers of one enable into clusters by place, and a cluster
can be small where the registers lie apart. The minimum width of 11.5 holds for
each enable, not for each cluster.

