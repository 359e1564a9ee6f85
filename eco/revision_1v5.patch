diff --git a/design.json b/design.json
index f874338..e229bf1 100644
--- a/design.json
+++ b/design.json
@@ -46,7 +46,7 @@
       "+test=aclk_reset,iq_commit",
       "+test=tone_order,bank_busy",
       "+test=status_race,pulse_sweep",
-      "+test=restart,pilot_tlast,pilot_edge",
+      "+test=restart,pilot_tlast,pilot_edge,ref_write",
       "+test=fill_stress",
       "+test=axi,capture_edge,param_writes,wait_bound",
       "+test=update_delay0,corner_pulse,corner_fit,pilot_zero,back_to_back,corner_early,corner_busy"
diff --git a/model/gen_cases.py b/model/gen_cases.py
index f00eed1..14b7ec6 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1239,6 +1239,12 @@ FAULTS = {
     # packet A broken at index 1000 of symbol 1 by a start mark, packet B after
     "pairing_c":   dict(source="late_6sym", symbols=4, nsym=4, outputs=(3 + 1) * SYMBOL_LENGTH + 256,
                         first_nsym=3, broken=1000, second_pair=9000),
+    # reference symbol A with pilots on 1000 and 2000, reference symbol B with
+    # pilots on 4094 and 4095 alone, and tracked symbol C with pilots on 0 and
+    # 1, which the testbench sends right after B's tlast
+    "reference_write": dict(source="plus40_6sym", symbols=3, nsym=2, length=1536, delay=2,
+                            outputs=(2 + 2) * 1536 + 512, older=(1000, 2000), reference=(4094, 4095),
+                            tracked=(0, 1), taken=(44, 100), turn=0.2),
 }
 
 
@@ -1290,6 +1296,40 @@ def stale_entries(beats, regs):
     return side.entries
 
 
+def older_entries(beats, regs):
+    """Entries as revision 1.4 gives them when a tracked symbol's pilots follow
+    the reference's last pilots by one or two cycles: the tracked symbol reads
+    the register file as it was before its reference symbol wrote it."""
+    side = ptu.ToneSide(regs)
+    before = [list(side.pilot_file)]
+
+    def open_symbol(start, original=side._open):
+        if start:
+            before[0] = list(side.pilot_file)
+        return original(start)
+
+    def pilot(symbol, index, tone0, tone1, original=side._pilot):
+        if symbol.kind == ptu.TRACKED:
+            current = side.pilot_file
+            side.pilot_file = list(before[0])
+            original(symbol, index, tone0, tone1)
+            side.pilot_file = current
+        else:
+            original(symbol, index, tone0, tone1)
+
+    side._open, side._pilot = open_symbol, pilot
+    for beat in beats:
+        side.beat(*beat)
+    return side.entries
+
+
+def rotated(tone, turn):
+    """A tone turned by a fraction of a turn, inside the 19-bit range."""
+    value = complex(*tone) * np.exp(2j * np.pi * turn)
+    limit = (1 << 18) - 1
+    return (max(-limit, min(limit, round(value.real))), max(-limit, min(limit, round(value.imag))))
+
+
 def fault_params(spec, source, regs, sb_cfo, nsym, symbols, landed):
     params = [source["case"]["pair"], sb_cfo, nsym, symbols] + register_words(regs)
     params += [landed, mask(round(source["case"]["ppm"] * 1000), 32),
@@ -1327,6 +1367,65 @@ def run_pilot_edge(name, spec, source):
                        f"{len(set(changed))} symbols change with the stale prediction"])
 
 
