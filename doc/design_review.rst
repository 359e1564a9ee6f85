.. ----------------------------------------------------------------------------
.. design_review.rst -- failing cases found in the plan and their cover
.. ----------------------------------------------------------------------------

=============
Design review
=============

The failing cases below were found by working concrete cases through the plan
before design work. A second set came later from a reading of the plan against
the requirements, with nothing run. A third set came from a reading of the RTL
against the reference model and the specification's known limits after RTL
freeze, and each of its cases was confirmed in a directed simulation of the RTL.
A fourth set belongs to revision 1.1 and concerns the timing of configuration
writes, a fifth set belongs to revision 1.2 and concerns the end of a
packet's loop at the next packet's start, and a sixth set belongs to revision
1.3 and concerns clock gating. Each case is listed with its severity,
the fix now in the *Koheru-PTU block specification*, whose section numbers are
given in brackets, and the run that covers it. Testbench runs are named by their
plusarg (``+test=NAME``), and flow runs by their record in ``runs/``. Section 7
gives the outcome of each cover as it stands.

1 First set
===========

The cases of the first set are given below.

====  ==========================================================  ========  ==========================================================  ===============================
Case  Failing case                                                Severity  Fix                                                         Cover
====  ==========================================================  ========  ==========================================================  ===============================
R1    Three lanes with reads winning a collision starve the fill  serious   Superseded by S4. Reads win, and writes wait in a queue     fill_stress
      for about 2,700 cycles a symbol.                                      of eight for each SRAM, so s_tone_tready stays high in
                                                                            the tail.
R2    The slope used the unsigned tone index, so at +40 ppm the   serious   Every slope product uses the signed subcarrier m, and only  workload, minus40, model tests
      fitted slope had the wrong sign.                                      SRAM addressing uses the index (4.1).
R3    No pull-in for a carrier offset of 3.3 to 3.9 turns a       serious   sb_cfo presets the NCO word and the Farrow step, the loop   workload, minus40, exit3
      symbol.                                                               saturates at 40 ppm, and the pull-in range is stated
                                                                            (6.1).
R4    One estimate served every symbol, so a stalled drain took   serious   One estimate for each bank, latched at the fit (6.5).       fill_stress, minus40
      the next symbol's estimate.
R5    A fixed update count ignored the FFT's latency.             moderate  Update n is in force from symbol n + D, and a late update   late, workload
                                                                            holds m_fft_tvalid and sets LATE_ESTIMATE (7.3).
R6    Synchronous resets missed registers behind closed clock     serious   Each gate's enable is ORed with the registered reset        clk_reset, four-state check
      gates.                                                                (2.3).
R7    One-cycle clk events were lost at the aclk status           moderate  Status held in clk and read by aclk as levels (8.4).        status_race
      register.
R8    The packet start was not aligned with the tone stream.      serious   A start mark travels through the FFT, and recovery waits    restart, clk_reset
                                                                            for an index 0 beat (5.4, 6.4).
R9    The register file did not fit a 35 x 35 um region.          serious   A square region sized at 60% density (10.4).                placement run, RF port report
R10   Four CORDIC iterations a cycle cannot close.                serious   Two iterations a cycle, with a latency budget of 36         placed timing, workload latency
                                                                            cycles (6.1).
R11   An 80 ps skew tree left the east port registers 49 ps       moderate  clk's port registers form one skew group, spread at most    clock report (after the tree)
      early against the 42 ps port-register bar.                            40 ps (11.3).
R12   The outline and lane count were sized from pre-scan area.   moderate  Outline from synthesized area x 1.3 until the first routed  trial placement run
                                                                            area, and TONE_LANES from the placed count (9.2, 10.1).
====  ==========================================================  ========  ==========================================================  ===============================

2 Second set
============

The cases of the second set are given below.

====  ==========================================================  ========  ==========================================================  ===============================
Case  Failing case                                                Severity  Fix                                                         Cover
====  ==========================================================  ========  ==========================================================  ===============================
S1    After an order error the FFT-bound stream waited forever    serious   An order error freezes the loop for the rest of the         tone_order
      for an update that a dropped symbol never gives.                      packet, sb_nsym bounds the awaited updates, and a packet
                                                                            start ends any wait (7.3).
