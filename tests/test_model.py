# ----------------------------------------------------------------------------
# test_model.py -- reference model against hand-computed values
# ----------------------------------------------------------------------------

import filecmp
import math
import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import ptu_model as ptu  # noqa: E402

CASE_NAMES = ("plus40_3sym", "minus40_3sym", "plus40_6sym", "minus40_6sym", "late_6sym", "late_7sym",
              "update_delay0", "corner_fit", "corner_pulse", "pilot_zero")
CASE_FILES = ("params.hex", "smp_in.hex", "fft_out.hex", "tone_in.hex", "det_out.hex",
              "tone_gate.hex")


# ----------------------------------------------------------------------------
# Rounding, saturation, wrapping
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("value, shift, expected", [
    (2, 2, 1), (-2, 2, -1),          # ties of 0.5
    (6, 2, 2), (-6, 2, -2),          # ties of 1.5
    (1, 2, 0), (-1, 2, 0),
    (3, 2, 1), (-3, 2, -1),
    (5, 1, 3), (-5, 1, -3),
    (0, 24, 0),
    ((1 << 40) + (1 << 23), 24, (1 << 16) + 1),
])
def test_rnd(value, shift, expected):
    assert ptu.rnd(value, shift) == expected


@pytest.mark.parametrize("value, bits, expected", [
    (2047, 12, 2047), (2048, 12, 2047), (-2048, 12, -2048), (-2049, 12, -2048),
    (40000, 16, 32767), (-40000, 16, -32768), (1 << 40, 32, (1 << 31) - 1),
])
def test_sat_bits(value, bits, expected):
    assert ptu.sat_bits(value, bits) == expected


def test_sat_limit():
    assert ptu.sat(5, 3) == 3
    assert ptu.sat(-5, 3) == -3
    assert ptu.sat(-3, 3) == -3
    assert ptu.sat(2, 3) == 2


@pytest.mark.parametrize("theta, expected", [
    (0x00000000, 0x0000), (0x00007FFF, 0x0000), (0x00008000, 0x0001),
    (0x12348000, 0x1235), (0xFFFF7FFF, 0xFFFF), (0xFFFF8000, 0x0000),
    (0xFFFFFFFF, 0x0000), (0x1_0000_8000, 0x0001),
])
def test_ph16_wrap(theta, expected):
    assert ptu.ph16(theta) == expected


# ----------------------------------------------------------------------------
# CORDICs
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("phase, expected", [
    (0x0000, (32767, 0)), (0x4000, (0, 32767)), (0x8000, (-32767, 0)), (0xC000, (0, -32767)),
])
def test_sincos_quarter_turns(phase, expected):
    assert ptu.sincos(phase) == expected


def test_sincos_accuracy():
    for phase in range(0, 1 << 16, 97):
        c, s = ptu.sincos(phase)
        turn = 2.0 * math.pi * phase / 65536.0
        assert abs(c - 32767 * math.cos(turn)) <= 3
        assert abs(s - 32767 * math.sin(turn)) <= 3


@pytest.mark.parametrize("i_value, q_value, expected", [
    (100000, 0, 0x0000), (0, 100000, 0x4000), (-100000, 0, 0x8000), (0, -100000, 0xC000),
    (262143, 0, 0x0000), (-262144, 0, 0x8000), (0, -262144, 0xC000),
    (150000, 150000, 0x2000), (-150000, -150000, 0xA000),
])
def test_angle_axes(i_value, q_value, expected):
    assert ptu.angle(i_value, q_value) == expected


# I = 0 takes the unfolded branch, so a zero pilot gives the sum of the table
@pytest.mark.parametrize("i_value, q_value, expected", [
    (0, 0, 0x4707), (0, 1, 0x4707), (0, -1, 0xB8F9),
])
def test_angle_in_phase_zero(i_value, q_value, expected):
    assert ptu.angle(i_value, q_value) == expected


def test_angle_accuracy():
    generator = random.Random(7)
    for _ in range(500):
        turn = generator.random()
        radius = generator.uniform(20000, 250000)
        i_value = round(radius * math.cos(2 * math.pi * turn))
        q_value = round(radius * math.sin(2 * math.pi * turn))
        error = (ptu.angle(i_value, q_value) - turn * 65536 + 32768) % 65536 - 32768
        assert abs(error) <= 3


