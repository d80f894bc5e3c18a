"""Tests of the Korcula-RRX reference model."""

import random

import pytest

import gen_cases
import krx_model as model

KEY = bytes.fromhex("2b7e151628aed2a6abf7158809cf4f3c")
SEED = bytes.fromhex("f0e1d2c3b4a5968778695a4b")


def direct_sum(samples, negative, num_taps, dead=0):
    length = len(samples)
    cir = []
    for k in range(num_taps):
        lag, phase = divmod(k, 8)
        sums = [0, 0]
        for m in range(lag + dead, length):
            sign = -1 if negative[m - lag] else 1
            for part in (0, 1):
                sums[part] += sign * samples[m][phase][part]
        cir.append(tuple(sums))
    return cir


def random_samples(rng, length):
    return [[(rng.randrange(-32, 32), rng.randrange(-32, 32)) for _ in range(8)]
            for _ in range(length)]


# AES-128

def test_aes128_fips197_appendix_c1():
    key = bytes.fromhex("000102030405060708090a0b0c0d0e0f")
    plaintext = bytes.fromhex("00112233445566778899aabbccddeeff")
    ciphertext = bytes.fromhex("69c4e0d86a7b0430d8cdb78070b4c55a")
    assert model.aes128_encrypt(key, plaintext) == ciphertext


def test_key_expansion_fips197_appendix_a1():
    words = model.expand_key(KEY)
    assert len(words) == 44
    assert words[40:44] == [0xD014F9A8, 0xC9EE2589, 0xE13F0CC8, 0xB6630CA6]


# polarity sequence

def test_polarity_bits_are_read_msb_first():
    counter = 0x01234567
    bits = model.polarity_bits(KEY, SEED, counter, 200)
    block0 = model.aes128_encrypt(KEY, SEED + counter.to_bytes(4, "big"))
    block1 = model.aes128_encrypt(KEY, SEED + (counter + 1).to_bytes(4, "big"))
    expected = [(byte >> (7 - bit)) & 1 for byte in block0 + block1 for bit in range(8)]
    assert bits == expected[:200]
    assert bits[0] == block0[0] >> 7


def test_polarity_counter_wraps():
    bits = model.polarity_bits(KEY, SEED, 0xFFFFFFFF, 256)
    wrapped = model.aes128_encrypt(KEY, SEED + bytes(4))
    assert bits[128:] == [(byte >> (7 - bit)) & 1 for byte in wrapped for bit in range(8)]


# beat format and bank word

def test_beat_layout():
    samples = [(0, 0)] * 8
    samples[0] = (1, 1)
    samples[3] = (-1, 0)
    samples[7] = (0, -32)
    assert model.pack_beat(samples) == 1 | 1 << 6 | 0x3F << 36 | 1 << 95
    rng = random.Random(1)
    for _ in range(50):
        beat = random_samples(rng, 1)[0]
        assert model.unpack_beat(model.pack_beat(beat)) == beat


def test_beat_rejects_out_of_range_sample():
    with pytest.raises(ValueError):
        model.pack_beat([(32, 0)] + [(0, 0)] * 7)


def test_bank_word_layout():
    assert model.bank_word((-1, 2)) == 0xFFFF0002
    assert model.bank_word((-32768, 32767)) == 0x80007FFF
    assert model.bank_word((5, -32768)) == 0x00058000
    assert model.bank_word((0, -1)) == 0x0000FFFF


# registers

def test_register_decoding_ignores_unused_bits():
    regs = bytearray(range(0x2B))
    regs[0x1C:0x20] = bytes.fromhex("fffffffe")
    regs[0x20] = 0xFA
    regs[0x21] = 0xC5
    regs[0x22] = 0xFD
    regs[0x27] = 0x7E
    regs[0x28], regs[0x29] = 0x34, 0xFE
    regs[0x2A] = 0xE5
    config = model.config_from_regs(regs)
    assert config.key == bytes(range(16))
    assert config.seed == bytes(range(16, 28))
    assert config.counter == 0xFFFFFFFE
    assert (config.seg_count, config.seg_len, config.noise_taps) == (2, 5, 1)
    assert (config.readback_seg, config.win_start, config.amp_shift) == (2, 0x234, 0x25)
    assert model.regs_from_config(config)[0x1C:0x20] == regs[0x1C:0x20]


