"""Checks of the reference model against numpy and the specification's examples."""

import numpy as np
import pytest

import make_cases as cases
import pss_model as model


def random_values(rng, amplitude, shape):
    return rng.integers(-amplitude, amplitude + 1, shape) + 1j * rng.integers(-amplitude, amplitude + 1, shape)


def full_scale_corners(rng, count):
    real = np.where(rng.integers(0, 2, count) == 1, 2047, -2048)
    imag = np.where(rng.integers(0, 2, count) == 1, 2047, -2048)
    return real + 1j * imag


def transform_error(forward, amplitude=1000, count=500):
    rng = np.random.default_rng(11 if forward else 12)
    values = random_values(rng, amplitude, (count, 256))
    exact = np.fft.fft(values) / 256 if forward else np.fft.ifft(values)
    error = model.transform(values, forward) - exact
    return np.maximum(np.abs(error.real), np.abs(error.imag)), model.saturation_counts(values, forward)


# Twiddles

@pytest.mark.parametrize("forward", [True, False])
def test_twiddle_table(forward):
    wr, wi = model.TWIDDLES[forward]
    sign = -1 if forward else 1
    assert [model.twiddle(e, forward) for e in (0, 64, 128, 192)] == [(2048, 0), (0, sign * 2048), (-2048, 0), (0, -sign * 2048)]

    trivial = np.arange(256) % 64 == 0
    assert np.abs(wr[~trivial]).max() <= 2047
    assert np.abs(wi[~trivial]).max() <= 2047

    exact = 2048 * np.exp(sign * 2j * np.pi * np.arange(256) / 256)
    assert np.all(np.abs(wr - exact.real) <= 0.5)
    assert np.all(np.abs(wi - exact.imag) <= 0.5)


def test_inverse_twiddles_are_conjugates():
    assert np.array_equal(model.TWIDDLES[True][0], model.TWIDDLES[False][0])
    assert np.array_equal(model.TWIDDLES[True][1], -model.TWIDDLES[False][1])


# Transforms

@pytest.mark.parametrize("forward", [True, False])
def test_transform_matches_numpy(forward):
    error, saturation = transform_error(forward)
    assert not any(saturation.values())
    assert error.max() <= 4.0
    assert np.sqrt(np.mean(error ** 2)) <= 1.0


@pytest.mark.parametrize("forward", [True, False])
def test_passes_match_numpy(forward):
    rng = np.random.default_rng(13)
    values = random_values(rng, 1000, (200, 16))
    exact = np.fft.fft(values) / 16 if forward else np.fft.ifft(values)
    for passes in (model.pass_a, model.pass_b):
        result = np.array([passes(row, forward) for row in values])
        error = result - exact
        assert max(np.abs(error.real).max(), np.abs(error.imag).max()) <= 2.0


@pytest.mark.parametrize("forward", [True, False])
def test_transform_is_pass_a_twiddle_pass_b(forward):
    rng = np.random.default_rng(14)
    values = random_values(rng, 2047, 256)
    columns = np.array([model.pass_a(values[column::16], forward) for column in range(16)])
    twiddled = np.zeros((16, 16), dtype=complex)
    for column in range(16):
        for group in range(16):
            rotated = model.rotate(columns[column, group], group * column, forward)
            twiddled[column, group] = model.sat12(rotated.real) + 1j * model.sat12(rotated.imag)
    groups = np.array([model.pass_b(twiddled[:, group], forward) for group in range(16)])
    assert np.array_equal(model.transform(values, forward), groups.T.reshape(256))


def test_stream_order():
    order = model.stream_order()
    assert order[16 * 3 + 5] == 3 + 16 * 5
    assert sorted(order) == list(range(256))
    assert np.array_equal(order[order], np.arange(256))


