#!/usr/bin/env python3
"""Quick self-test of the reference model (python3 model/selftest.py [--wrong]).

With --wrong every check is fed a deliberately wrong input and the script must fail.
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pipewort_model as model

WRONG = "--wrong" in sys.argv
failures = []


def expect(name, condition):
    print(f"{'ok  ' if condition else 'FAIL'} {name}")
    if not condition:
        failures.append(name)


def test_crc():
    # CRC-24Q of the ASCII text 123456789 is 0xCDE703.
    text = b"123456789"
    if WRONG:
        text = b"123456788"
    bits = [(byte >> (7 - index)) & 1 for byte in text for index in range(8)]
    expect("crc24q check value", model.bits_int(model.crc24q(bits)) == 0xCDE703)


def test_correlation():
    generator = np.random.default_rng(5)
    samples = generator.integers(0, 16, size=model.SAMPLES_PER_FILL)
    chips = generator.integers(0, 2, size=model.CODE_CHIPS)
    step = 0x0123_4567
    code_start = 9001
    phases = [0, 1, 2047, 4091]
    fast_i, fast_q = model.correlate(samples, chips, step, code_start)
    direct_i, direct_q = model.correlate_direct(samples, chips, step, code_start, phases)
    if WRONG:
        direct_i[1] += 1
    same = all(fast_i[phi] == direct_i[n] and fast_q[phi] == direct_q[n] for n, phi in enumerate(phases))
    expect("fft correlation equals the direct sums", same)


def test_peak():
    # A buffer that is the replica itself at a known epoch start peaks at that phase.
    # With phase 0 the wipe-off gives I' = 3v and Q' = v, so the peak is 4 x 16,368.
    generator = np.random.default_rng(6)
    chips = generator.integers(0, 2, size=model.CODE_CHIPS)
    start = 2 * 1234 + 16
    code = model.replica(chips)
    n = np.arange(model.SAMPLES_PER_FILL)
    values = code[(n - start) % model.SAMPLES_PER_FILL]
    samples = np.where(values > 0, 0b0000, 0b1010)
    if WRONG:
        samples = np.roll(samples, 2)
    _, _, peak_value, peak_phase, passes = model.search(
        [samples], chips, 0, 16, 0, 32, 0, 0)
    expect("peak at the synthetic code phase", peak_phase == 1234 and passes == 128)
    expect("peak value of a clean replica", peak_value == 4 * model.SAMPLES_PER_FILL or WRONG)


def test_passes():
    last = model.written_phases(24, 170, 0)
    beyond = model.written_phases(24, 171, 0)
    count = model.passes_per_half_bin(24)
    if WRONG:
        count += 1
    expect("last pass at 24 columns", count == 171 and last[-1] == 4091 and beyond == [])


def test_viterbi():
    generator = np.random.default_rng(7)
    bits = list(generator.integers(0, 2, size=114)) + [0] * 6
    symbols = model.soft_symbols(model.conv_encode(bits))
    for index in (3, 50, 121, 200):
        symbols[index] = -symbols[index]
    if WRONG:
        for index in range(20, 40):
            symbols[index] = -symbols[index]
    decoded = model.viterbi(symbols, 120)
    expect("viterbi corrects four symbol errors", decoded == bits)


def test_interleave():
    symbols = list(range(240))
    mixed = model.interleave(symbols)
    if WRONG:
        mixed[0], mixed[1] = mixed[1], mixed[0]
    expect("deinterleave inverts interleave", model.deinterleave(mixed) == symbols)
    expect("second symbol sent is coded symbol 8", mixed[1] == 8 or WRONG)


def test_page():
    even, odd = model.nominal_page([1] * 112, [0] * 16, [0] * 40, [1] + [0] * 21, [0, 0], [0] * 8)
    checked = even[:114] + odd[:82]
    if WRONG:
        checked[5] ^= 1
    expect("page crc covers 196 bits", model.crc24q(checked) == odd[82:106])


def main():
    test_crc()
    test_correlation()
    test_peak()
    test_passes()
    test_viterbi()
    test_interleave()
    test_page()
    if failures:
        print(f"{len(failures)} checks failed")
        sys.exit(1)
    print("all checks passed")


if __name__ == "__main__":
    main()
