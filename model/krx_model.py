#!/usr/bin/env python3
"""Bit-exact reference model of the Korcula-RRX receiver baseband."""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

WINDOW = 32
SAMPLES_PER_BEAT = 8
NOISE_TAP_COUNTS = (8, 16, 32, 32)
REGISTER_COUNT = 0x2B
AMPLITUDE_SHIFT = 8
# underruns all fall within the first polarity block
MAX_UNDERRUNS = 127


# AES-128

def _rotate_byte(value, amount):
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def _build_sbox():
    sbox = [0] * 256
    power = inverse = 1
    while True:
        # walk the powers of 3 and of its inverse together
        power ^= (power << 1) ^ (0x1B if power & 0x80 else 0)
        power &= 0xFF
        inverse ^= inverse << 1
        inverse ^= inverse << 2
        inverse ^= inverse << 4
        inverse &= 0xFF
        if inverse & 0x80:
            inverse ^= 0x09
        affine = inverse
        for amount in range(1, 5):
            affine ^= _rotate_byte(inverse, amount)
        sbox[power] = affine ^ 0x63
        if power == 1:
            break
    sbox[0] = 0x63
    return sbox


SBOX = _build_sbox()


def _xtime(value):
    value <<= 1
    return (value ^ 0x11B) if value & 0x100 else value


def _sub_word(word):
    return int.from_bytes(bytes(SBOX[b] for b in word.to_bytes(4, "big")), "big")


def expand_key(key):
    """Return the 44 words w[0..43] of the AES-128 key schedule."""
    if len(key) != 16:
        raise ValueError("AES-128 key must be 16 bytes")
    words = [int.from_bytes(key[4 * i:4 * i + 4], "big") for i in range(4)]
    round_constant = 1
    for i in range(4, 44):
        temp = words[i - 1]
        if i % 4 == 0:
            temp = ((temp << 8) | (temp >> 24)) & 0xFFFFFFFF
            temp = _sub_word(temp) ^ (round_constant << 24)
            round_constant = _xtime(round_constant)
        words.append(words[i - 4] ^ temp)
    return words


def _add_round_key(state, words):
    for column, word in enumerate(words):
        for row, byte in enumerate(word.to_bytes(4, "big")):
            state[4 * column + row] ^= byte


def _shift_rows(state):
    return [state[4 * ((column + row) % 4) + row]
            for column in range(4) for row in range(4)]


def _mix_columns(state):
    mixed = []
    for column in range(4):
        a = state[4 * column:4 * column + 4]
        doubled = [_xtime(b) for b in a]
        for row in range(4):
            mixed.append(doubled[row] ^ doubled[(row + 1) % 4] ^ a[(row + 1) % 4]
                         ^ a[(row + 2) % 4] ^ a[(row + 3) % 4])
    return mixed


def aes128_encrypt(key, block, words=None):
    if len(block) != 16:
        raise ValueError("AES block must be 16 bytes")
    if words is None:
        words = expand_key(key)
    state = list(block)
    _add_round_key(state, words[0:4])
    for round_number in range(1, 11):
        state = _shift_rows([SBOX[b] for b in state])
        if round_number < 10:
            state = _mix_columns(state)
        _add_round_key(state, words[4 * round_number:4 * round_number + 4])
    return bytes(state)


# polarity sequence

def polarity_block(key, seed, counter, block, words=None):
    counter_block = bytes(seed) + ((counter + block) & 0xFFFFFFFF).to_bytes(4, "big")
    return aes128_encrypt(key, counter_block, words)