def test_clipped_tone_saturates():
    window = cases.clipped_tone(4, pairs=256)
    column = model.pass_a(window[8::16], True)
    assert column[4] == 2047 + 2047j

    rotated = model.rotate(column[4], 4 * 8, True)
    assert rotated.real == 2895
    assert model.sat12(rotated.real) == 2047

    saturation = model.saturation_counts(window, True)
    assert saturation["interpass"] > 0
    assert saturation["rothalf"] > 0
    assert model.transform(window, True)[4] == 2047 + 1j


def test_full_scale_products_saturate_inverse():
    rng = np.random.default_rng(15)
    spectrum = model.transform(full_scale_corners(rng, 256), True)
    roots = cases.pss_roots()
    lane_input = model.product(spectrum, roots[:, 0], 0, 0)
    assert np.abs(lane_input.real).max() >= 2047
    assert model.saturation_counts(lane_input, False)["rothalf"] > 0


# Product, magnitude, accumulation, peaks

def test_product_rounding_and_saturation():
    spectrum = np.zeros(256, dtype=complex)
    root = np.zeros(256, dtype=complex)
    spectrum[:5] = [16, -16, 17, -2048 - 2048j, 2047 + 2047j]
    root[:5] = [1, 1, 1, 127, 127 - 128j]
    assert list(model.product(spectrum, root, 0, 5)[:3]) == [1, 0, 1]
    assert model.product(spectrum, root, 0, 0)[3] == -2048 - 2048j
    assert model.product(spectrum, root, 0, 0)[4] == 2047 - 2047j
    assert model.product(spectrum, root, 0, 0)[0] == 16
    assert model.product(spectrum, root, 1, 0)[0] == -16


def test_power_limit():
    assert list(model.power([90 + 10j, 64 + 64j, 64 - 63j, -2048 - 2048j])) == [8191, 8191, 8065, 8191]


def test_accumulator_saturates():
    total = model.accumulate(None, np.array([8191, 5]), True)
    for _ in range(40):
        total = model.accumulate(total, np.array([8191, 5]), False)
    assert list(total) == [model.ACCUMULATOR_LIMIT, 205]


@pytest.mark.parametrize("occasion_bits, largest", [(4, 262112), (5, model.ACCUMULATOR_LIMIT)])
def test_largest_sum_of_a_search(occasion_bits, largest):
    total = None
    for _ in range(2 << occasion_bits):
        total = model.accumulate(total, np.array([model.POWER_LIMIT]), total is None)
    assert total[0] == largest


def test_saturation_takes_seventeen_occasions():
    total = None
    sums = []
    for _ in range(34):
        total = model.accumulate(total, np.array([model.POWER_LIMIT]), total is None)
        sums.append(int(total[0]))
    assert sums[31] == 262112
    assert sums[32] == sums[33] == model.ACCUMULATOR_LIMIT


def test_peak_rule():
    profile = np.zeros(512, dtype=np.int64)
    assert model.profile_peak(profile) == (0, 0)
    profile[[1, 16]] = 77
    assert model.profile_peak(profile) == (77, 1)
    profile[[300, 316]] = 90
    assert model.profile_peak(profile) == (90, 300)

    rng = np.random.default_rng(16)
    for _ in range(20):
        profile = rng.integers(0, 40, 512)
        assert model.profile_peak(profile) == (profile.max(), int(np.argmax(profile)))


def test_occasion_matches_lane_helpers():
    rng = np.random.default_rng(17)
    roots = cases.pss_roots()
    occasion = cases.pss_occasion(rng, root=1, offset=2, delay=200)
    magnitude = model.occasion_powers(occasion, roots, 5)
    for block, antenna, root, offset in [(0, 0, 0, -3), (1, 1, 1, 2), (3, 0, 2, 0), (2, 1, 1, 3)]:
        spectrum = model.transform(occasion[128 * block:128 * block + 256, antenna], True)
        lane = model.power(model.correlate(spectrum, roots[:, root], offset, 5))
        assert np.array_equal(lane[:128], magnitude[antenna, root, offset + 3, 128 * block:128 * block + 128])


