# ----------------------------------------------------------------------------
# ptu_model.py -- bit-exact reference model of Koheru-PTU
# ----------------------------------------------------------------------------

ATAN_TABLE = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
              652, 326, 163, 81, 41, 20, 10, 5)

CORDIC_X0 = 79592


# ----------------------------------------------------------------------------
# Rounding, saturation and wrapping
# ----------------------------------------------------------------------------

def rnd(value, shift):
    return (value + (1 << (shift - 1)) - (1 if value < 0 else 0)) >> shift


def sat_bits(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sat(value, limit):
    return max(-limit, min(limit, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def ph16(theta):
    return ((theta + (1 << 15)) % (1 << 32)) >> 16


# ----------------------------------------------------------------------------
# Rotation CORDIC
# ----------------------------------------------------------------------------

def sincos(phase):
    quadrant = (phase >> 14) & 3
    x, y, z = CORDIC_X0, 0, (phase & 0x3FFF) * 16
    for i, step in enumerate(ATAN_TABLE):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
    cos0 = sat(rnd(x, 2), 32767)
    sin0 = sat(rnd(y, 2), 32767)
    return ((cos0, sin0), (-sin0, cos0), (-cos0, -sin0), (sin0, -cos0))[quadrant]


# ----------------------------------------------------------------------------
# Vectoring CORDIC
# ----------------------------------------------------------------------------

def angle(i_value, q_value):
    if i_value >= 0:
        x, y, z = i_value, q_value, 0
    else:
        x, y, z = -i_value, -q_value, 1 << 19
    for i, step in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
    return ((z + 8) % (1 << 20)) >> 4


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

REGISTER_RESET = {
    "IQ0":            0x00004000,
    "IQ1":            0x00004000,
    "SYMBOL_LENGTH":  4352,
    "UPDATE_DELAY":   3,
    "PILOT_MEAN":     0,
    "LSQ_SLOPE_GAIN": 51445,
    "LSQ_PHASE_GAIN": 0,
    "CFO_GAIN":       0,
    "SFO_GAIN":       0,
    "NCO_LIMIT":      3221225,
    "SFO_RATIO":      1311,
}

STEP_NOMINAL = 3 << 29
STEP_LIMIT = 64425
TONES = 4096
PILOTS_PER_CHAIN = 64

# pilot set of the reference model (the block reads the pilot flag instead)
PILOT_SUBCARRIERS = tuple(sorted(
    sign * m for sign in (1, -1)
    for m in (44, 100, 172, 228, 292, 348, 420, 476, 540, 596, 668, 724, 788, 844, 916, 972,
              1036, 1092, 1164, 1220, 1284, 1340, 1412, 1468, 1532, 1588, 1660, 1716, 1780,
              1836, 1908, 1964)))


class Config:
    """Register fields as the datapaths see them, from 32-bit register words."""

    def __init__(self, registers=None):
        words = dict(REGISTER_RESET)
        words.update(registers or {})
        unknown = set(words) - set(REGISTER_RESET)
        if unknown:
            raise KeyError(f"unknown registers: {sorted(unknown)}")

        self.iq_gain = (signed(words["IQ0"], 16), signed(words["IQ1"], 16))
        self.iq_phase = (signed(words["IQ0"] >> 16, 16), signed(words["IQ1"] >> 16, 16))
        self.symbol_length = words["SYMBOL_LENGTH"] & 0x1FFF
        # the register stores a write of 0 as 1
        self.update_delay = (words["UPDATE_DELAY"] & 0x7) or 1
        self.pilot_mean = signed(words["PILOT_MEAN"], 12)
        self.slope_gain = words["LSQ_SLOPE_GAIN"] & 0xFFFFF
        self.phase_gain = signed(words["LSQ_PHASE_GAIN"], 32)
        self.cfo_kp = signed(words["CFO_GAIN"], 16)
        self.cfo_ki = signed(words["CFO_GAIN"] >> 16, 16)
        self.sfo_kp = signed(words["SFO_GAIN"], 16)
        self.sfo_ki = signed(words["SFO_GAIN"] >> 16, 16)
        self.nco_limit = words["NCO_LIMIT"] & 0xFFFFFF
        self.sfo_ratio = words["SFO_RATIO"] & 0xFFFF


def round_div(numerator, denominator):
    """Integer quotient rounded to nearest, ties away from zero."""
    sign = -1 if (numerator < 0) != (denominator < 0) else 1
    numerator, denominator = abs(numerator), abs(denominator)
    return sign * ((2 * numerator + denominator) // (2 * denominator))


def lsq_gains(pilot_subcarriers, mean=0):
    """LSQ_SLOPE_GAIN and LSQ_PHASE_GAIN for a pilot set used on both chains."""
    total = 2 * sum((m - mean) ** 2 for m in pilot_subcarriers)
    return round_div(1 << 43, total), round_div(mean << 43, total)


# ----------------------------------------------------------------------------
# Time-domain units
# ----------------------------------------------------------------------------

def iqc(i_value, q_value, gain, phase):
    return i_value, sat_bits(rnd(gain * q_value + phase * i_value, 14), 12)


def farrow_position(position):
    """Base pair n and 16-bit fraction mu of a position in 2^-30 pair."""
    rounded = position + (1 << 13)
    base = rounded >> 30
    return base, (rounded - (base << 30)) >> 14


def farrow(taps, mu):
    """Cubic Lagrange interpolation of taps (d(-1), d(0), d(1), d(2)) at mu."""
    before, d0, d1, d2 = taps
    h3 = -before + 3 * d0 - 3 * d1 + d2
    h2 = 3 * before - 6 * d0 + 3 * d1
    h1 = -2 * before - 3 * d0 + 6 * d1 - d2
    t2 = h2 + rnd(h3 * mu, 16)
    t1 = h1 + rnd(t2 * mu, 16)
    t0 = rnd(t1 * mu, 16)
    return sat_bits(d0 + rnd(t0 * 10923, 16), 12)


def nco(i_value, q_value, theta):
    c, s = sincos(ph16(theta))
    return (sat_bits(rnd(i_value * c + q_value * s, 13), 14),
            sat_bits(rnd(q_value * c - i_value * s, 13), 14))


# ----------------------------------------------------------------------------
# Loop
# ----------------------------------------------------------------------------

class LoopState:
    """Integrators, preset and the (w, step) in force of one packet."""

    def __init__(self, sb_cfo, config):
        self.config = config
        cfo = signed(sb_cfo, 24)
        self.word_preset = sat(cfo, config.nco_limit)
        self.step_preset = sat(-rnd(cfo * config.sfo_ratio, 16), STEP_LIMIT)
        self.cfo_integrator = 0
        self.sfo_integrator = 0
        self.word = self.word_preset
        self.step = STEP_NOMINAL + self.step_preset

    def update(self, error_phase, error_slope):
        cfg = self.config
        error_phase = sat_bits(error_phase, 32)
        self.cfo_integrator = sat(self.cfo_integrator + rnd(error_phase * cfg.cfo_ki, 24),
                                  cfg.nco_limit)
        self.word = sat(self.word_preset + self.cfo_integrator
                        + rnd(error_phase * cfg.cfo_kp, 24), cfg.nco_limit)
        self.sfo_integrator = sat(self.sfo_integrator + rnd(error_slope * cfg.sfo_ki, 16),
                                  STEP_LIMIT)
        self.step = STEP_NOMINAL + sat(self.step_preset + self.sfo_integrator
                                       + rnd(error_slope * cfg.sfo_kp, 16), STEP_LIMIT)
        return self.word, self.step


def update_output(symbol, config):
    """Packet output from which the update of tracked symbol n is in force."""
    return (symbol + config.update_delay) * config.symbol_length


# ----------------------------------------------------------------------------
# Time-domain path
# ----------------------------------------------------------------------------

class Packet:
    """One sb_pkt_start: marked pair K, sideband words and the updates so far.

    updates holds (error_phase, error_slope) of tracked symbols 1, 2, ... in
    order.  frozen says that no further update will arrive (tone order error).
    """

    def __init__(self, pair, sb_cfo, sb_nsym, updates=None, frozen=False):
        self.pair = pair
        self.sb_cfo = sb_cfo & 0xFFFFFF
        self.sb_nsym = sb_nsym & 0xFFF
        self.updates = list(updates or [])
        self.frozen = frozen


class FftOutput:
    __slots__ = ("start", "samples", "word", "step", "packet_output")

    def __init__(self, start, samples, word, step, packet_output):
        self.start = start
        self.samples = samples
        self.word = word
        self.step = step
        self.packet_output = packet_output

    def beats(self):
        """Both m_fft_ beats as (start, chain, i, q)."""
        return [(self.start, chain, i, q) for chain, (i, q) in enumerate(self.samples)]


HOLD = None

# pairs past the base of the last output formed that the block takes while an
# output waits, plus one for the marked pair
WAIT_REACH = 16


def pair_beats(beats):
    """Sample pairs from s_smp_ beats (chain, i, q) and the count of dropped beats."""
    pairs, dropped, expected, first = [], 0, 0, None
    for chain, i_value, q_value in beats:
        if chain != expected:
            dropped += 1
            continue
        if chain == 0:
            first = (i_value, q_value)
        else:
            pairs.append((first, (i_value, q_value)))
        expected ^= 1
    return pairs, dropped


def time_domain(pairs, packets, config):
    """Generator of FftOutput from the clk reset on.

    It yields HOLD while an output waits for an update that is not yet in its
    packet's list, so the caller can append the update and resume.  It ends
    when the next output needs a pair that is not in pairs.

    An update in the list has arrived before its output and is applied, also
    after the pulse of a later packet.  An update not in the list is taken as
    one that does not arrive before the pulse of the next packet, if that pulse
    can come while the output waits.
    """
    corrected = []
    for pair in pairs:
        corrected.append(tuple(iqc(i, q, config.iq_gain[c], config.iq_phase[c])
                               for c, (i, q) in enumerate(pair)))
    zero = ((0, 0), (0, 0))

    def tap(n):
        return corrected[n] if n >= 0 else zero

    pending = sorted(packets, key=lambda packet: packet.pair)
    packet, loop = None, None
    position, theta, index = 0, 0, 0
    word, step = 0, STEP_NOMINAL
    next_update = 1

    while True:
        if index > 0:
            # updates due at this output, in order
            while packet is not None and next_update:
                due = update_output(next_update, config)
                if index < due:
                    break
                if packet.sb_nsym and next_update > packet.sb_nsym - 1:
                    next_update = 0
                    break
                if next_update <= len(packet.updates):
                    word, step = loop.update(*packet.updates[next_update - 1])
                    next_update += 1
                    continue
                if packet.frozen:
                    next_update = 0
                    break
                # While output k waits, the block takes pairs up to n(k-1) + 15,
                # so the pulse after the chain-0 beat of pair K - 1 still comes
                # for K up to n(k-1) + 16.  It ends the wait, and neither this
                # update nor a later one of the packet is applied.
                previous, _ = farrow_position(position)
                if pending and pending[0].pair <= previous + WAIT_REACH:
                    next_update = 0
                    break
                yield HOLD
            position += step
            theta = (theta + word) % (1 << 32)

        base, mu = farrow_position(position)
        start = 0
        if pending and base >= pending[0].pair:
            packet = pending.pop(0)
            loop = LoopState(packet.sb_cfo, config)
            position, theta, index = packet.pair << 30, 0, 0
            word, step = loop.word, loop.step
            next_update = 1
            base, mu = packet.pair, 0
            start = 1
        if base + 2 >= len(corrected):
            return

        samples = []
        for chain in range(2):
            taps = [tap(base + j)[chain] for j in (-1, 0, 1, 2)]
            i_value = farrow([t[0] for t in taps], mu)
            q_value = farrow([t[1] for t in taps], mu)
            samples.append(nco(i_value, q_value, theta))
        yield FftOutput(start, tuple(samples), word, step,
                        index if packet is not None else None)
        index += 1


def fft_stream(beats, packets, registers=None):
    """m_fft_ outputs for the s_smp_ beats, the packet starts and the registers.

    Stops at an output that waits for an update that was not given.
    """
    config = Config(registers)
    pairs, _ = pair_beats(beats)
    outputs = []
    for output in time_domain(pairs, packets, config):
        if output is HOLD:
            break
        outputs.append(output)
    return outputs


# ----------------------------------------------------------------------------
# Estimation units
# ----------------------------------------------------------------------------

def subcarrier(index):
    return signed(index, 12)


def predicted_phase(phase, slope, m):
    return ph16((phase + slope * m) % (1 << 32))


def residual(pilot_angle, reference, prediction):
    return signed((pilot_angle - reference - prediction) % (1 << 16), 15)


def fit(sum_residual, sum_weighted, slope_gain, phase_gain):
    """Phase and slope increments (2^-32 turn, 2^-32 turn a subcarrier)."""
    delta_slope = rnd(sum_weighted * slope_gain, 27)
    delta_phase = sum_residual * 512 - rnd(sum_weighted * phase_gain, 27)
    return delta_phase, delta_slope


def estimate(phase, slope, delta_phase, delta_slope):
    return (phase + delta_phase) % (1 << 32), sat_bits(slope + delta_slope, 32)


def derotate_tone(i_value, q_value, c, s):
    return (sat_bits(rnd(i_value * c + q_value * s, 18), 16),
            sat_bits(rnd(q_value * c - i_value * s, 18), 16))


def lane(i_value, q_value, phase, slope, m):
    return derotate_tone(i_value, q_value, *sincos(predicted_phase(phase, slope, m)))


# ----------------------------------------------------------------------------
# Tone side
# ----------------------------------------------------------------------------

REFERENCE, TRACKED, UNCORRECTED = "reference", "tracked", "uncorrected"


class _Symbol:
    def __init__(self, kind, number):
        self.kind = kind
        self.number = number
        self.tones = {}
        self.pilots = 0
        self.sum_residual = 0
        self.sum_weighted = 0
        self.phase = 0
        self.slope = 0
        self.fitted = False
        self.next_index = 0


class ToneSide:
    """Tone buffer, estimator and lanes, beat by beat.

    Drain timing is not modelled.  A drain is taken to start as soon as the
    rules of the specification allow it, which assumes that the drain of the
    symbol before has ended (m_det_tready at 1 and tones at the FFT rate).
    """

    def __init__(self, registers=None):
        self.config = Config(registers)
        self.entries = []
        self.updates = []
        self.estimates = []
        self.tone_order = False
        self.frozen = False
        self.symbol = None
        self.expecting = False
        self.tracking = False
        self.packet_symbols = 0
        self.phase = 0
        self.slope = 0
        self.pilot_file = [0] * (2 * PILOTS_PER_CHAIN)
        self.mean = self.config.pilot_mean
        self.slope_gain = self.config.slope_gain
        self.phase_gain = self.config.phase_gain

    def beat(self, index, start, pilot, last, tone0, tone1):
        """One s_tone_ beat; tone0 and tone1 are (i, q) of chains 0 and 1."""
        symbol = self.symbol
        expected = symbol.next_index if symbol is not None else 0
        if symbol is None and not self.expecting:
            if index != 0:
                return
        elif index != expected or bool(last) != (index == TONES - 1):
            self.tone_order = True
            self.frozen = self.frozen or self.tracking
            self.tracking = False
            if symbol is not None:
                self._abort()
            self.expecting = False
            if index != 0:
                return
            symbol = None
        if symbol is None:
            symbol = self._open(start)

        symbol.tones[index] = (tone0, tone1)
        symbol.next_index = index + 1
        if pilot and symbol.pilots < PILOTS_PER_CHAIN:
            self._pilot(symbol, index, tone0, tone1)
        if index == TONES - 1:
            if symbol.kind == TRACKED and not symbol.fitted:
                self._fit(symbol)
            self._drain(symbol)
            self.symbol = None
            self.expecting = True

    def _open(self, start):
        if start:
            self.tracking = True
            self.frozen = False
            self.packet_symbols = 0
            self.phase, self.slope = 0, 0
            self.mean = self.config.pilot_mean
            self.slope_gain = self.config.slope_gain
            self.phase_gain = self.config.phase_gain
            symbol = _Symbol(REFERENCE, 0)
        elif self.tracking:
            self.packet_symbols += 1
            symbol = _Symbol(TRACKED, self.packet_symbols)
        else:
            symbol = _Symbol(UNCORRECTED, None)
        self.symbol = symbol
        self.expecting = False
        return symbol

    def _pilot(self, symbol, index, tone0, tone1):
        j = symbol.pilots
        symbol.pilots += 1
        angles = (angle(*tone0), angle(*tone1))
        if symbol.kind == REFERENCE:
            self.pilot_file[j] = angles[0]
            self.pilot_file[PILOTS_PER_CHAIN + j] = angles[1]
        elif symbol.kind == TRACKED:
            m = subcarrier(index)
            prediction = predicted_phase(self.phase, self.slope, m)
            total = (residual(angles[0], self.pilot_file[j], prediction)
                     + residual(angles[1], self.pilot_file[PILOTS_PER_CHAIN + j], prediction))
            symbol.sum_residual += total
            symbol.sum_weighted += (m - self.mean) * total
            if symbol.pilots == PILOTS_PER_CHAIN:
                self._fit(symbol)

    def _fit(self, symbol):
        delta_phase, delta_slope = fit(symbol.sum_residual, symbol.sum_weighted,
                                       self.slope_gain, self.phase_gain)
        self.phase, self.slope = estimate(self.phase, self.slope, delta_phase, delta_slope)
        symbol.phase, symbol.slope = self.phase, self.slope
        symbol.fitted = True
        self.updates.append((symbol.number, delta_phase, delta_slope))
        self.estimates.append((symbol.number, self.phase, self.slope))

    def _drain(self, symbol):
        for index in range(TONES):
            tones = symbol.tones.get(index, ((0, 0), (0, 0)))
            m = subcarrier(index)
            c, s = sincos(predicted_phase(symbol.phase, symbol.slope, m))
            for chain, (i_value, q_value) in enumerate(tones):
                self.entries.append((chain, index) + derotate_tone(i_value, q_value, c, s))

    def _abort(self):
        symbol = self.symbol
        started = symbol.kind != TRACKED or symbol.fitted
        if started:
            self._drain(symbol)
        self.symbol = None


def tone_side(beats, registers=None):
    """Detector entries, updates and status from s_tone_ beats.

    beats are (index, start, pilot, last, (i0, q0), (i1, q1)).  Entries are
    (chain, index, i, q) in drain order, updates (n, delta_phase, delta_slope).
    """
    side = ToneSide(registers)
    for beat in beats:
        side.beat(*beat)
    return side.entries, side.updates, side