@pytest.mark.parametrize("address,value", [(0x20, 0x00), (0x20, 0x05), (0x21, 0xC0)])
def test_register_decoding_rejects_bad_sizes(address, value):
    regs = bytearray(0x2B)
    regs[0x20], regs[0x21] = 1, 1
    regs[address] = value
    with pytest.raises(ValueError):
        model.config_from_regs(regs)


# correlation

@pytest.mark.parametrize("num_taps,length", [(96, 64), (128, 192), (160, 256), (136, 640)])
def test_window_partition_matches_direct_sum(num_taps, length):
    rng = random.Random(num_taps * length)
    samples = random_samples(rng, length)
    negative = [rng.getrandbits(1) for _ in range(length)]
    saturation = {}
    cir = model.correlate_segment(samples, negative, num_taps, saturation)
    assert saturation == {}
    assert cir == direct_sum(samples, negative, num_taps)


def test_segments_continue_the_pulse_count():
    rng = random.Random(7)
    regs = bytearray(model.regs_from_config(model.Config(
        key=KEY, seed=SEED, counter=0x7FFFFFC0, seg_count=3, seg_len=1)))
    samples = random_samples(rng, 192)
    measurement = model.run_measurement(regs, samples, 0, 0, 96)
    negative = model.polarity_bits(KEY, SEED, 0x7FFFFFC0, 192)
    for segment in range(3):
        span = slice(64 * segment, 64 * segment + 64)
        assert measurement.cirs[segment] == direct_sum(samples[span], negative[span], 96)


@pytest.mark.parametrize("underruns", [1, 3, 31, 52, 70, 127])
def test_underruns_keep_pulse_positions(underruns):
    rng = random.Random(underruns)
    regs = bytearray(model.regs_from_config(model.Config(
        key=KEY, seed=SEED, counter=5, seg_count=2, seg_len=1)))
    samples = random_samples(rng, 128)
    measurement = model.run_measurement(regs, samples, 0, 0, 96, underruns)
    negative = model.polarity_bits(KEY, SEED, 5, 128)
    for segment in range(2):
        span = slice(64 * segment, 64 * segment + 64)
        dead = max(0, min(64, underruns - 64 * segment))
        assert measurement.cirs[segment] == direct_sum(samples[span], negative[span], 96, dead)
    assert not (measurement.words[-1] >> 55) & 1
    assert (measurement.words[-1] >> 44) & 0xFF == underruns


def test_underrun_beats_add_nothing():
    rng = random.Random(3)
    regs = bytearray(model.regs_from_config(model.Config(
        key=KEY, seed=SEED, counter=0, seg_count=1, seg_len=1)))
    samples = random_samples(rng, 64)
    changed = [list(beat) for beat in samples]
    for m in range(5):
        changed[m] = [(31, -32)] * 8
    first = model.run_measurement(regs, samples, 0, 0, 96, 5)
    second = model.run_measurement(regs, changed, 0, 0, 96, 5)
    assert first.cirs == second.cirs
    assert first.cirs != model.run_measurement(regs, changed, 0, 0, 96, 4).cirs


def test_underrun_count_is_limited():
    regs = bytearray(model.regs_from_config(model.Config(
        key=KEY, seed=SEED, counter=0, seg_count=4, seg_len=1)))
    with pytest.raises(ValueError):
        model.run_measurement(regs, random_samples(random.Random(1), 256), 0, 0, 96, 128)


def aligned_samples(negative, length, lines):
    """Samples where (phase, part) follows gain * p(m - lag) for (lag, gain, turn).

    The gain changes sign from beat `turn` on.
    """
    samples = [[[0, 0] for _ in range(8)] for _ in range(length)]
    for (phase, part), (lag, gain, turn) in lines.items():
        for m in range(lag, length):
            sign = -1 if negative[m - lag] else 1
            samples[m][phase][part] = gain * sign * (-1 if m >= turn else 1)
    return [[tuple(pair) for pair in beat] for beat in samples]