+def run_reference_write(name, spec, source):
+    """Two reference symbols, the second with its only pilots on its last two
+    beats, and a tracked symbol with its pilots on its first two beats."""
+    tones = source["tone_beats"]
+    slope_gain, phase_gain = ptu.lsq_gains([ptu.subcarrier(k) for k in spec["tracked"]], 0)
+    regs = dict(source["regs"], SYMBOL_LENGTH=spec["length"], UPDATE_DELAY=spec["delay"],
+                PILOT_MEAN=0, LSQ_SLOPE_GAIN=slope_gain, LSQ_PHASE_GAIN=mask(phase_gain, 32))
+    sb_cfo = mask(source["sb_cfo"], 24)
+
+    # B's pilots carry the reference symbol's tones of two pilot subcarriers,
+    # C's pilots those of the next symbol, and A's pilots B's turned by a
+    # fixed fraction of a turn
+    def symbol(number, start, pilots, values):
+        beats = []
+        for index, _, _, last, tone0, tone1 in tones[number * FFT_SIZE:(number + 1) * FFT_SIZE]:
+            if index in pilots:
+                tone0, tone1 = values[pilots.index(index)]
+            beats.append((index, int(start and index == 0), int(index in pilots), last, tone0, tone1))
+        return beats
+
+    taken = [tones[k][4:] for k in spec["taken"]]
+    following = [tones[FFT_SIZE + k][4:] for k in spec["taken"]]
+    turned = [tuple(rotated(tone, spec["turn"]) for tone in pair) for pair in taken]
+    if any(abs(complex(*tone)) < 1000 for pair in taken + following for tone in pair):
+        raise RuntimeError(f"{name}: the pilot tones taken must not be near zero")
+    beats = (symbol(0, 1, list(spec["older"]), turned) + symbol(0, 1, list(spec["reference"]), taken)
+             + symbol(1, 0, list(spec["tracked"]), following))
+
+    entries, updates, side = ptu.tone_side(beats, regs)
+    if side.tone_order or len(updates) != 1 or len(side.packets) != 2 or \
+            len(entries) != 2 * FFT_SIZE * spec["symbols"]:
+        raise RuntimeError(f"{name}: two tone packets, one update and every symbol drained are expected")
+    older = older_entries(beats, regs)
+    changed = sorted({n // (2 * FFT_SIZE) for n, (a, b) in enumerate(zip(entries, older)) if a != b})
+    if changed != [2]:
+        raise RuntimeError(f"{name}: the older entries must change tracked symbol 2 alone, not {changed}")
+
+    # A's mark comes before the packet's output 0 and belongs to no packet,
+    # B's after it and belongs to the packet
+    records = side.packets
+    for record, edge in zip(records, [0, 20]):
+        record.completions = [edge + 1 + n for n in range(len(record.completions))]
+        record.mark = edge
+    owners = ptu.tone_packet_owners([10], [], [record.mark for record in records])
+    if owners != [None, 0]:
+        raise RuntimeError(f"{name}: tone packets belong to {owners}, planned [None, 0]")
+    (loop,) = ptu.packet_loops([10], records)
+    packet = ptu.Packet(source["case"]["pair"], sb_cfo, spec["nsym"], loop["updates"], loop["frozen"])
+    samples, outputs = trimmed_stream(name, source["beats"], [packet], regs, spec["outputs"])
+    first = packet_starts(outputs)[0]
+    params = fault_params(spec, source, regs, sb_cfo, spec["nsym"], spec["symbols"], len(updates))
+    return dict(params=params, beats=samples, outputs=outputs, tone_beats=beats, entries=entries,
+                gate=[0, 2 * first + 2, 0],
+                notes=[f"symbol 2 entry (0, chain 0) {entries[4 * FFT_SIZE][2:]}, "
+                       f"{older[4 * FFT_SIZE][2:]} with the older register file",
+                       f"{sum(a != b for a, b in zip(entries, older))} entries change with it, "
+                       f"update {updates[0][1:]}"])
+
+
 def run_wait_bound(name, spec, source):
     """sb_nsym 0 and two tracked symbols; the wait for update 3 is cut."""
     regs = source["regs"]
@@ -1445,7 +1544,7 @@ def write_fault(name, result, folder):
 
 FAULT_RUNS = {"pilot_edge": run_pilot_edge, "pilot_tlast": run_pilot_edge,
               "wait_bound": run_wait_bound, "pairing_a": run_pairing, "pairing_b": run_pairing,
-              "pairing_c": run_pairing}
+              "pairing_c": run_pairing, "reference_write": run_reference_write}
 
 # ----------------------------------------------------------------------------
 # Figures
diff --git a/rtl/ptu_tone_buf.sv b/rtl/ptu_tone_buf.sv
index 21a082c..901cb86 100644
--- a/rtl/ptu_tone_buf.sv
+++ b/rtl/ptu_tone_buf.sv
@@ -161,6 +161,24 @@ module ptu_tone_buf #(
         end
     end
 
+    // A pilot of a reference symbol accepted at clk edge e is written to the
+    // pilot register file at edge e + 11, and a pilot accepted at edge e'
+    // takes its operand at edge e' + 9. Outside a symbol the next beat is
+    // therefore not accepted before edge e + 3, so that every read of the
+    // next symbol comes after the write of its entry.
+    logic reference_pilot_now;
+    logic reference_pilot_q;
+
+    assign reference_pilot_now = accepted & pilot_now & reference_now;
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            reference_pilot_q <= 1'b0;
+        end else begin
+            reference_pilot_q <= reference_pilot_now;
+        end
+    end
+
     // estimator signals
     logic tracking_stop;
 
@@ -875,7 +893,8 @@ module ptu_tone_buf #(
     // behind it, and one that ends a symbol by an order error leaves a free
     // bank to the next one. Outside a symbol the next beat also waits for a
     // fit under way, so that the next symbol's pilots are predicted with its
-    // estimate.
+    // estimate, and for the register file writes of a reference symbol's last
+    // pilots, so that they read the entries written.
     logic       current_bank_next;
     logic       fill_bank_next;
     logic [1:0] bank_busy_next;
@@ -916,7 +935,7 @@ module ptu_tone_buf #(
                           | queue_full_next[{current_bank_next, 1'b1, ~expected_index[0]}]);
     assign fill_free  = ~bank_busy_next[fill_bank_next];
     assign fit_now      = continues & kind_tracked & ((beat_pilot & pilot_final) | (s_tone_tlast & ~fitted));
-    assign open_free    = fill_free & ~fit_busy & ~fit_now;
+    assign open_free    = fill_free & ~fit_busy & ~fit_now & ~reference_pilot_now & ~reference_pilot_q;
     assign open_release = open_held & fill_free;
     assign ready_hold   = open_held ? fill_free : (in_symbol ? room_same : open_free);
 
diff --git a/tb/README.rst b/tb/README.rst
index 44566be..9f6deec 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -228,6 +228,18 @@ pilot_tlast    pilot_tlast                Pilots on indices 0, 1,000 to 1,060 an
                                           pilot. Beats come as in pilot_edge, but symbol 2's index 0 is
                                           offered 1 cycle after the ``tlast`` beat before and symbol 3's 4
                                           cycles after it. The checks are those of pilot_edge.
+ref_write      reference_write            Reference symbol A, with pilots on indices 1,000 and 2,000, comes
+                                          before the packet's output 0 and belongs to no packet. Reference
+                                          symbol B, whose only pilots are indices 4,094 and 4,095, comes
+                                          after it, and tracked symbol C has pilots on indices 0 and 1.
+                                          A's pilot tones are B's turned by 0.2 turn. The beats of B's last
+                                          two and C's first two indices come one a cycle, C's index 0
+                                          offered on the cycle after B's ``tlast``, and the others two
+                                          cycles apart. C's index 0 must not be accepted before the third
+                                          edge after B's last pilot. Every output is bit-exact, with entry
+                                          (0, chain 0) of C and the outputs under update 1 checked by
+                                          name, and output (1 + D) L leaves within 20,000 cycles of C's
+                                          completion.
 wait_bound     wait_bound                 sb_nsym 0 and two tracked symbols. Output (3 + D) L waits for
                                           update 3, which never comes, and must leave after the cut at
                                           131,071 edges from the 64th pilot of symbol 2 and by 64 edges
@@ -279,9 +291,10 @@ Line  Content
 31    edge of the offending beat of symbol 2 (corner_busy)
 ====  ==========================================================
 
-The cases pilot_edge, pilot_tlast, wait_bound and pairing_a to pairing_c take
-the samples and registers of a channel case (``model/gen_cases.py``), with
-L = 1,536 and D = 2 in pilot_edge and pilot_tlast. pairing_b holds the three
+The cases pilot_edge, pilot_tlast, reference_write, wait_bound and pairing_a
+to pairing_c take the samples and registers of a channel case
+(``model/gen_cases.py``), with L = 1,536 and D = 2 in pilot_edge, pilot_tlast
+and reference_write. pairing_b holds the three
 symbols sent after the reset ahead of the packet's own four, and pairing_c the
 reference and symbol 1 of packet A, the symbol that breaks it and the four of
 packet B. The tone packet that each packet gets follows the rule of section 7.3
diff --git a/tb/koheru_ptu_tb.sv b/tb/koheru_ptu_tb.sv
index a3e17ac..e0ab4f2 100644
--- a/tb/koheru_ptu_tb.sv
+++ b/tb/koheru_ptu_tb.sv
@@ -3230,6 +3230,85 @@ module koheru_ptu_tb;
         expect_status_bits(0, TONE_ORDER | SAMPLE_ORDER, {"after ", name});
     endtask
 
+    // Reference symbol A (pilots on 1,000 and 2,000) leaves older angles in the
+    // register file before the packet's output 0. Reference symbol B, whose
+    // only pilots are its indices 4,094 and 4,095, comes after output 0, and
+    // tracked symbol C, with pilots on its indices 0 and 1, is offered on the
+    // cycle after B's tlast. Those beats come one a cycle and the others two
+    // cycles apart. C's pilots must read the entries that B wrote: every
+    // detector entry is compared, and so are the FFT beats while C's update
+    // is the last in force. B's last pilot is accepted at edge e, so C's index
+    // 0 must not be accepted before edge e + 3 (specification, section 6.3).
+    task automatic run_ref_write();
+        int     length;
+        int     delay;
+        int     gap;
+        longint open_edge;
+        logic [44:0] wanted;
+
+        load_case(0, "reference_write");
+        if (n_sym[0] != 3 || param(0, 6) != 2)
+            abort("reference_write: the case must have three symbols and sb_nsym 2");
+        if (!tone_bit(0, 0, 0, 89) || !tone_bit(0, 1, 0, 89) || tone_bit(0, 2, 0, 89) ||
+            !tone_bit(0, 1, TONES - 2, 88) || !tone_bit(0, 1, TONES - 1, 88) ||
+            !tone_bit(0, 2, 0, 88) || !tone_bit(0, 2, 1, 88))
+            abort("reference_write: symbols 0 and 1 must be references, B with pilots on 4094 and 4095, C on 0 and 1");
+        for (int k = 0; k < TONES - 2; k++)
+            if (tone_bit(0, 1, k, 88))
+                abort($sformatf("reference_write: symbol 1 has a pilot on index %0d", k));
+        length = param(0, 10);
+        delay  = param(0, 11);
+        configure(0);
+
+        sync();
+        arm_fft(0);
+        for (int k = 0; k < TONES; k++)
+            push_tone(case_tone(0, 0, k), -1, 0, 1, 0, -1, -1, MARK_NONE);
+        for (int j = 1; j < 3; j++)
+            for (int k = 0; k < TONES; k++) begin
+                gap = (j == 1 && k >= TONES - 2) || (j == 2 && k <= 1) ? 1 : 2;
+                push_tone(case_tone(0, j, k), j == 1 && k == 0 ? fft_first[0] + 2 : -1, 0, gap, 0, -1, j,
+                          (j == 1 && k == TONES - 1) || (j == 2 && k == last_pilot_k[2]) ? MARK_LAST_PILOT
+                                                                                          : MARK_NONE);
+            end
+        for (int i = 0; i < n_det[0]; i++)
+            det_q.push_back(det_mem[i][44:0]);
+        det_watch_entry = 2 * 2 * TONES;
+        watch_fft_from  = fft_first[0] + 2 * (1 + delay) * length;
+        watch_fft_to    = fft_first[0] + 2 * (2 + delay) * length;
+        watch_stop      = 1'b0;
+        arm_samples(0, 0, 1'b0);
+
+        fork
+            watch_fft_range();
+            begin
+                while (tone_accepted < 2 * TONES + 1)
+                    sync();
+                open_edge = tone_last_edge;
+                note($sformatf("symbol 2: index 0 accepted %0d cycles after the last pilot of reference symbol 1",
+                               open_edge - last_pilot_edge[1]));
+                if (open_edge - last_pilot_edge[1] < 3)
+                    fail($sformatf("index 0 of symbol 2 was accepted %0d edges after the last pilot of its reference",
+                                   open_edge - last_pilot_edge[1]));
+                watch_updates(0, fft_first[0], 1, 2);
+                wait_traffic("ref_write");
+                watch_stop = 1'b1;
+            end
+        join
+
+        wanted = det_mem[2 * 2 * TONES][44:0];
+        note($sformatf("symbol 2 entry (0, chain 0): I %0d Q %0d, expected I %0d Q %0d",
+                       $signed(det_watch_got[15:0]), $signed(det_watch_got[31:16]), $signed(wanted[15:0]),
+                       $signed(wanted[31:16])));
+        if (det_watch_got !== wanted)
+            fail("symbol 2 entry (0, chain 0) was fitted against older register file entries");
+        if (watch_fft_bad != 0)
+            fail($sformatf("%0d FFT beats differ while update 1 is the last in force", watch_fft_bad));
+        if (fft_count != n_fft[0])
+            fail($sformatf("%0d FFT beats, %0d expected", fft_count, n_fft[0]));
+        expect_status_bits(0, TONE_ORDER | SAMPLE_ORDER, "after ref_write");
+    endtask
+
     // sb_nsym 0, and no tone after tracked symbol 2. Output (3 + D) L waits for
     // update 3 until the bound cuts the packet, 131,071 edges after the 64th
     // pilot of symbol 2, and the stream then goes on.
@@ -3468,6 +3547,7 @@ module koheru_ptu_tb;
             "pulse_sweep":                                  return 400000;
             "bank_busy":                                    return 90000;
             "pilot_edge", "pilot_tlast":                    return 90000;
+            "ref_write":                                    return 90000;
             "wait_bound":                                   return 230000;
             "pairing_a":                                    return 130000;
             "pairing_b", "pairing_c":                       return 160000;
@@ -3609,6 +3689,7 @@ module koheru_ptu_tb;
                 "bank_busy":     run_bank_busy();
                 "pilot_edge":    run_pilot_edge("pilot_edge", TONES - 1, 3);
                 "pilot_tlast":   run_pilot_edge("pilot_tlast", TONES - 2, 2);
+                "ref_write":     run_ref_write();
                 "wait_bound":    run_wait_bound();
                 "pairing_a":     run_pairing_a();
                 "pairing_b":     run_pairing_b();