S2    An error in a symbol's tail after its drain started left    serious   The drain finishes the symbol with zeros for the missing    tone_order
      the drain waiting for the fill for good.                              tones and tlast, and releases the bank (6.4).
S3    The first symbol after a reset was always dropped, with     serious   Recovery accepts any beat with index 0 as a symbol start,   tone_order, clk_reset
      its start mark.                                                       the offending beat included (6.4).
S4    Write priority stalled the drain in the tail, so two lanes  serious   Reads go first and writes wait in an eight-entry queue for  fill_stress, workload
      took about 4,134 cycles and three lanes broke the latency.            each SRAM. A tone counts as written when both words are
                                                                            in (6.3).
S5    A clear lasting two clk cycles erased a set in its first    moderate  The clear crosses as a toggle and acts in one clk cycle     status_race
      cycle.                                                                (8.4).
S6    The packet start was not tied to a sample, and a start bit  serious   The mark rides on the first chain-0 beat accepted at or     restart, workload
      raised while tvalid waited broke AXI4-Stream.                         after the pulse, and the Farrow restarts at that pair. The
                                                                            start bit is set on output 0 when it is formed (5.4, 5.6).
====  ==========================================================  ========  ==========================================================  ===============================

3 Third set
===========

The cases of the third set are given below.

====  ==========================================================  ========  ==========================================================  ===============================
Case  Failing case                                                Severity  Fix                                                         Cover
====  ==========================================================  ========  ==========================================================  ===============================
T1    A write of 0 to UPDATE_DELAY was stored, and the loop then  moderate  A write that leaves UPDATE_DELAY at 0 is stored as 1, and   update_delay0, model tests
      waited at output L of every packet for an update that                 the register reads back 1 (12.5).
      cannot arrive, until the next pulse or a clk reset.
T2    The clear of a status bit was placed only within two clk    minor     TONE_ORDER is 1 one clk edge after its beat and             status_race
      cycles of the write, so no run could put a set exactly in             SAMPLE_ORDER two. The clear acts at the clk edge after
      the clear's cycle.                                                    the write's aclk edge, and a set at that edge wins (8.4).
T3    An order error after a tracked symbol's 64th pilot          moderate  A tracked symbol whose 64th pilot was accepted before the   corner_fit, model tests
      discarded the symbol unless its drain had started, which              error is drained with its own estimate, and the loop
      needs its estimate (17 cycles after the pilot) and the                freezes only after its update (6.4, 7.3).
      end of the drain before. An error within 15 cycles of the
      pilot also froze the loop before the update arrived. The
      model drained the symbol and applied the update.
T4    The specification dropped an update of the earlier packet   minor     The specification was changed, not the block. An update     corner_pulse, model tests
      that fell due after a ``sb_pkt_start`` pulse, while the               that has arrived when its output is formed is applied, and
      block and the model applied one that had arrived. The                 the pulse only ends a wait for one that has not (7.3). The
      model also ended a wait only for a packet whose pair K the            old rule hung on the pulse's cycle against the forming of
      waiting output already needed.                                        each output, which a model at stream level cannot follow,
                                                                            and those outputs are the earlier packet's tail. The
                                                                            model now ends a wait when the pulse can come while the
                                                                            output waits.
====  ==========================================================  ========  ==========================================================  ===============================

4 Revision 1.1
==============

The cases of revision 1.1 are given below. The block of release 1.0 read the
IQ coefficients and the time-domain packet parameters from the registers while
it ran, and revision 1.1 copies them at the capture edge C_K = E_K + 1 of each
packet (5.4, 8.3).

====  ==========================================================  ========  ==========================================================  ===============================
Case  Failing case                                                Severity  Fix                                                         Cover
====  ==========================================================  ========  ==========================================================  ===============================
E1    SYMBOL_LENGTH and UPDATE_DELAY were read from the           serious   All eight time-domain packet parameters are copied at C_K,  ``param_writes``
      registers when output 0 was formed, so a write between                and every read at output 0 takes the copy (5.4, 7.3,
      pair K and output 0 reached the packet. UPDATE_DELAY                  8.3).
      written from 3 to 5 there put update 1 of the 1.0 RTL at
      output (1 + 5) x 4,352 = 26,112, against
      (1 + 3) x 4,352 = 17,408 under the capture rule.
