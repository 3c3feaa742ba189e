"""Bit-exact reference model of TSURUGI-PSS."""

import math

import numpy as np

POINTS = 256
ROOTS = 3
OFFSETS = 7
DELAYS = 512
BLOCKS = 4
BLOCK_PAIRS = 128
OCCASION_PAIRS = 640
ANTENNAS = 2
POWER_LIMIT = 8191
ACCUMULATOR_LIMIT = (1 << 18) - 1
REPORT_BEATS = ROOTS * OFFSETS
OCCASION_BITS = 4
REVISION_OCCASION_BITS = 5

PACKET_CONFIG = 0x0001
PACKET_ROOTS = 0x0002
PACKET_SAMPLES = 0x0003

BIT_REVERSE = np.array([int(f"{index:04b}"[::-1], 2) for index in range(16)])
STREAM_ORDER = np.array([(index >> 4) + 16 * (index & 15) for index in range(POINTS)])


# Integer helpers

def sat12(x):
    """Clip to the 12-bit range -2048 to 2047."""
    return np.clip(x, -2048, 2047)


def multiply(xr, xi, wr, wi):
    """Complex product of integer pairs."""
    return xr * wr - xi * wi, xr * wi + xi * wr


def _saturate(x, stats, kind):
    if stats is not None:
        stats[kind] = stats.get(kind, 0) + int(np.count_nonzero((x < -2048) | (x > 2047)))
    return sat12(x)


def _split(values):
    values = np.asarray(values)
    real = np.rint(values.real).astype(np.int64)
    imag = np.rint(values.imag).astype(np.int64)
    if np.any(real != values.real) or np.any(imag != values.imag):
        raise ValueError("values must be complex integers")
    return real, imag


def _join(real, imag):
    return real.astype(np.float64) + 1j * imag.astype(np.float64)


# Twiddle factors

def twiddle_table(forward):
    """Integer twiddles (wr, wi) of W(e) for e from 0 to 255."""
    sign = -1.0 if forward else 1.0
    real = [math.floor(2048 * math.cos(2 * math.pi * e / POINTS) + 0.5) for e in range(POINTS)]
    imag = [math.floor(sign * 2048 * math.sin(2 * math.pi * e / POINTS) + 0.5) for e in range(POINTS)]
    return np.array(real, dtype=np.int64), np.array(imag, dtype=np.int64)


TWIDDLES = {True: twiddle_table(True), False: twiddle_table(False)}


def twiddle(exponent, forward):
    """Integer twiddle (wr, wi) of W(exponent)."""
    wr, wi = TWIDDLES[bool(forward)]
    return int(wr[exponent % POINTS]), int(wi[exponent % POINTS])


# Radix-2 stages