# PSS searches

def test_pss_sequences():
    sequences = [model.pss_sequence(root) for root in range(3)]
    assert list(sequences[0][:8]) == [1, -1, -1, 1, -1, -1, -1, -1]
    for root, sequence in enumerate(sequences):
        assert sequence.sum() == -1
        assert np.array_equal(sequence, np.roll(sequences[0], -43 * root))


def test_root_spectrum_format():
    roots = cases.pss_roots()
    assert np.abs(roots.real).max() <= 127
    assert np.abs(roots.imag).max() <= 127
    assert 60 <= np.sqrt(np.mean(np.abs(roots) ** 2)) <= 68


DELAYS = [0, 127, 128, 129, 255, 300, 511]


@pytest.mark.parametrize("number, delay", list(enumerate(DELAYS)))
def test_reference_found_at_delay(number, delay):
    rng = np.random.default_rng(200 + number)
    root = number % 3
    offset = number % 7 - 3
    occasion = cases.pss_occasion(rng, root, offset, delay, noise_rms=30.0)
    peaks = model.search_peaks([occasion], cases.pss_roots(), 5)
    assert peaks[root][offset + 3][1] == delay
    assert peaks[root][offset + 3][0] == max(peak[0] for row in peaks for peak in row)


def realistic_search():
    occasion = cases.realistic_occasion()
    return occasion, model.search_peaks([occasion], cases.pss_roots(), 5)


def test_realistic_level():
    occasion, peaks = realistic_search()
    assert 500 <= np.sqrt(np.mean(np.abs(occasion[300:428]) ** 2)) <= 700
    value, delay = peaks[1][5]
    others = [peak[0] for root, row in enumerate(peaks) for offset, peak in enumerate(row) if (root, offset) != (1, 5)]
    assert delay == 300
    assert 4000 <= value <= 8000
    assert value >= 2 * max(others)


# Packet-level behaviour

def search_beats(occasions, shift=5, pairs=None):
    beats = [model.config_beat(len(occasions), shift)]
    for occasion in occasions:
        beats += cases.samples_packet(occasion if pairs is None else occasion[:pairs])
    return beats


@pytest.fixture(scope="module")
def stimulus():
    rng = np.random.default_rng(400)
    roots = cases.pss_roots()
    first = cases.pss_occasion(rng, root=0, offset=1, delay=90)
    second = cases.pss_occasion(rng, root=2, offset=-1, delay=410)
    expected = model.report_beats(model.search_peaks([first, second], roots, 5))
    return roots, first, second, expected


def test_report_format(stimulus):
    roots, first, second, expected = stimulus
    results = model.run_case(cases.roots_packet(roots) + search_beats([first, second]))
    assert results == expected
    assert [beat[0] for beat in results] == [0] * 20 + [1]
    assert results[19][1] >> 48 == 0x25


def test_search_ended_by_config_or_roots(stimulus):
    roots, first, second, expected = stimulus
    for interrupt in ([model.config_beat(3, 1)], cases.roots_packet(roots)):
        beats = cases.roots_packet(roots) + search_beats([first, second])[:642] + interrupt
        beats += cases.samples_packet(second) + search_beats([first, second])
        assert model.run_case(beats) == expected


def test_dropped_packets(stimulus):
    roots, first, second, expected = stimulus
    beats = cases.samples_packet(first) + cases.roots_packet(roots)
    beats += [(0, 5), (1, 6)] + cases.unknown_packet(0x7777, [model.config_beat(1, 0)[1]])
    beats += [model.config_beat(2, 5)] + cases.samples_packet(first)
    beats += [model.header_beat(0x0100, last=True)] + cases.samples_packet(second)
    assert model.run_case(beats) == expected