E2    Loading the loop registers at the capture would change      moderate  The loop still loads its packet registers when output 0 is  ``back_to_back``
      the earlier packet's last outputs, which are formed after             formed, from the copies (7.3).
      the capture, and would clamp an update of that packet
      still in flight with the new packet's NCO_LIMIT.
E3    A capture at E_K itself would correct pair K - 1 with the   moderate  The capture is at C_K = E_K + 1, from the registered mark,  ``capture_edge``
      new set, and its enable would come combinationally from               and a write accepted at or before E_K is in the copy (5.4,
      the port inputs.                                                      8.3).
E4    Copies cleared by the clk reset would turn programmed IQ    moderate  The copies follow the registers while the clk reset is      ``reset_copies``
      correction off until the next packet. A chain-0 sample                asserted (2.3, 8.3).
      (500, 1000) would leave with Q' = 1000 instead of 1017.
E5    IQ0 and IQ1 are written separately, so a capture between    moderate  An IQ1 write commits both chains, and the specification     ``iq_commit``
      the two writes would take a set with one chain old and                states the write order, IQ0 first (8.3).
      the other new.
E6    The ECO's sweep of dead gates removes cells of the 1.0      minor     Every removed cell is listed in the ECO's frozen table      frozen check of koheru_ptu_1v1
      layout, against the rule that no start cell is removed.               with a reason, and a goal bounds their number.
====  ==========================================================  ========  ==========================================================  ===============================

5 Revision 1.2
==============

The cases of revision 1.2 are given below. Revision 1.1 ended every wait of the
earlier packet at the next packet's start pulse and applied an update that had
arrived when its output was formed, which left known limit 12.7. Revision 1.2
cuts the packet at the pulse as a tone order error does (6.4, 7.3, 12.7).

====  ==========================================================  ========  ==========================================================  ===============================
Case  Failing case                                                Severity  Fix                                                         Cover
====  ==========================================================  ========  ==========================================================  ===============================
U1    A rule that counts an update as arrived once it is in the   serious   The next packet's start pulse cuts the packet as a tone     pulse_sweep
      loop's update queue leaves limit 12.7 in place. The loop              order error does. Updates of symbols completed at or
      takes an update and enters it in its queue nine edges                 before the edge that samples the pulse are owed and
      later, after an eight-step computation. With the next                 awaited, and later ones are discarded (7.3, 12.7). This
      start pending, an update taken between the resolve of                 supersedes the fix of T4, and the pulse no longer ends a
      the output before its own (edge I_p + 1) and the issue                wait for an owed update (S1).
      of its output (edge I) enters the queue after I, so such
      a rule only renames the limit. An update taken from
      I_p - 5 to I_p is already awaited, as an update being
      computed was in revision 1.1.
U2    The forming of an output cannot be told from the ports.     serious   The outcome depends only on the order of two input events,  pulse_sweep
      An output formed when a credit returns can wait in the                the symbol completions on s_tone\_ and the pulse on
      16-beat output queue while m_fft_tready is low and leave              sb_pkt_start. The time from tlast to the update, 6 to 17
      40 cycles later, and for a symbol with fewer than 64                  edges, is stated (7.3).
      pilots the time from tlast to its update is not fixed.
U3    Replacing whole register cones in the ECO costs far more    serious   The RTL change reaches the existing abort, stop and skip    rel12 (goals, frozen, slack)
      than estimated, 400 to 700 cells and 400 rerouted nets                nets through a few gates. The ECO rebuilds only the logic
      against 30 to 80 gates, and the swept cones carry hold                between changed internal nets and unchanged registers. Its
      buffers of earlier runs.                                              goals are set after a dry run of the netlist comparison
                                                                            and before the first layout run, and hold is repaired at
                                                                            SS and FF in both modes (11.1).
====  ==========================================================  ========  ==========================================================  ===============================