def test_saturation_reaches_both_rails():
    rng = random.Random(11)
    length = 1280
    negative = [rng.getrandbits(1) for _ in range(length)]
    samples = aligned_samples(negative, length, {
        (0, 0): (0, 31, length), (0, 1): (0, -31, length),
        (1, 0): (2, -31, length), (1, 1): (2, 31, length)})
    saturation = {}
    cir = model.correlate_segment(samples, negative, 128, saturation)
    assert cir[0] == (32767, -32768)
    assert cir[8 * 2 + 1] == (-32768, 32767)
    assert sorted(saturation) == ["I+", "I-", "Q+", "Q-"]


def test_saturation_follows_window_partition():
    rng = random.Random(12)
    length = 1280
    negative = [rng.getrandbits(1) for _ in range(length)]
    samples = aligned_samples(negative, length, {
        (0, 0): (0, 31, 1152), (1, 0): (1, 31, 1152), (2, 1): (0, -31, 1152)})
    cir = model.correlate_segment(samples, negative, 128)

    # 36 windows of +992 clamp at 32767, then 4 windows of -992
    assert cir[0][0] == 28799
    # lag 1 windows straddle beat 1152, and the last one holds 31 beats
    assert cir[9][0] == 28830
    # the negative rail is one further out
    assert cir[2][1] == -28800

    direct = direct_sum(samples, negative, 128)
    assert model.sat16(direct[0][0]) == 31744


# clip flag