def test_short_and_long_packets(stimulus):
    roots, first, second, _ = stimulus
    padded = np.vstack([first[:400], np.zeros((240, 2))])
    expected = model.report_beats(model.search_peaks([padded, second], roots, 5))
    longer = np.vstack([second, first[:60]])
    beats = cases.roots_packet(roots) + [model.config_beat(2, 5)]
    beats += cases.samples_packet(first[:400]) + cases.samples_packet(longer)
    assert model.run_case(beats) == expected


def test_roots_packet_lengths(stimulus):
    roots = stimulus[0]
    block = model.Block()
    for last, data in cases.roots_packet(np.vstack([roots, roots[:5]])):
        block.take(last, data)
    assert np.array_equal(block.roots, roots)

    for last, data in cases.roots_packet(roots[:100, [2, 0, 1]]):
        block.take(last, data)
    assert np.array_equal(block.roots[:100], roots[:100, [2, 0, 1]])
    assert np.array_equal(block.roots[100:], roots[100:])


def test_config_fields_and_payload(stimulus):
    roots, first, second, expected = stimulus
    beats = cases.roots_packet(roots) + [model.header_beat(model.PACKET_CONFIG, 0xABCD_0000_F5F1), (0, 7), (1, 0x0001 << 48)]
    beats += cases.samples_packet(first) + cases.samples_packet(second)
    assert model.run_case(beats) == expected


# Occasion field

def test_config_beat_occasion_field():
    assert model.config_beat(16, 5)[1] & 0x1F == 0x0F
    assert model.config_beat(17, 5, model.REVISION_OCCASION_BITS)[1] & 0x1F == 0x10
    assert model.config_beat(32, 5, model.REVISION_OCCASION_BITS)[1] & 0x1F == 0x1F
    for occasions, occasion_bits in [(0, 4), (17, 4), (0, 5), (33, 5)]:
        with pytest.raises(ValueError):
            model.config_beat(occasions, 5, occasion_bits)


def test_occasion_count():
    header = model.header_beat(model.PACKET_CONFIG, 0x0511)[1]
    assert model.occasion_count(header) == 2
    assert model.occasion_count(header, model.REVISION_OCCASION_BITS) == 18


def test_config_bit_4(stimulus):
    roots, first, second, expected = stimulus
    for fields, revision_expected in [(0xABCD_0000_F5F1, []), (cases.REVISION_PACKETS_CONFIG, expected)]:
        beats = cases.roots_packet(roots) + [model.header_beat(model.PACKET_CONFIG, fields), (0, 7), (1, 0x0001 << 48)]
        beats += cases.samples_packet(first) + cases.samples_packet(second)
        assert model.run_case(beats) == expected
        assert model.run_case(beats, occasion_bits=model.REVISION_OCCASION_BITS) == revision_expected


def test_resets(stimulus):
    roots, first, second, expected = stimulus
    beats = cases.roots_packet(roots) + search_beats([first, second])
    assert model.run_case(beats, result_reset=7) == expected[:7]

    cut = len(beats) + 300
    beats += search_beats([first, second]) + search_beats([first, second])
    assert model.run_case(beats, input_resets=[cut]) == expected + expected

    cut = len(cases.roots_packet(roots)) + 100
    beats = cases.roots_packet(roots) + search_beats([first])[:100] + search_beats([first, second])
    assert model.run_case(beats, input_resets=[cut]) == expected


# Generated cases

def test_tie_case():
    occasion = cases.tie_stimulus()
    total = model.occasion_powers(occasion, cases.pss_roots(), cases.TIE_SHIFT).sum(axis=0)
    across, within = total[0, 3], total[1, 3]
    assert across[1] == across[16] == across.max()
    assert within[300] == within[316] == within.max()
    peaks = model.search_peaks([occasion], cases.pss_roots(), cases.TIE_SHIFT)
    assert peaks[0][3] == (across[1], 1)
    assert peaks[1][3] == (within[300], 300)