# ----------------------------------------------------------------------------
# Time-domain units
# ----------------------------------------------------------------------------

def test_iqc_reset_passes():
    assert ptu.iqc(-1234, 567, 16384, 0) == (-1234, 567)
    assert ptu.iqc(100, 200, 8192, 8192) == (100, 150)
    assert ptu.iqc(2047, 2047, 32767, 32767) == (2047, 2047)


@pytest.mark.parametrize("position, expected", [
    (5 << 30, (5, 0)),
    ((3 << 29), (1, 32768)),
    ((6 << 30) - (1 << 13), (6, 0)),
    ((6 << 30) - (1 << 13) - 1, (5, 65535)),
    ((7 << 30) + (1 << 14) - (1 << 13), (7, 1)),
])
def test_farrow_position(position, expected):
    assert ptu.farrow_position(position) == expected


def test_farrow_mu_zero_returns_sample():
    generator = random.Random(3)
    for _ in range(200):
        taps = [generator.randint(-2048, 2047) for _ in range(4)]
        assert ptu.farrow(taps, 0) == taps[1]


def test_farrow_hand_values():
    assert ptu.farrow((10, 20, 30, 40), 32768) == 25
    assert ptu.farrow((0, 0, 100, 0), 32768) == 56
    assert ptu.farrow((0, 0, 2047, 2047), 49152) == 1567
    assert ptu.farrow((-2048, 2047, 2047, -2048), 32768) == 2047


def test_farrow_is_cubic_lagrange():
    generator = random.Random(5)
    for _ in range(300):
        taps = [generator.randint(-1500, 1500) for _ in range(4)]
        mu = generator.randrange(1 << 16)
        t = mu / 65536.0
        weights = (-t * (t - 1) * (t - 2) / 6, (t + 1) * (t - 1) * (t - 2) / 2,
                   -(t + 1) * t * (t - 2) / 2, (t + 1) * t * (t - 1) / 6)
        exact = sum(w * d for w, d in zip(weights, taps))
        assert abs(ptu.farrow(taps, mu) - exact) <= 1.5


def test_nco_zero_phase_scales_by_four():
    assert ptu.nco(100, -50, 0) == (400, -200)
    assert ptu.nco(2047, -2048, 0) == (8188, -8192)
    assert ptu.nco(100, 0, 1 << 30) == (0, -400)


# ----------------------------------------------------------------------------
# Estimation units
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("pilot_angle, reference, prediction, expected", [
    (100, 0, 0, 100),
    (0x8000 + 100, 0, 0, 100),               # BPSK sign drops out
    (0x3FFF, 0, 0, 0x3FFF),
    (0x4000, 0, 0, -0x4000),
    (0xC000 - 5, 0, 0, 0x3FFB),
    (10, 20, 0, -10),
    (0, 0xFFFF, 0, 1),
    (500, 100, 300, 100),
    (0, 0, 0x8000, 0),
])
def test_residual_wraps_modulo_half_turn(pilot_angle, reference, prediction, expected):
    assert ptu.residual(pilot_angle, reference, prediction) == expected


def test_lsq_gains_match_reset():
    assert ptu.lsq_gains(ptu.PILOT_SUBCARRIERS) == (51445, 0)
    assert len(ptu.PILOT_SUBCARRIERS) == 64