def _pass_a(xr, xi, forward, stats=None):
    wr, wi = TWIDDLES[bool(forward)]
    for stage in range(4):
        span = 8 >> stage
        shape = xr.shape[:-1] + (16 // (2 * span), 2, span)
        vr = xr.reshape(shape)
        vi = xi.reshape(shape)
        exponent = 16 * np.arange(span) * (8 // span)

        sum_r = sat12((vr[..., 0, :] + vr[..., 1, :] + 1) >> 1)
        sum_i = sat12((vi[..., 0, :] + vi[..., 1, :] + 1) >> 1)

        pr, pi = multiply(vr[..., 0, :] - vr[..., 1, :], vi[..., 0, :] - vi[..., 1, :], wr[exponent], wi[exponent])
        dif_r = _saturate((pr + 2048) >> 12, stats, "rothalf")
        dif_i = _saturate((pi + 2048) >> 12, stats, "rothalf")

        xr = np.stack([sum_r, dif_r], axis=-2).reshape(xr.shape)
        xi = np.stack([sum_i, dif_i], axis=-2).reshape(xi.shape)
    return xr[..., BIT_REVERSE], xi[..., BIT_REVERSE]


def _pass_b(xr, xi, forward, stats=None):
    wr, wi = TWIDDLES[bool(forward)]
    xr = xr[..., BIT_REVERSE]
    xi = xi[..., BIT_REVERSE]
    for stage in range(4):
        span = 1 << stage
        shape = xr.shape[:-1] + (16 // (2 * span), 2, span)
        vr = xr.reshape(shape)
        vi = xi.reshape(shape)
        exponent = 16 * np.arange(span) * (8 // span)

        ar = vr[..., 0, :] << 11
        ai = vi[..., 0, :] << 11
        tr, ti = multiply(vr[..., 1, :], vi[..., 1, :], wr[exponent], wi[exponent])

        top_r = _saturate((ar + tr + 2048) >> 12, stats, "addhalf")
        top_i = _saturate((ai + ti + 2048) >> 12, stats, "addhalf")
        bottom_r = _saturate((ar - tr + 2048) >> 12, stats, "subhalf")
        bottom_i = _saturate((ai - ti + 2048) >> 12, stats, "subhalf")

        xr = np.stack([top_r, bottom_r], axis=-2).reshape(xr.shape)
        xi = np.stack([top_i, bottom_i], axis=-2).reshape(xi.shape)
    return xr, xi


def _rotate(yr, yi, exponent, forward):
    wr, wi = TWIDDLES[bool(forward)]
    pr, pi = multiply(yr, yi, wr[exponent % POINTS], wi[exponent % POINTS])
    return (pr + 1024) >> 11, (pi + 1024) >> 11


INTERPASS_EXPONENT = np.outer(np.arange(16), np.arange(16))


def _transform(xr, xi, forward, stats=None):
    batch = xr.shape[:-1]

    # pass A on each column
    column_r = xr.reshape(batch + (16, 16)).swapaxes(-1, -2)
    column_i = xi.reshape(batch + (16, 16)).swapaxes(-1, -2)
    yr, yi = _pass_a(column_r, column_i, forward, stats)

    # inter-pass twiddle
    zr, zi = _rotate(yr, yi, INTERPASS_EXPONENT, forward)
    zr = _saturate(zr, stats, "interpass")
    zi = _saturate(zi, stats, "interpass")

    # pass B on each group
    outr, outi = _pass_b(zr.swapaxes(-1, -2), zi.swapaxes(-1, -2), forward, stats)
    return outr.swapaxes(-1, -2).reshape(batch + (POINTS,)), outi.swapaxes(-1, -2).reshape(batch + (POINTS,))


def pass_a(values, forward):
    """Pass A (decimation in frequency) on 16 values, outputs in natural order."""
    return _join(*_pass_a(*_split(values), forward))


def pass_b(values, forward):
    """Pass B (decimation in time) on 16 values, outputs in natural order."""
    return _join(*_pass_b(*_split(values), forward))


def rotate(values, exponent, forward):
    """Inter-pass product floor(y W(e) / 2048 + 1/2) before saturation."""
    return _join(*_rotate(*_split(values), np.asarray(exponent), forward))


def transform(values, forward):
    """256-point transform of complex integers in element order (batched on leading axes)."""
    return _join(*_transform(*_split(values), forward))


def saturation_counts(values, forward):
    """Number of clipped components per stage kind in one or more transforms."""
    stats = {}
    _transform(*_split(values), forward, stats)
    return stats


def stream_order():
    """Element index of each lane cycle, for inputs and outputs alike."""
    return STREAM_ORDER.copy()


# Correlation

def _product(sr, si, rr, ri, shift):
    pr, pi = multiply(sr, si, rr, ri)
    half = (1 << shift) >> 1
    return sat12((pr + half) >> shift), sat12((pi + half) >> shift)


def product(spectrum, root, offset, shift):
    """Lane inputs sat12(floor(S[(k+m) mod 256] R[k] / 2^sh + 1/2)) in element order."""
    sr, si = _split(spectrum)
    rr, ri = _split(root)
    index = (np.arange(POINTS) + offset) % POINTS
    return _join(*_product(sr[..., index], si[..., index], rr, ri, shift))


def correlate(spectrum, root, offset, shift):
    """Inverse-transform outputs of one correlation in element order."""
    return transform(product(spectrum, root, offset, shift), forward=False)


def power(values):
    """Magnitude min(I^2 + Q^2, 8191) of complex integers."""
    real, imag = _split(values)
    return np.minimum(real * real + imag * imag, POWER_LIMIT)


def occasion_powers(pairs, roots, shift):
    """Magnitudes [antenna, root, offset index, delay] of one occasion of 640 pairs."""
    pr, pi = _split(np.asarray(pairs).reshape(OCCASION_PAIRS, ANTENNAS))
    starts = BLOCK_PAIRS * np.arange(BLOCKS)
    window = starts[:, None] + np.arange(POINTS)[None, :]
    sr, si = _transform(pr[window].swapaxes(1, 2), pi[window].swapaxes(1, 2), forward=True)

    rr, ri = _split(np.asarray(roots).reshape(POINTS, ROOTS).T)
    index = (np.arange(-3, 4)[:, None] + np.arange(POINTS)[None, :]) % POINTS
    shifted_r = sr[..., index][:, :, None, :, :]
    shifted_i = si[..., index][:, :, None, :, :]
    xr, xi = _product(shifted_r, shifted_i, rr[:, None, :], ri[:, None, :], shift)

    outr, outi = _transform(xr, xi, forward=False)
    magnitude = np.minimum(outr[..., :BLOCK_PAIRS] ** 2 + outi[..., :BLOCK_PAIRS] ** 2, POWER_LIMIT)
    return magnitude.transpose(1, 2, 3, 0, 4).reshape(ANTENNAS, ROOTS, OFFSETS, DELAYS)


# Accumulation and peaks

def accumulate(total, magnitude, replace):
    """One accumulator update: replace on the first update, else saturating add."""
    if replace:
        return np.asarray(magnitude, dtype=np.int64).copy()
    return np.minimum(total + magnitude, ACCUMULATOR_LIMIT)


def update_peak(peak, value, delay):
    """Running peak (value, delay) after one final sum, smaller delay winning a tie."""
    if value > peak[0] or (value == peak[0] and delay < peak[1]):
        return (value, delay)
    return peak


def processing_order():
    """Delays in the order in which the slice writes their final sums."""
    return [128 * block + group + 16 * index for block in range(BLOCKS) for group in range(16) for index in range(8)]


def profile_peak(profile):
    """Peak (value, delay) of one 512-delay profile, scanned in processing order."""
    peak = (0, 0)
    for delay in processing_order():
        peak = update_peak(peak, int(profile[delay]), delay)
    return peak


class Search:
    """Accumulators and occasion count of one search."""

    def __init__(self, count, shift):
        self.count = count
        self.shift = shift
        self.done = 0
        self.total = None

    def add(self, pairs, roots):
        """Accumulate one occasion and return True if it was the last."""
        magnitude = occasion_powers(pairs, roots, self.shift)
        for antenna in range(ANTENNAS):
            self.total = accumulate(self.total, magnitude[antenna], self.total is None)
        self.done += 1
        return self.done == self.count

    def peaks(self):
        """Peaks [root][offset index] of the final sums."""
        return [[profile_peak(self.total[root, offset]) for offset in range(OFFSETS)] for root in range(ROOTS)]


def search_peaks(occasions, roots, shift):
    """Peaks [root][offset index] of a complete search over a list of occasions."""
    search = Search(len(occasions), shift)
    for pairs in occasions:
        search.add(pairs, roots)
    return search.peaks()


# Beat formats

def report_beat(root, offset, value, delay, last):
    """Result beat (tlast, tdata) of one profile."""
    data = (value & ACCUMULATOR_LIMIT) | (delay & 0x1FF) << 32 | (offset & 7) << 48 | (root & 3) << 52
    return (int(bool(last)), data)


def report_beats(peaks):
    """The 21 result beats of a report, root 0 first and offsets -3 to +3."""
    beats = []
    for root in range(ROOTS):
        for offset in range(OFFSETS):
            value, delay = peaks[root][offset]
            beats.append(report_beat(root, offset, value, delay, len(beats) == REPORT_BEATS - 1))
    return beats


def _field(data, low, width):
    value = (data >> low) & ((1 << width) - 1)
    return value - (1 << width) if value >> (width - 1) else value


def _unsigned(value, width):
    return int(value) & ((1 << width) - 1)


def header_beat(code, fields=0, last=False):
    """Header beat (tlast, tdata) with a type code and header fields."""
    return (int(bool(last)), (code & 0xFFFF) << 48 | fields)


def config_beat(occasions, shift, occasion_bits=OCCASION_BITS):
    """CONFIG header beat without payload."""
    if not 1 <= occasions <= 1 << occasion_bits:
        raise ValueError(f"{occasions} occasions do not fit a field of {occasion_bits} bits")
    return header_beat(PACKET_CONFIG, occasions - 1 | (shift & 7) << 8, last=True)


def occasion_count(data, occasion_bits=OCCASION_BITS):
    """Occasions of a search from the occasion field of a CONFIG header."""
    return (data & ((1 << occasion_bits) - 1)) + 1


def pack_roots(bins):
    """ROOTS payload word of three conjugate root bins."""
    data = 0
    for root, value in enumerate(bins):
        data |= _unsigned(value.real, 8) << (16 * root) | _unsigned(value.imag, 8) << (16 * root + 8)
    return data


def unpack_roots(data):
    """Three conjugate root bins of a ROOTS payload word."""
    return [complex(_field(data, 16 * root, 8), _field(data, 16 * root + 8, 8)) for root in range(ROOTS)]


def pack_pair(pair):
    """SAMPLES payload word of one sample pair (antenna 0, antenna 1)."""
    data = 0
    for antenna, value in enumerate(pair):
        data |= _unsigned(value.real, 12) << (24 * antenna) | _unsigned(value.imag, 12) << (24 * antenna + 12)
    return data


def unpack_pair(data):
    """Sample pair (antenna 0, antenna 1) of a SAMPLES payload word."""
    return [complex(_field(data, 24 * antenna, 12), _field(data, 24 * antenna + 12, 12)) for antenna in range(ANTENNAS)]


# Packet-level model

class Block:
    """Packet-level behaviour of the block as seen at its ports."""

    def __init__(self, occasion_bits=OCCASION_BITS):
        self.occasion_bits = occasion_bits
        self.roots = np.zeros((POINTS, ROOTS), dtype=complex)
        self.reset()

    def reset(self):
        """Internal reset: clears packets and searches, keeps the roots."""
        self.expect_header = True
        self.packet = None
        self.index = 0
        self.pairs = []
        self.search = None

    def take(self, last, data):
        """Accept one input beat and return the result beats that it releases."""
        report = []
        if self.expect_header:
            code = data >> 48 & 0xFFFF
            if code == 0:
                return report
            self._start(code, data)
        else:
            self._payload(data)
            self.index += 1
        if last:
            report = self._end()
        return report

    def _start(self, code, data):
        self.expect_header = False
        self.index = 0
        self.packet = "unknown"
        if code == PACKET_CONFIG:
            self.search = Search(occasion_count(data, self.occasion_bits), data >> 8 & 7)
            self.packet = "config"
        elif code == PACKET_ROOTS:
            self.search = None
            self.packet = "roots"
        elif code == PACKET_SAMPLES and self.search is not None:
            self.pairs = []
            self.packet = "samples"

    def _payload(self, data):
        if self.packet == "roots" and self.index < POINTS:
            self.roots[self.index] = unpack_roots(data)
        elif self.packet == "samples" and self.index < OCCASION_PAIRS:
            self.pairs.append(unpack_pair(data))

    def _end(self):
        packet = self.packet
        self.expect_header = True
        self.packet = None
        if packet != "samples":
            return []
        return self._occasion()

    def _occasion(self):
        pairs = self.pairs + [[0j, 0j]] * (OCCASION_PAIRS - len(self.pairs))
        if not self.search.add(pairs, self.roots):
            return []
        peaks = self.search.peaks()
        self.search = None
        return report_beats(peaks)


def run_case(beats, input_resets=(), result_reset=None, occasion_bits=OCCASION_BITS):
    """Result beats accepted by the sink, given resets before beat indices and after a result count."""
    block = Block(occasion_bits)
    results = []
    pending = result_reset
    for number, (last, data) in enumerate(beats):
        if number in input_resets:
            block.reset()
        for beat in block.take(last, data):
            if pending is not None and len(results) == pending:
                block.reset()
                pending = None
                break
            results.append(beat)
    return results


# Reference signals

def pss_sequence(root):
    """NR PSS d(n) (+1 or -1) of N_ID2 = root on 127 subcarriers."""
    x = [0, 1, 1, 0, 1, 1, 1]
    for index in range(127 - 7):
        x.append((x[index + 4] + x[index]) % 2)
    return np.array([1 - 2 * x[(n + 43 * root) % 127] for n in range(127)])


def pss_reference(root):
    """128-sample PSS symbol at 30 kHz spacing and 3.84 Msps, unit rms."""
    spectrum = np.zeros(BLOCK_PAIRS, dtype=complex)
    subcarrier = np.arange(127) - 63
    spectrum[subcarrier % BLOCK_PAIRS] = pss_sequence(root)
    symbol = np.fft.ifft(spectrum)
    return symbol / np.sqrt(np.mean(np.abs(symbol) ** 2))


def root_spectrum(reference, magnitude=64.0):
    """Conjugate 256-bin spectrum of a reference zero-padded to 256, as 8-bit I/Q."""
    padded = np.zeros(POINTS, dtype=complex)
    padded[:len(reference)] = reference
    spectrum = np.conj(np.fft.fft(padded))
    spectrum *= magnitude / np.sqrt(np.mean(np.abs(spectrum) ** 2))
    real = np.clip(np.floor(spectrum.real + 0.5), -127, 127)
    imag = np.clip(np.floor(spectrum.imag + 0.5), -127, 127)
    return real + 1j * imag