def polarity_bits(key, seed, counter, count):
    """Polarity bits of pulses 0 to count-1, where a 1 means p = -1."""
    if len(seed) != 12:
        raise ValueError("SEED must be 12 bytes")
    words = expand_key(key)
    bits = []
    for block in range((count + 127) // 128):
        value = int.from_bytes(polarity_block(key, seed, counter, block, words), "big")
        bits.extend((value >> (127 - i)) & 1 for i in range(128))
    return bits[:count]


# beat format

def _signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def pack_beat(samples):
    """Pack eight (I, Q) pairs into beat_data[95:0]."""
    if len(samples) != SAMPLES_PER_BEAT:
        raise ValueError("a beat holds eight samples")
    word = 0
    for j, (i_value, q_value) in enumerate(samples):
        for value in (i_value, q_value):
            if not -32 <= value <= 31:
                raise ValueError(f"sample {value} outside -32..31")
        word |= ((i_value & 0x3F) | (q_value & 0x3F) << 6) << (12 * j)
    return word


def unpack_beat(word):
    return [(_signed(word >> (12 * j), 6), _signed(word >> (12 * j + 6), 6))
            for j in range(SAMPLES_PER_BEAT)]


# registers

@dataclass
class Config:
    key: bytes
    seed: bytes
    counter: int
    seg_count: int
    seg_len: int
    noise_taps: int = 0
    peak_frac: int = 0
    noise_mult: int = 0
    index_tol: int = 0
    amp_ratio: int = 0
    readback_seg: int = 0
    win_start: int = 0
    amp_shift: int = 0

    @property
    def segment_beats(self):
        return self.seg_len * 64

    @property
    def total_beats(self):
        return self.seg_count * self.segment_beats


def config_from_regs(regs):
    """Decode register bytes 0x00..0x2A as the core sees them."""
    if len(regs) != REGISTER_COUNT:
        raise ValueError(f"expected {REGISTER_COUNT} register bytes")
    config = Config(
        key=bytes(regs[0x00:0x10]),
        seed=bytes(regs[0x10:0x1C]),
        counter=int.from_bytes(bytes(regs[0x1C:0x20]), "big"),
        seg_count=regs[0x20] & 0x07,
        seg_len=regs[0x21] & 0x3F,
        noise_taps=regs[0x22] & 0x03,
        peak_frac=regs[0x23],
        noise_mult=regs[0x24],
        index_tol=regs[0x25],
        amp_ratio=regs[0x26],
        readback_seg=regs[0x27] & 0x03,
        win_start=regs[0x28] | (regs[0x29] & 0x03) << 8,
        amp_shift=regs[0x2A] & 0x3F,
    )
    if not 1 <= config.seg_count <= 4:
        raise ValueError("SEG_COUNT must be 1 to 4")
    if config.seg_len == 0:
        raise ValueError("SEG_LEN must not be zero")
    return config


def regs_from_config(config):
    regs = bytearray(REGISTER_COUNT)
    regs[0x00:0x10] = config.key
    regs[0x10:0x1C] = config.seed
    regs[0x1C:0x20] = config.counter.to_bytes(4, "big")
    regs[0x20] = config.seg_count
    regs[0x21] = config.seg_len
    regs[0x22] = config.noise_taps
    regs[0x23] = config.peak_frac
    regs[0x24] = config.noise_mult
    regs[0x25] = config.index_tol
    regs[0x26] = config.amp_ratio
    regs[0x27] = config.readback_seg
    regs[0x28] = config.win_start & 0xFF
    regs[0x29] = config.win_start >> 8
    regs[0x2A] = config.amp_shift
    return bytes(regs)


# correlation

def sat16(value):
    return max(-32768, min(32767, value))


def check_num_taps(num_taps):
    if num_taps % 8 or not 96 <= num_taps <= 160:
        raise ValueError("NUM_TAPS must be 96 to 160 in steps of 8")


def correlate_segment(samples, negative, num_taps, saturation=None, dead=0, clamps=None):
    """Stored (I, Q) of every tap for one segment.

    samples[m] is the list of eight (I, Q) pairs of segment beat m, and
    negative[m] the polarity bit of the same pulse.  Pulses m < dead were
    underruns: a tap adds nothing for a beat whose lagged pulse is one of them.
    When saturation is a dict, the clamps seen are counted under "I+", "I-",
    "Q+" and "Q-".  When clamps is a list, each clamp is appended to it as
    (tap, part, window), with part "I" or "Q".
    """
    check_num_taps(num_taps)
    length = len(samples)
    if length % 64 or length != len(negative):
        raise ValueError("a segment holds a multiple of 64 beats and their polarities")
    signs = [-1 if bit else 1 for bit in negative]
    cir = []
    for k in range(num_taps):
        lag, phase = divmod(k, SAMPLES_PER_BEAT)
        stored = []
        for part, name in ((0, "I"), (1, "Q")):
            value = 0
            for window in range(length // WINDOW):
                first = lag + WINDOW * window
                last = min(first + WINDOW, length)
                window_sum = sum(signs[m - lag] * samples[m][phase][part]
                                 for m in range(max(first, dead + lag), last))
                # a window sum must fit the 12-bit tap accumulator
                assert -2048 <= window_sum <= 2047
                if window == 0:
                    value = window_sum
                    continue
                unclamped = value + window_sum
                value = sat16(unclamped)
                if value != unclamped and saturation is not None:
                    key = name + ("+" if unclamped > 0 else "-")
                    saturation[key] = saturation.get(key, 0) + 1
                if value != unclamped and clamps is not None:
                    clamps.append((k, name, window))
            stored.append(value)
        cir.append(tuple(stored))
    return cir


def bank_word(tap):
    i_value, q_value = tap
    return (i_value & 0xFFFF) << 16 | (q_value & 0xFFFF)


# detector

@dataclass
class Detection:
    found: bool
    first_path: int
    peak_index: int
    peak_power: int
    noise_floor: int
    threshold: int


def tap_powers(cir):
    return [i_value * i_value + q_value * q_value for i_value, q_value in cir]


def detect(cir, noise_taps, peak_frac, noise_mult):
    powers = tap_powers(cir)
    peak_power = max(powers)
    peak_index = powers.index(peak_power)

    count = NOISE_TAP_COUNTS[noise_taps & 3]
    noise_floor = sum(powers[:count]) >> (count.bit_length() - 1)

    threshold = max((peak_power * peak_frac) >> 8, (noise_floor * noise_mult) >> 4)
    assert peak_power < 1 << 32 and threshold < 1 << 36

    first_path = next((k for k in range(peak_index + 1) if powers[k] > threshold), None)
    return Detection(found=first_path is not None,
                     first_path=peak_index if first_path is None else first_path,
                     peak_index=peak_index, peak_power=peak_power,
                     noise_floor=noise_floor, threshold=threshold)


# consistency check and report

def index_check(first_path, win_start, ipatov_index, index_tol):
    return abs(first_path + win_start - ipatov_index) <= index_tol


def amplitude_threshold(ipatov_amplitude, amp_ratio, amp_shift):
    """Least peak power that passes: (amplitude^2 x A) >> (8 + S), rounded down."""
    return (ipatov_amplitude * ipatov_amplitude * amp_ratio) >> (AMPLITUDE_SHIFT + amp_shift)


def amplitude_check(peak_power, ipatov_amplitude, amp_ratio, amp_shift=0):
    return peak_power >= amplitude_threshold(ipatov_amplitude, amp_ratio, amp_shift)


@dataclass
class SegmentResult:
    segment: int
    detection: Detection
    index_ok: bool
    amplitude_ok: bool
    clipped: bool = False

    @property
    def passed(self):
        # releases up to 2.0 pass a clipped segment
        return (self.detection.found and self.index_ok and self.amplitude_ok
                and not self.clipped)

    @property
    def word(self):
        detection = self.detection
        # release 1.0 lacks the clipped bit and reads zero in bit 53
        return (0x1 << 60 | self.segment << 58 | int(detection.found) << 57
                | int(self.index_ok) << 56 | int(self.amplitude_ok) << 55
                | int(self.passed) << 54 | int(self.clipped) << 53
                | detection.first_path << 40 | detection.peak_index << 32
                | detection.peak_power)


def check_segment(segment, detection, config, ipatov_index, ipatov_amplitude, clipped=False):
    return SegmentResult(
        segment=segment, detection=detection,
        index_ok=index_check(detection.first_path, config.win_start, ipatov_index,
                             config.index_tol),
        amplitude_ok=amplitude_check(detection.peak_power, ipatov_amplitude,
                                     config.amp_ratio, config.amp_shift),
        clipped=clipped)


def verdict_word(results, ipatov_index, ipatov_amplitude, underruns=0):
    segment_bits = sum(1 << r.segment for r in results if r.passed)
    passed = all(r.passed for r in results) and underruns == 0
    return (0x2 << 60 | segment_bits << 56 | int(passed) << 55
            | int(underruns > 0) << 54 | (len(results) - 1) << 52
            | min(underruns, 255) << 44 | (ipatov_index & 0x3FF) << 32
            | (ipatov_amplitude & 0x1FFFFFF))


# whole measurement

@dataclass
class Measurement:
    config: Config
    cirs: list
    results: list
    words: list
    saturation: dict = field(default_factory=dict)
    clamps: list = field(default_factory=list)

    @property
    def cir_words(self):
        return [bank_word(tap) for cir in self.cirs for tap in cir]


def run_measurement(regs, beats, ipatov_index, ipatov_amplitude, num_taps, underruns=0):
    """Run one measurement on its beats, given as 96-bit words or sample lists.

    The first `underruns` beats were underruns. They count as pulses of the
    sequence, but neither they nor any beat lagging onto them adds to a tap.
    """
    config = config_from_regs(regs)
    if len(beats) < config.total_beats:
        raise ValueError(f"{config.total_beats} beats needed, {len(beats)} given")
    if not (0 <= ipatov_index < 1 << 10 and 0 <= ipatov_amplitude < 1 << 25):
        raise ValueError("Ipatov value out of range")
    if not 0 <= underruns <= MAX_UNDERRUNS:
        raise ValueError(f"at most {MAX_UNDERRUNS} underruns")

    samples = [unpack_beat(b) if isinstance(b, int) else list(b)
               for b in beats[:config.total_beats]]
    negative = polarity_bits(config.key, config.seed, config.counter, config.total_beats)

    saturation = {}
    cirs, results, segment_clamps = [], [], []
    length = config.segment_beats
    for segment in range(config.seg_count):
        span = slice(segment * length, (segment + 1) * length)
        dead = max(0, min(length, underruns - segment * length))
        clamps = []
        cir = correlate_segment(samples[span], negative[span], num_taps, saturation, dead,
                                clamps)
        detection = detect(cir, config.noise_taps, config.peak_frac, config.noise_mult)
        cirs.append(cir)
        segment_clamps.append(clamps)
        results.append(check_segment(segment, detection, config, ipatov_index,
                                     ipatov_amplitude, clipped=bool(clamps)))

    words = [r.word for r in results]
    words.append(verdict_word(results, ipatov_index, ipatov_amplitude, underruns))
    return Measurement(config, cirs, results, words, saturation, segment_clamps)


# case files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//", 1)[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def run_case(stem, underruns=0):
    """Run the measurement of case files STEM.*.hex."""
    stem = str(stem)
    num_taps = read_hex(stem + ".meta.hex")[0]
    regs = read_hex(stem + ".regs.hex")
    ipatov_index, ipatov_amplitude = read_hex(stem + ".ipatov.hex")
    beats = read_hex(stem + ".beats.hex")
    return run_measurement(regs, beats, ipatov_index, ipatov_amplitude, num_taps, underruns)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Korcula-RRX reference model")
    parser.add_argument("case", help="case file stem, for example tests/cases/workload")
    parser.add_argument("--underruns", type=int, default=0, help="underrun count of the run")
    parser.add_argument("--cir", action="store_true", help="also print the bank words")
    args = parser.parse_args(argv)

    measurement = run_case(args.case, args.underruns)
    for result in measurement.results:
        detection = result.detection
        print(f"segment {result.segment}: {result.word:016x}  found {int(detection.found)} "
              f"first {detection.first_path} peak {detection.peak_index} "
              f"power {detection.peak_power} threshold {detection.threshold} "
              f"clipped {int(result.clipped)}")
    print(f"verdict:   {measurement.words[-1]:016x}")
    if measurement.saturation:
        counts = sorted(measurement.saturation.items())
        print("saturation:", " ".join(f"{name} {count}" for name, count in counts))
    if args.cir:
        for word in measurement.cir_words:
            print(f"{word:08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