def clipped_saturation(shift):
    occasion = cases.clipped_occasion()
    roots = cases.pss_roots()
    windows = np.array([occasion[128 * block:128 * block + 256].T for block in range(4)])
    spectra = model.transform(windows, True)
    lane_inputs = [model.product(spectra, roots[:, root], offset, shift) for root in range(3) for offset in range(-3, 4)]
    return model.saturation_counts(windows, True), model.saturation_counts(np.array(lane_inputs), False)


def test_levels_case_saturates_both_transforms():
    forward, _ = clipped_saturation(3)
    _, inverse = clipped_saturation(0)
    assert all(forward.values())
    assert all(inverse.values())


# Revision cases

def padded(occasion):
    return np.vstack([occasion, np.zeros((model.OCCASION_PAIRS - len(occasion), model.ANTENNAS))])


def config_headers(beats):
    headers = []
    expect_header = True
    for last, data in beats:
        if expect_header:
            if data >> 48 == 0:
                continue
            expect_header = False
            if data >> 48 == model.PACKET_CONFIG:
                headers.append(data)
        expect_header = bool(last)
    return headers


def report_value(results, report, root, offset):
    _, data = results[model.REPORT_BEATS * report + 7 * root + offset + 3]
    return data & model.ACCUMULATOR_LIMIT, data >> 32 & 0x1FF


def test_revision_packets_case():
    revision = cases.revision_packets()
    header = config_headers(revision.beats)[0]
    assert header & 0x1F == 0x01
    assert header & 0xFFFF_FFFF_F8E0 == 0xFFFF_FFFF_F8E0
    assert revision.results() == cases.packets().results()


def test_revision_levels_case():
    case = cases.revision_levels()
    results = case.results()
    assert [header & 0x1F for header in config_headers(case.beats)] == [0x00, 0x10]
    assert report_value(results, 0, 0, -2) == (2 * model.POWER_LIMIT, 70)
    assert report_value(results, 1, 0, -2) == (model.ACCUMULATOR_LIMIT, 70)
    assert model.run_case(case.beats) != results

    # every occasion clips at delay 70, so 16 of them would stop at 262,112
    for occasions in cases.levels_occasions():
        for occasion in occasions:
            magnitude = model.occasion_powers(padded(occasion), cases.pss_roots(), cases.SATURATION_SHIFT)
            assert list(magnitude[:, 0, 1, 70]) == [model.POWER_LIMIT] * 2


def test_revision_tie_case():
    case = cases.revision_tie()
    results = case.results()
    assert [header & 0x1F for header in config_headers(case.beats)] == [0x1F]
    assert report_value(results, 0, 1, 1) == (model.ACCUMULATOR_LIMIT, 1)

    search = model.Search(32, cases.SATURATION_SHIFT)
    for number, occasion in enumerate(cases.tie_occasions()):
        search.add(padded(occasion), cases.pss_roots())
        tied = search.total[1, 4, list(cases.TIE_DELAYS)]
        if number == 15:
            assert tied.max() < model.ACCUMULATOR_LIMIT
        if number == 30:
            assert tied.max() < model.ACCUMULATOR_LIMIT and tied[0] != tied[1]
    assert list(tied) == [model.ACCUMULATOR_LIMIT] * 2

    # delay 16 is written first, so delay 1 takes the peak on an equal value
    order = model.processing_order()
    assert order.index(16) < order.index(1)


def test_bad_levels_differs_in_the_saturated_beat():
    good = cases.revision_levels().results()
    bad = cases.bad_levels().results
    changed = [index for index in range(len(good)) if good[index] != bad[index]]
    assert len(bad) == len(good) and len(changed) == 1
    assert good[changed[0]][1] & model.ACCUMULATOR_LIMIT == model.ACCUMULATOR_LIMIT
    assert bad[changed[0]][1] & model.ACCUMULATOR_LIMIT == model.ACCUMULATOR_LIMIT - 1


def test_committed_cases_are_current():
    for root, builders in cases.CASE_SETS.items():
        for name, build in builders.items():
            for file_name, text in build().files().items():
                path = root / name / file_name
                assert path.read_text() == text, path
