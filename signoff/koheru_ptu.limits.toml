# ----------------------------------------------------------------------------
# koheru_ptu.limits.toml -- sign-off limits from the specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 104000                  # twice the planned 52,000 placed cells

[limits]
ir_drop_pct = 3                 # static drop on each rail

[routing]
top_layer        = "M7"         # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power]
macro_mw = { fakeram7_2048x39 = 3.0 }

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.83333        # 1.2 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "aclk"
modes          = ["func"]
period_ns      = 1.66666        # 600 MHz, edge-aligned with clk
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0           # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Samples from the decimator
[[timing.port]]
name      = "s_smp_*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.330]

# Samples to the FFT
[[timing.port]]
name      = "m_fft_*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

# Tones from the FFT
[[timing.port]]
name      = "s_tone_*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

# Corrected tones to the MIMO detector
[[timing.port]]
name      = "m_det_*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

# AXI4-Lite on aclk
[[timing.port]]
name      = ["s_axil_*", "aresetn"]
modes     = ["func"]
input_ns  = [0.0, 0.750]
output_ns = [0.0, 0.750]

# Packet start and clk reset
[[timing.port]]
name      = ["sb_*", "rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

# Scan ports in functional mode
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

# Tester budget in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Neighbours' drivers and loads
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Last pilot in to first corrected tone out
[[goal]]
figure = "bench_tone_latency_cycles"
max    = 36

# Drain of one symbol against 8,192 cycles divided by the lane count
[[goal]]
figure = "drain_excess_cycles"
value  = "bench_drain_cycles - 8192 / bench_tone_lanes"
max    = 0.99

# Four sample beats in five cycles, sustained
[[goal]]
figure = "bench_sample_beats_per_kcycle"
min    = 800

# Frozen outline: cells, taps and SRAMs at 54% utilization, width 1.5 x height
[[goal]]
figure = "die_area_um2"
max    = 79200