The points below were worked through on the revision 1.2 RTL and showed no
fault. Those marked (sim) were also run in a throwaway directed simulation,
which is not kept, and the others were read only.

* the handshake of loop_ready and the issue, which stays registered with no
  combinational loop
* an update on the edge of issue_start, and a packet cut from its start (sim)
* stale entries of the update queue, which are cleared at output 0
* a clk reset alone and an aclk reset alone
* a second pulse of sb_pkt_start (sim)
* the sb_nsym limits at 1 and 2 (sim)
* UPDATE_DELAY at 1 and at 7 (sim)
* a fit of the previous packet still under way at the pulse (sim), which holds
  the cut up to 17 edges and delays no wait

6 Revision 1.3
==============

The cases of revision 1.3 are given below. Revision 1.3 is a respin of revision
1.2 for power that keeps its outline and pins. Synthesis turns plain register
enables into clock gates, and each SRAM's clock is gated by its own enable
(11.5). The cases were worked with one tree stage taken as about 40 ps at SS, so
that the 326.5 ps insertion of revision 1.2 is about eight stages.

====  ==========================================================  ========  ==========================================================  ===============================
Case  Failing case                                                Severity  Fix                                                         Cover
====  ==========================================================  ========  ==========================================================  ===============================
V1    A gate wider than one leaf cluster adds a stage or loses    serious   One gate drives one leaf cluster of at most 24 registers    clock report through the gates
      a stage of enable time. The 184 configuration copies                  within 30 um, cut by place from the registers of one        and its list of enable slacks
      share one enable and a lane stage about 100 flops, while              enable, and no inferred gate drives a buffer. The gates
      a leaf driver carries 20 to 30 sinks. As a leaf driver                that drive a subtree state their tree level and enable
      that buffers its loads, such a gate puts its flops near               budget (11.5).
      366 ps against the 350 ps cap. One level up, its clock
      arrives two stages early and the enable loses about
      109 ps.
V2    A gate enabled from a port ends a port path early. The      serious   The first register behind each input port and the           sign-off port budgets and clocks;
      tone input register loads on tvalid and the detector                  registers that drive an output port get no gate (11.5).     the locked testbench
      output's skid registers hold on tready. Gated, they are
      clocked about 40 ps ahead of the port registers' mean,
      which uses up the port window and the 40 ps spread, and
      the enable cannot move a cycle earlier without moving a
      ready edge.
V3    A mutant that holds a new enable high loads every cycle,    serious   The sign-off's mutant check replaces a mutant that it       mutants on the 1.3 RTL; the
      as revision 1.2 did, so no run of the locked testbench                proves changes no output. One that it cannot decide stays   power record's enable duties
      can kill it.                                                          a listed survivor, and the power record gives each
                                                                            gate's enable duty, so that a gate held open shows.
V4    An enable on a narrow group becomes a feedback              minor     New enables only on groups of at least the minimum width    cell count, leakage goal and
      multiplexer that adds cells and leakage and saves                     of 11.5.                                                    the power record's gate list
      nothing.
V5    Bit-exact in every cycle cannot hold for data with tvalid   minor     The claim covers accepted beats and every valid, ready      locked testbench and mutants
      low, because an output stage that holds instead of                    and status output in every cycle. The registers that
      loading changes tdata in cycles without a transfer.                   drive a data port keep the behaviour of revision 1.2
                                                                            with no gate, so the data ports equal 1.2's as well.
====  ==========================================================  ========  ==========================================================  ===============================

7 Outcomes
==========

The outcomes rest on the runs below. The testbench and the four-state check ran
on the RTL of commit 95ef3f0 with TONE_LANES = 1, and the trial placements are
those of their record. The third set rests on the testbench run bench-corners,
which ran every entry of the testbench on the RTL of commit 89045c6 in Verilator
and in the four-state simulator. The layout cases rest on the records route-freeze and
so-freeze in ``runs/``. The revision 1.1 set rests on the partial sign-off run fn-1v1 (lock,
design, bench, coverage and mutants of the configuration koheru_ptu_1v1 on the
patched RTL) and on runs of the same testbench on the 1.0 RTL, whose failures
are quoted below. The revision 1.2 set rests in the same way on the partial run
fn-1v2 of the configuration koheru_ptu_1v2 and on a run of the revision 1.2
testbench on the revision 1.1 RTL, and on the sign-off run of revision 1.2
(``runs/eco2_trials.rst``). The revision 1.3 set rests on the partial run fn-1v3
(lock, design, bench, coverage and mutants of the configuration koheru_ptu_1v3),
on the sign-off runs rel13 and rel13d of revision 1.3, on the gate load
query of the rel13d layout and on the power record ``runs/power_1v3.rst``.