def test_fit_recovers_phase_and_slope():
    # r = 655 + m / 2 on every pilot and chain (2^-16 turn)
    sum_residual = sum(2 * (655 + m // 2) for m in ptu.PILOT_SUBCARRIERS)
    sum_weighted = sum(m * 2 * (655 + m // 2) for m in ptu.PILOT_SUBCARRIERS)
    assert (sum_residual, sum_weighted) == (83840, 85490688)
    assert ptu.fit(sum_residual, sum_weighted, 51445, 0) == (655 << 16, 1 << 15)


def test_fit_with_pilot_mean():
    # pilot set moved up by 8 subcarriers, r = 300 + m / 4
    pilots = [m + 8 for m in ptu.PILOT_SUBCARRIERS]
    assert ptu.lsq_gains(pilots, 8) == (51445, 411558)
    sum_residual = sum(2 * (300 + m // 4) for m in pilots)
    sum_weighted = sum((m - 8) * 2 * (300 + m // 4) for m in pilots)
    assert (sum_residual, sum_weighted) == (38656, 42745344)
    assert ptu.fit(sum_residual, sum_weighted, 51445, 411558) == (300 << 16, 1 << 14)


def test_estimate_wraps_and_saturates():
    assert ptu.estimate(0xFFFFFFF0, 0, 0x20, 0) == (0x10, 0)
    assert ptu.estimate(0, (1 << 31) - 10, 0, 100) == (0, (1 << 31) - 1)
    assert ptu.estimate(0, -(1 << 31) + 10, 0, -100) == (0, -(1 << 31))


def test_lane_divides_by_eight():
    assert ptu.lane(80000, -8000, 0, 0, 5) == (10000, -1000)
    assert ptu.lane(80000, 0, 1 << 30, 0, 5) == (0, -10000)
    assert ptu.lane(80000, 0, 0, 1 << 28, 4) == (0, -10000)


# ----------------------------------------------------------------------------
# Tone side
# ----------------------------------------------------------------------------

def symbol_beats(start, rotation, amplitude=100000):
    """One symbol with every tone at 'amplitude' rotated by rotation(m) turns."""
    beats = []
    for k in range(ptu.TONES):
        m = ptu.subcarrier(k)
        turn = rotation(m)
        tone = (round(amplitude * math.cos(2 * math.pi * turn)),
                round(amplitude * math.sin(2 * math.pi * turn)))
        beats.append((k, int(start and k == 0), int(m in ptu.PILOT_SUBCARRIERS),
                      int(k == ptu.TONES - 1), tone, tone))
    return beats


def test_tone_side_tracks_phase_and_slope():
    phase, slope = 0.03, 2.0e-5
    beats = symbol_beats(True, lambda m: 0.0) + symbol_beats(False, lambda m: phase + slope * m)
    entries, updates, side = ptu.tone_side(beats)
    assert not side.tone_order
    assert len(entries) == 2 * 2 * ptu.TONES
    (number, delta_phase, delta_slope), = updates
    assert number == 1
    assert abs(delta_phase - phase * 2 ** 32) < 2 ** 32 * 1e-4
    assert abs(delta_slope - slope * 2 ** 32) < 2 ** 32 * 2e-7
    for chain, index, i_value, q_value in entries[2 * ptu.TONES:]:
        assert abs(math.atan2(q_value, i_value)) < math.radians(0.2)
        assert abs(math.hypot(i_value, q_value) - 12500) < 8


def test_tone_side_waits_for_index_zero_and_flags_order():
    good = symbol_beats(True, lambda m: 0.0)
    beats = good[5:9] + good + good[:10] + good[20:30] + symbol_beats(False, lambda m: 0.0)
    entries, updates, side = ptu.tone_side(beats)
    assert side.tone_order
    assert side.frozen
    # reference, the restarted reference drained with zeros after index 9, then one
    # uncorrected symbol
    assert len(entries) == 3 * 2 * ptu.TONES
    aborted = entries[2 * ptu.TONES:4 * ptu.TONES]
    assert aborted[2 * 9][:2] == (0, 9) and aborted[2 * 9][2:] != (0, 0)
    assert aborted[2 * 10][:2] == (0, 10) and aborted[2 * 10][2:] == (0, 0)
    assert updates == []


def test_tone_side_discards_unfitted_tracked_symbol():
    reference = symbol_beats(True, lambda m: 0.0)
    tracked = symbol_beats(False, lambda m: 0.01)
    beats = reference + tracked[:100] + tracked
    entries, updates, side = ptu.tone_side(beats)
    assert side.tone_order
    assert updates == []
    assert len(entries) == 2 * 2 * ptu.TONES


def test_tone_side_keeps_symbol_fitted_before_order_error():
    reference = symbol_beats(True, lambda m: 0.0)
    tracked = symbol_beats(False, lambda m: 0.01)
    last_pilot = ptu.TONES - min(m for m in ptu.PILOT_SUBCARRIERS if m > 0)
    beats = (reference + tracked[:last_pilot + 1] + tracked[last_pilot + 3:last_pilot + 5]
             + symbol_beats(False, lambda m: 0.0))
    entries, updates, side = ptu.tone_side(beats)
    assert side.tone_order and side.frozen
    (number, delta_phase, _), = updates
    assert number == 1
    assert abs(delta_phase - 0.01 * 2 ** 32) < 2 ** 32 * 1e-4
    # reference, the kept symbol drained with its estimate, then one uncorrected symbol
    assert len(entries) == 3 * 2 * ptu.TONES
    kept = entries[2 * ptu.TONES:4 * ptu.TONES]
    for chain, index, i_value, q_value in kept[:2 * (last_pilot + 1)]:
        assert abs(math.atan2(q_value, i_value)) < math.radians(0.2)
    assert kept[2 * (last_pilot + 1)][:2] == (0, last_pilot + 1)
    assert all(entry[2:] == (0, 0) for entry in kept[2 * (last_pilot + 1):])


def test_tone_side_discards_symbol_one_pilot_short():
    reference = symbol_beats(True, lambda m: 0.0)
    tracked = symbol_beats(False, lambda m: 0.01)
    last_pilot = ptu.TONES - min(m for m in ptu.PILOT_SUBCARRIERS if m > 0)
    beats = reference + tracked[:last_pilot] + tracked[last_pilot + 1:last_pilot + 3]
    entries, updates, side = ptu.tone_side(beats)
    assert side.tone_order and side.frozen
    assert updates == []
    assert len(entries) == 2 * ptu.TONES


# ----------------------------------------------------------------------------
# Loop and update schedule
# ----------------------------------------------------------------------------

def test_loop_saturates_at_limits():
    registers = {"NCO_LIMIT": 1000, "CFO_GAIN": (32767 << 16) | 32767,
                 "SFO_GAIN": (32767 << 16) | 32767}
    config = ptu.Config(registers)
    loop = ptu.LoopState(0, config)
    assert loop.update(1 << 40, 1 << 30) == (1000, ptu.STEP_NOMINAL + 64425)
    assert loop.cfo_integrator == 1000 and loop.sfo_integrator == 64425
    assert loop.update(-(1 << 40), -(1 << 31)) == (-1000, ptu.STEP_NOMINAL - 64425)


def test_loop_preset():
    config = ptu.Config()
    loop = ptu.LoopState(0x7FFFFF, config)
    assert (loop.word, loop.step) == (3221225, ptu.STEP_NOMINAL - 64425)
    loop = ptu.LoopState(-1000000 & 0xFFFFFF, config)
    assert loop.word == -1000000
    assert loop.step == ptu.STEP_NOMINAL + 20004       # rnd(1311e6 / 65536)


def test_loop_gain_arithmetic():
    config = ptu.Config({"CFO_GAIN": (4096 << 16) | 8192, "SFO_GAIN": (0xF000 << 16) | 0})
    loop = ptu.LoopState(0, config)
    assert loop.update(4096 * 100, 1024) == (100 + 200, ptu.STEP_NOMINAL - 64)
    assert loop.update(4096 * 100, 0) == (200 + 200, ptu.STEP_NOMINAL - 64)


def small_packet_run(updates, sb_nsym=4, frozen=False, pairs=200, packet_pair=6,
                     next_pair=None, delay=1):
    registers = {"SYMBOL_LENGTH": 8, "UPDATE_DELAY": delay, "CFO_GAIN": 4096 << 16,
                 "SFO_GAIN": 0x1000 << 16}
    config = ptu.Config(registers)
    samples = [((n % 50, -n % 30), (n % 7, 3)) for n in range(pairs)]
    packets = [ptu.Packet(packet_pair, 0, sb_nsym, updates, frozen)]
    if next_pair is not None:
        packets.append(ptu.Packet(next_pair, 0, 0))
    outputs = []
    for output in ptu.time_domain(samples, packets, config):
        if output is ptu.HOLD:
            break
        outputs.append(output)
    return outputs


def test_packet_start_at_pair():
    outputs = small_packet_run([(4096 * 100, 0)] * 3)
    running = [o for o in outputs if o.packet_output is None]
    assert len(running) == 4                       # floor(1.5 k) < 6 for k = 0 to 3
    first = outputs[len(running)]
    assert first.start == 1 and first.packet_output == 0
    assert first.samples == (ptu.nco(6, -6 % 30, 0), ptu.nco(6, 3, 0))
    assert sum(o.start for o in outputs) == 1


def test_update_schedule():
    outputs = small_packet_run([(4096 * 100, 128), (4096 * 50, 0), (4096 * 10, 0)])
    words = {o.packet_output: o.word for o in outputs if o.packet_output is not None}
    steps = {o.packet_output: o.step for o in outputs if o.packet_output is not None}
    assert words[15] == 0 and words[16] == 100                  # (1 + 1) * 8
    assert steps[15] == ptu.STEP_NOMINAL and steps[16] == ptu.STEP_NOMINAL + 8
    assert words[23] == 100 and words[24] == 150                # (2 + 1) * 8
    assert words[31] == 150 and words[32] == 160                # (3 + 1) * 8
    assert words[max(words)] == 160                             # n = 4 > sb_nsym - 1


def test_update_hold():
    outputs = small_packet_run([(4096 * 100, 0)])
    assert outputs[-1].packet_output == 23                      # waits at (2 + 1) * 8
    outputs = small_packet_run([(4096 * 100, 0)], frozen=True)
    assert outputs[-1].packet_output > 100
    outputs = small_packet_run([], sb_nsym=1)
    assert outputs[-1].packet_output > 100


def test_update_delay_zero_stored_as_one():
    assert ptu.Config({"UPDATE_DELAY": 0}).update_delay == 1
    assert ptu.Config({"UPDATE_DELAY": 8}).update_delay == 1
    assert ptu.Config({"UPDATE_DELAY": 7}).update_delay == 7
    updates = [(4096 * 100, 0), (4096 * 50, 0)]
    zero = small_packet_run(updates, delay=0)
    one = small_packet_run(updates, delay=1)
    assert [(o.word, o.step) for o in zero] == [(o.word, o.step) for o in one]
    assert zero[-1].packet_output == 31                        # waits at (3 + 1) * 8


def test_update_of_earlier_packet_after_pulse():
    # Packet output 16 (n_k = 30, n_(k-1) = 28) is due for update 1, and with
    # K = 31 it is the earlier packet's last output.
    def tail(outputs):
        starts = [index for index, output in enumerate(outputs) if output.start]
        assert len(starts) == 2
        return outputs[starts[1] - 1], outputs[starts[1]]
    last, first = tail(small_packet_run([(4096 * 100, 0)], next_pair=31))
    assert last.packet_output == 16 and last.word == 100
    assert first.start == 1 and first.word == 0
    last, first = tail(small_packet_run([], next_pair=31))
    assert last.packet_output == 16 and last.word == 0
    # the pulse after pair K - 1 comes while output 16 waits for K up to 28 + 16
    last, first = tail(small_packet_run([], next_pair=44))
    assert last.packet_output == 25 and last.word == 0
    outputs = small_packet_run([], next_pair=45)
    assert outputs[-1].packet_output == 15 and sum(o.start for o in outputs) == 1


def test_sample_order_drop():
    beats = [(1, 5, 5), (0, 1, 2), (0, 9, 9), (1, 3, 4), (1, 7, 7), (0, 5, 6), (1, 7, 8)]
    pairs, dropped = ptu.pair_beats(beats)
    assert pairs == [((1, 2), (3, 4)), ((5, 6), (7, 8))]
    assert dropped == 3


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def test_cases_regenerate_identically(tmp_path):
    committed = ROOT / "tests" / "cases"
    result = subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"),
                             "--out", str(tmp_path)],
                            capture_output=True, text=True, timeout=1200)
    assert result.returncode == 0, result.stderr
    for name in CASE_NAMES:
        for file_name in CASE_FILES:
            fresh, kept = tmp_path / name / file_name, committed / name / file_name
            assert kept.is_file(), f"missing {kept}"
            assert filecmp.cmp(fresh, kept, shallow=False), f"{name}/{file_name} differs"
    for name in CASE_NAMES:
        assert sorted(p.name for p in (committed / name).iterdir()) == sorted(CASE_FILES)