def level_samples(negative, length, lines, first=0):
    """Samples of beats first.. where (phase, part) adds levels[w] to tap (lag, phase) per beat of window w.

    Levels stay within -31..31, so each term is exactly its level whatever the polarity.
    """
    samples = [[[0, 0] for _ in range(8)] for _ in range(length)]
    for (phase, part), (lag, levels) in lines.items():
        for m in range(lag, length):
            sign = -1 if negative[first + m - lag] else 1
            samples[m][phase][part] = levels[(m - lag) // 32] * sign
    return [[tuple(pair) for pair in beat] for beat in samples]


def clip_measurement(seg_len, segment_lines):
    regs = bytearray(model.regs_from_config(model.Config(
        key=KEY, seed=SEED, counter=0x2A, seg_count=len(segment_lines), seg_len=seg_len)))
    length = 64 * seg_len
    negative = model.polarity_bits(KEY, SEED, 0x2A, length * len(segment_lines))
    samples = []
    for segment, lines in enumerate(segment_lines):
        samples += level_samples(negative, length, lines, segment * length)
    return model.run_measurement(regs, samples, 0, 0, 96)


def test_clip_flag_stays_after_rebound():
    # 34 windows of 992 clamp in window 33, and two windows of -640 follow
    measurement = clip_measurement(18, [{(3, 0): (0, [31] * 34 + [-20, -20])}])
    assert measurement.clamps == [[(3, "I", 33)]]
    assert measurement.cirs[0][3][0] == 32767 - 1280
    assert measurement.results[0].clipped
    assert (measurement.words[0] >> 53) & 1


def test_clip_flag_clear_on_exact_rail():
    # 33 x 32 x -31 - 32 is exactly -32768, and tap 10's last window holds 31 beats
    measurement = clip_measurement(17, [{(5, 1): (0, [-31] * 33 + [-1]),
                                         (2, 0): (1, [31] * 33 + [1])}])
    assert measurement.cirs[0][5][1] == -32768
    assert measurement.cirs[0][10][0] == 32767
    assert measurement.clamps == [[]] and measurement.saturation == {}
    assert not measurement.results[0].clipped
    assert not (measurement.words[0] >> 53) & 1


def test_clip_flag_sits_with_its_segment():
    near = {(6, 0): (4, [-31] * 33 + [0])}
    over = {(6, 0): (4, [-31] * 34)}
    measurement = clip_measurement(17, [near, over, near])
    assert [bool(clamps) for clamps in measurement.clamps] == [False, True, False]
    assert [(word >> 53) & 1 for word in measurement.words[:3]] == [0, 1, 0]
    assert measurement.cirs[0][38][0] == -32736
    assert measurement.cirs[1][38][0] == -32768


def test_clip_flag_on_q_alone():
    # I of tap 23 ends at 32736 and Q clamps at the negative rail
    measurement = clip_measurement(17, [{(7, 0): (2, [31] * 33 + [0]),
                                         (7, 1): (2, [-31] * 34)}])
    assert measurement.cirs[0][23] == (32736, -32768)
    assert {part for _, part, _ in measurement.clamps[0]} == {"Q"}
    assert sorted(measurement.saturation) == ["Q-"]
    assert measurement.results[0].clipped


def test_clip_flag_fails_a_passing_segment():
    # with the Ipatov values on tap 38, both segments pass their checks
    regs = bytearray(model.regs_from_config(model.Config(
        key=KEY, seed=SEED, counter=0x2A, seg_count=2, seg_len=17, peak_frac=0x40,
        index_tol=0, amp_ratio=0x80)))
    negative = model.polarity_bits(KEY, SEED, 0x2A, 2 * 64 * 17)
    samples = level_samples(negative, 64 * 17, {(6, 0): (4, [-31] * 33 + [0])})
    samples += level_samples(negative, 64 * 17, {(6, 0): (4, [-31] * 34)}, 64 * 17)
    measurement = model.run_measurement(regs, samples, 38, 1 << 15, 96)
    near, over = measurement.results
    assert [r.detection.first_path for r in (near, over)] == [38, 38]
    assert near.index_ok and near.amplitude_ok and over.index_ok and over.amplitude_ok
    assert near.passed and not near.clipped
    assert over.clipped and not over.passed
    assert [(word >> 53) & 0x1F for word in measurement.words[:2]] == [0b11110, 0b11101]
    assert (measurement.words[2] >> 55) & 0x1F == 0b00010


def test_clip_flag_leaves_other_fields():
    plain = clip_measurement(17, [{(6, 0): (4, [-31] * 33 + [0])}])
    clipped = clip_measurement(17, [{(6, 0): (4, [-31] * 34)}])
    # only tap 38 differs, and it is the peak in both
    assert plain.words[0] & 0xFFFFFFFF == 32736 ** 2
    assert clipped.words[0] & 0xFFFFFFFF == 32768 ** 2
    assert clipped.words[0] >> 32 == plain.words[0] >> 32 | 1 << 21
    assert clipped.words[1] == plain.words[1]


# detector

def test_detector_tie_takes_earlier_index():
    cir = [(1, 0)] * 128
    cir[40] = (300, -400)
    cir[70] = (-500, 0)
    cir[90] = (0, 500)
    detection = model.detect(cir, 0, 0x80, 0)
    assert detection.peak_power == 250000
    assert detection.peak_index == 40
    assert detection.found and detection.first_path == 40


def test_detector_threshold_is_strict():
    cir = [(0, 0)] * 128
    cir[40] = (300, -400)
    cir[10] = (250, 0)
    cir[20] = (0, 251)
    cir[60] = (400, 0)
    detection = model.detect(cir, 0, 0x40, 0)
    assert detection.threshold == 62500
    assert detection.found and detection.first_path == 20
    assert detection.peak_index == 40


def test_detector_all_zero():
    detection = model.detect([(0, 0)] * 160, 3, 0xFF, 0xFF)
    assert not detection.found
    assert (detection.first_path, detection.peak_index, detection.peak_power,
            detection.threshold) == (0, 0, 0, 0)


@pytest.mark.parametrize("noise_mult,found", [(0x90, False), (0x8F, True)])
def test_detector_noise_threshold(noise_mult, found):
    cir = [(100, 0)] * 8 + [(0, 0)] * 120
    cir[50] = (300, 0)
    detection = model.detect(cir, 0, 0xFF, noise_mult)
    assert detection.noise_floor == 10000
    assert detection.found is found
    assert detection.first_path == detection.peak_index == 50
    assert (detection.threshold == 90000) is not found


@pytest.mark.parametrize("noise_taps,floor", [(0, 204 >> 3), (1, 1496 >> 4), (2, 11440 >> 5),
                                              (3, 11440 >> 5)])
def test_detector_noise_tap_count(noise_taps, floor):
    cir = [(k + 1, 0) if k < 32 else (0, 0) for k in range(96)]
    cir[80] = (1000, 0)
    detection = model.detect(cir, noise_taps, 0, 0x10)
    assert detection.noise_floor == floor
    assert detection.threshold == floor


def test_detector_threshold_keeps_36_bits():
    cir = [(-32768, -32768)] * 32 + [(0, 0)] * 96
    detection = model.detect(cir, 2, 0xFF, 0xFF)
    assert detection.peak_power == 1 << 31
    assert detection.threshold == (1 << 31) * 0xFF >> 4
    assert not detection.found and detection.first_path == 0


# consistency checks

@pytest.mark.parametrize("first_path,win_start,ipatov_index,index_tol,expected", [
    (10, 100, 113, 3, True),
    (10, 100, 114, 3, False),
    (16, 100, 113, 3, True),
    (17, 100, 113, 3, False),
    (0, 0, 0, 0, True),
    (1, 0, 0, 0, False),
    (159, 1023, 1023, 159, True),
    (159, 1023, 1023, 158, False),
    (159, 1023, 0, 255, False),
    (0, 0, 1023, 255, False),
])
def test_index_check(first_path, win_start, ipatov_index, index_tol, expected):
    assert model.index_check(first_path, win_start, ipatov_index, index_tol) is expected


@pytest.mark.parametrize("peak_power,ipatov_amplitude,amp_ratio,amp_shift,expected", [
    (1 << 31, 1 << 16, 0x80, 0, True),
    (1 << 31, (1 << 16) + 1, 0x80, 0, False),
    (2500, 100, 0x80, 1, True),
    (2499, 100, 0x80, 1, False),
    (9961, 100, 0xFF, 0, True),
    (9960, 100, 0xFF, 0, True),
    (9959, 100, 0xFF, 0, False),
    (0, (1 << 25) - 1, 0x00, 0, True),
    (0, (1 << 25) - 1, 0xFF, 50, True),
    (0, (1 << 25) - 1, 0xFF, 49, False),
    (1, (1 << 25) - 1, 0xFF, 49, True),
    (0, 15, 0x01, 0, True),
    (0, 16, 0x01, 0, False),
])
def test_amplitude_check(peak_power, ipatov_amplitude, amp_ratio, amp_shift, expected):
    assert model.amplitude_check(peak_power, ipatov_amplitude, amp_ratio, amp_shift) is expected


def test_amplitude_threshold_keeps_58_bits():
    top = (1 << 25) - 1
    assert model.amplitude_threshold(top, 0xFF, 0) == (top * top * 0xFF) >> 8
    assert model.amplitude_threshold(top, 0xFF, 0).bit_length() == 50
    assert model.amplitude_threshold(top, 0xFF, 63) == 0


@pytest.mark.parametrize("seed", range(4))
def test_amplitude_check_follows_the_signal_level(seed):
    rng = random.Random(seed)
    for _ in range(2000):
        amplitude = rng.randrange(1, 1 << 20)
        ratio, shift = rng.randrange(1, 256), rng.randrange(0, 30)
        power = rng.randrange(0, 1 << 29)
        low = model.amplitude_check(power, amplitude, ratio, shift)
        high = model.amplitude_check(4 * power, 2 * amplitude, ratio, shift)
        # flooring aside, doubling the amplitude and the sample level gives the same answer
        threshold = model.amplitude_threshold(amplitude, ratio, shift)
        if abs(power - threshold) > 1:
            assert low == high


# report words

def result(segment, found, index_ok=True, amplitude_ok=True):
    detection = model.Detection(found=found, first_path=0x15, peak_index=0x9F,
                                peak_power=0x80000000, noise_floor=0, threshold=0)
    return model.SegmentResult(segment, detection, index_ok, amplitude_ok)


def test_segment_word():
    assert result(0, True).word == 0x13C0159F80000000
    assert result(3, True, amplitude_ok=False).word == 0x1F00159F80000000
    assert result(2, False).word == 0x1980159F80000000


def test_segment_word_clipped_bit():
    clipped = result(1, True)
    clipped.clipped = True
    assert clipped.word == 0x17A0159F80000000
    assert clipped.word ^ result(1, True).word == 3 << 53
    for segment, found in ((0, False), (3, True)):
        word = result(segment, found)
        word.clipped = True
        assert (word.word >> 48) & 0x3F == 0x20


@pytest.mark.parametrize("found,index_ok,amplitude_ok", [
    (True, True, True), (False, True, True), (True, False, True), (True, True, False)])
def test_clipped_segment_fails(found, index_ok, amplitude_ok):
    clipped = result(2, found, index_ok, amplitude_ok)
    clipped.clipped = True
    assert not clipped.passed
    assert (clipped.word >> 53) & 0x3 == 0x1
    assert (clipped.word >> 55) & 0x7 == (found << 2 | index_ok << 1 | amplitude_ok)
    plain = result(2, found, index_ok, amplitude_ok)
    assert plain.passed == (found and index_ok and amplitude_ok)


def test_verdict_with_one_clipped_segment():
    segments = [result(s, True) for s in range(4)]
    segments[1].clipped = True
    verdict = model.verdict_word(segments, 0x123, 0x45678)
    assert verdict == 0x2D30012300045678
    assert (verdict >> 56) & 0xF == 0b1101 and not (verdict >> 55) & 1
    segments[1].clipped = False
    assert model.verdict_word(segments, 0x123, 0x45678) == verdict | 0x2 << 56 | 1 << 55


def test_verdict_word():
    mixed = [result(0, True), result(1, False), result(2, True)]
    passing = [result(0, True), result(1, True), result(2, True)]
    assert model.verdict_word(mixed, 0x3FF, 0x1ABCDEF) == 0x252003FF01ABCDEF
    assert model.verdict_word(passing, 0x3FF, 0x1ABCDEF) == 0x27A003FF01ABCDEF
    assert model.verdict_word(passing, 0x3FF, 0x1ABCDEF, 1) == 0x276013FF01ABCDEF
    assert model.verdict_word(passing, 0x3FF, 0x1ABCDEF, 300) == 0x276FF3FF01ABCDEF
    assert model.verdict_word([result(0, True)], 0, 0) == 0x2180000000000000


# generated cases

@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_files_match_model(name):
    stem = gen_cases.CASES_DIR / name
    suffixes = ["meta", "regs", "ipatov", "beats", "report", "cir"]
    if (gen_cases.CASES_DIR / f"{name}.underrun_report.hex").exists():
        suffixes += ["underrun_report", "underrun_cir"]
    files = {suffix: (gen_cases.CASES_DIR / f"{name}.{suffix}.hex").read_text()
             for suffix in suffixes}
    for text in files.values():
        assert text.splitlines()[0] == gen_cases.HEADER

    num_taps, seg_count, segment_beats, beat_count = model.read_hex(f"{stem}.meta.hex")
    assert beat_count == seg_count * segment_beats
    assert len(model.read_hex(f"{stem}.regs.hex")) == 0x2B
    assert len(model.read_hex(f"{stem}.beats.hex")) == beat_count

    measurement = model.run_case(stem)
    assert model.read_hex(f"{stem}.report.hex") == measurement.words
    assert model.read_hex(f"{stem}.cir.hex") == measurement.cir_words
    assert len(measurement.cir_words) == seg_count * num_taps

    rebuilt = gen_cases.case_files(gen_cases.build_case(name, num_taps), num_taps)
    assert rebuilt == files


def test_underrun_table_rows():
    stem = gen_cases.CASES_DIR / "underrun"
    seg_count = model.read_hex(f"{stem}.meta.hex")[1]
    words = model.read_hex(f"{stem}.underrun_report.hex")
    cir = model.read_hex(f"{stem}.underrun_cir.hex")
    assert len(words) == gen_cases.UNDERRUN_ROWS * (seg_count + 1)
    for underruns in (0, 1, 17, gen_cases.UNDERRUN_ROWS - 1):
        measurement = model.run_case(stem, underruns)
        row = slice(underruns * (seg_count + 1), (underruns + 1) * (seg_count + 1))
        assert words[row] == measurement.words
        taps = len(measurement.cir_words)
        assert cir[underruns * taps:(underruns + 1) * taps] == measurement.cir_words


def test_case_set_size():
    total = sum(path.stat().st_size for name in gen_cases.CASES
                for path in gen_cases.CASES_DIR.glob(f"{name}.*.hex"))
    assert 0 < total < gen_cases.SIZE_LIMIT


def test_clip_cases_clamp_every_phase_alone():
    measurements = [model.run_case(gen_cases.CASES_DIR / name)
                    for name in ("rebound", "lateclip", "phases", "phases2")]
    assert gen_cases.lone_clamp_phases(measurements) == set(range(8))
    assert [bool(clamps) for clamps in model.run_case(gen_cases.CASES_DIR / "clean").clamps] == [False] * 4