==========================  ==========================================  ==============================================
Run                         Command or record                           Result
==========================  ==========================================  ==============================================
testbench                   ``python3 tb/run_bench.py``                 11 runs passed, 0 failed, with a tone latency of
                                                                        33 cycles, a drain of 8,192 cycles and 800
                                                                        sample beats a 1,000 cycles
four-state reset check      ``make four-state``                         passed, 16 outputs known over 400 cycles
model tests                 ``python3 -m pytest tests/test_model.py``   78 passed
bench-corners               ``python3 tb/run_bench.py`` at 89045c6      12 entries (14 runs) passed in Verilator and
                                                                        in the four-state simulator; 82 model tests
                                                                        passed
trial-2lanes, trial-1lane   *Trial netlist: placement and lane count*   synthesis to detailed placement, ideal clocks
==========================  ==========================================  ==============================================

The outcome of each case is given below. A case is passing when every run of its
cover was made at the block's lane count and passed, and open when a run of its
cover is missing or failing.

====  ========  ====================================================================================
Case  Outcome   Runs and remarks
====  ========  ====================================================================================
R1    passing   fill_stress passes at one lane. Three lanes, the lane count of the case, have not
                been run.
R2    passing   workload, minus40 and the model tests pass.
R3    passing   workload, minus40 and exit3 pass.
R4    passing   fill_stress and minus40 pass.
R5    passing   late and workload pass. In late the FFT-bound stream holds before packet outputs
                2 L to 5 L, four holds of 16,796 to 17,882 cycles.
R6    passing   clk_reset and the four-state reset check pass.
R7    passing   status_race passes.
R8    passing   restart and clk_reset pass.
R9    passing   The register-file region is 46.75 x 46.75 um. On the routed block of commit
                9519a50 the ports have +352.2 (W0), +286.1 (W1), +126.6 (R0) and +122.1 ps (R1)
                at SS with no exception (``make register-file-report``).
R10   passing   The workload latency is 33 cycles. The whole sign-off run so-freeze passed setup
                at every corner and mode, worst +29.4 ps at SS.
R11   passing   In route-freeze clk's port registers spread 19.7 ps at SS against 40 ps, and the
                clocks check of so-freeze passed with a port-register skew of 13.6 ps.
R12   passing   The lane count was set from trial-2lanes and trial-1lane, and the outline sized
                again from the routed area at RTL freeze (route-freeze, 53.7% in so-freeze).
S1    passing   tone_order passes.
S2    passing   tone_order passes.
S3    passing   tone_order and clk_reset pass.
S4    passing   fill_stress and workload pass at one lane. Two and three lanes have not been run.
S5    passing   status_race passes.
S6    passing   restart and workload pass.
T1    passing   update_delay0 and the model tests pass (bench-corners). Before the fix the run read
                back 0.
T2    passing   status_race passes (bench-corners). A copy of the RTL in which the clear wins
                failed it on the two set-wins steps.
T3    passing   corner_fit and the model tests pass (bench-corners). Before the fix the run failed
                at line 6,166 of the case's FFT outputs, with symbol 1 discarded.
T4    passing   corner_pulse and the model tests pass (bench-corners). A copy of the case with
                the update withheld failed it on four FFT beats.
E1    passing   param_writes passes on the revision 1.1 RTL (fn-1v1). On the 1.0 RTL all four of
                its packets differed, the first at line 6,161 of the FFT outputs.
E2    passing   back_to_back passes on the revision 1.1 RTL (fn-1v1). The hazard itself cannot
                fail on the 1.0 RTL, whose loop loads at output 0, so the run failed there only
                through its mid-packet IQ writes. It catches the hazard only if the fit takes
                about 20 edges, which the ports do not show.
E3    passing   capture_edge passes on the revision 1.1 RTL (fn-1v1). On the 1.0 RTL the writes
                after the boundary failed (packets 1, 5 and 7), while those at E_K and E_K - 1
                passed, since they happen to reach pair K. Boundary edges are run on IQ1 and
                SFO_RATIO alone.
E4    passing   reset_copies passes on the revision 1.1 RTL (fn-1v1). The 1.0 RTL keeps the
                programmed correction through a clk reset by design, so the run failed there only
                through its live IQ writes.
E5    passing   iq_commit passes on the revision 1.1 RTL (fn-1v1). On the 1.0 RTL packets 0 to 4
                differed, the first at line 176 of the FFT outputs.
E6    passing   The frozen check of koheru_ptu_1v1 passed on the ECO layout with 0 cells removed
                (eco-2, ``runs/eco_trials.rst``).
U1    passing   pulse_sweep passes on the revision 1.2 RTL (fn-1v2). On the revision 1.1 RTL it
                failed at packet output 600 of packets 1 to 3, 7 and 8, completed 3, 1 and 0 edges
                before the pulse, whose owed updates arrive after it and were lost.
U2    passing   pulse_sweep passes on the revision 1.2 RTL with ``m_fft_tready`` free and held low
                and on symbols ended by ``tlast`` (fn-1v2). On the revision 1.1 RTL it failed at
                packet output 600 of packets 13, 14 and 16, held low and completed 1 and 2 edges
                after the pulse, whose discarded updates had arrived before that output was formed.
U3    passing   The dry run eco2-dry gave 69 cells added, 14 removed and 41 pins moved, and the
                goals were set from it before the first layout run. In run rel12 the frozen check
                passed against the revision 1.1 database with 79 cells added, 14 removed, none
                moved or resized and 193 nets rerouted, every goal was met, and slack passed at
                every corner in both modes with hold at +6.5 ps (FF) and +23.1 ps (SS).
V1    passing   In run rel13d synthesis inferred 563 gates for 11,145 bits, and the tree stage cut
                them into 865 leaf gates of at most 24 registers within 30 um, 302 of them copies.
                ``runs/gate_loads.py`` on the final DEF found every inferred gate driving registers
                alone. The clock report counted through the gates 327.3 ps of clk insertion and
                37.0 ps of skew at SS, and the least enable slack of the 890 gates was +94.4 ps
                (``runs/gate_enables_rel13d.rpt``).
V2    passing   The port registers carry no gate (power record, section 6: ``u_det_out`` and
                ``u_csr`` have none). In run rel13d the port-register spread was 30.8 ps at SS,
                and sdc, constrained, slack, clocks and the locked testbench passed.
V3    passing   Mutants on the 1.3 RTL caught 27 of 30 with 2 proved equivalent, among them an
                SRAM wrapper's ``enable_q`` held at 1, and 20 of 20 control mutants with 3, among
                them ``pilot_stage[7]`` held at 1 (runs fn-1v3 and rel13d). A Farrow survivor was
                not proved and stays listed, and ``make farrow-carry`` kills it outside the
                locked testbench (*Koheru-PTU revisions*, section 9). The enable duty
                of each gate on the workload is in ``runs/gate_duty_rel13d.tsv``, highest 0.446
                (the lane gate).
V4    passing   Synthesis gave 563 gates for 11,145 bits with none keeping a multiplexer and no
                gate for 50 bits in small groups. Synthesis gave 78,544 cells against 89,093 for
                revision 1.2 in the same run, and leakage met its goal with 1.218 mW in run rel13d.
                Leaf clusters can still be narrow: 280 of the 890 gates drive fewer than 8
                registers.
V5    passing   The locked testbench passed 16 of 16 on the 1.3 RTL and gate simulation 24 of 24
                on the synthesized and final netlists (run rel13d). A comparison of every output
                port with revision 1.2 in every cycle of twelve entries was run once and not kept.
====  ========  ====================================================================================
