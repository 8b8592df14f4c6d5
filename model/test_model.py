#!/usr/bin/env python3
# Reference model self-tests

import filecmp
import os
import random
import re
import sys
import tempfile
import time
from itertools import islice
from pathlib import Path

# Hold NumPy's BLAS to one thread, because the model uses none of it
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import gen_cases
import keygen
import kreyvium
import kse_model as model

CASE_FILES = ("config.hex", "body.hex", "ct.hex", "res.hex")


def edge_values(levels):
    step = 1 << (32 - 4 * levels)
    values = {0, 1, 0x08000000, 0x7fffffff, 1 << 31, (1 << 31) + 1, (1 << 32) - 1}
    for multiple in (0, 1, 7, 8, (1 << (4 * levels - 1)) - 1, 1 << (4 * levels - 1),
                     (1 << (4 * levels)) - 1):
        tie = multiple * step + step // 2
        values.update({tie - 1, tie, tie + 1})
    rng = random.Random(levels)
    values.update(rng.getrandbits(32) for _ in range(2000))
    return sorted(values)


def small_ciphertexts(seed, n, count):
    rng = random.Random(seed)
    return [[rng.getrandbits(32) for _ in range(n + 1)] for _ in range(count)]


def lsb_first_hex(bits):
    return bytes(sum(bit << place for place, bit in enumerate(bits[start:start + 8]))
                 for start in range(0, len(bits), 8)).hex()


# Rounding and digits

def test_digit_recomposition():
    for levels in range(1, 5):
        step = 1 << (32 - 4 * levels)
        for value in edge_values(levels):
            digits = model.digits(value, levels)
            recomposed = sum(d << (28 - 4 * j) for j, d in enumerate(digits)) % (1 << 32)
            nearest = (value + step // 2) // step * step % (1 << 32)
            assert recomposed == nearest, (levels, hex(value), digits)


def test_digit_range():
    for levels in range(1, 5):
        for value in edge_values(levels):
            digits = model.digits(value, levels)
            assert len(digits) == levels
            assert all(-8 <= d <= 7 for d in digits), (levels, hex(value), digits)


def test_digit_examples():
    examples = [
        (0x7fff8000, 4, [-8, 0, 0, 0]),
        (0x7fff7fff, 4, [-8, 0, 0, -1]),
        (0x08000000, 4, [1, -8, 0, 0]),
        (0xffffffff, 4, [0, 0, 0, 0]),
        (0x0f000000, 2, [1, -1]),
        (0x12345678, 2, [1, 2]),
        (0x80000000, 1, [-8]),
        (0x78000000, 1, [-8]),
        (0x77ffffff, 1, [7]),
    ]
    for value, levels, expected in examples:
        assert model.digits(value, levels) == expected, (hex(value), levels)


# Decryption

def test_decrypt_small_key():
    for seed, n, levels, group_rows in ((1, 16, 4, 4), (2, 11, 3, 3), (3, 9, 2, 2)):
        switching_key = keygen.make_key(seed, n, levels, group_rows)
        for ciphertext in small_ciphertexts(seed, n, 3):
            a_out, b_out = model.key_switch(ciphertext, levels, switching_key.masks,
                                            switching_key.bodies, group_rows)
            error, bound = keygen.decrypt_check(switching_key, ciphertext, a_out, b_out)
            assert bound < 1 << 28, bound
            assert abs(error) <= bound, (error, bound)


# Keystream to masks

def test_mask_mapping_spots():
    # (row, cycle, keystream word) at each GROUP_ROWS
    spots = {
        2: [(0, 0, 0), (1, 0, 1), (1, 95, 191), (2, 0, 192), (3, 5, 203), (5, 95, 575)],
        3: [(0, 0, 0), (1, 1, 4), (2, 0, 2), (3, 0, 288), (3, 5, 303), (5, 95, 575)],
        4: [(0, 0, 0), (1, 1, 5), (3, 5, 23), (4, 0, 384), (5, 95, 765)],
    }
    rows = 6
    for group_rows, expected in spots.items():
        words = list(range(model.expander_word_count(rows, group_rows)))
        masks = model.expander_masks(words, rows, group_rows)
        assert masks.shape == (model.padded_rows(rows, group_rows), 96)
        for row, cycle, word in expected:
            assert masks[row, cycle] == word, (group_rows, row, cycle, int(masks[row, cycle]))
    assert model.padded_rows(rows, 4) == 8
    assert model.expander_word_count(rows, 4) == 2 * 96 * 4


def test_mask_partition_placement():
    rows = 5
    group_rows = 3
    count = model.expander_word_count(rows, group_rows)
    keystreams = [[[(2 * p + e) << 24 | w for w in range(count)] for e in range(2)]
                  for p in range(4)]
    masks = model.key_masks(keystreams, rows, group_rows)
    for k in (0, 1, 2, 190, 191, 192, 193, 385, 766, 767):
        partition, rest = divmod(k, 192)
        cycle, expander = divmod(rest, 2)
        for row in range(model.padded_rows(rows, group_rows)):
            expected = (2 * partition + expander) << 24 | model.mask_word_index(row, cycle, group_rows)
            assert masks[row, k] == expected, (k, row)
    assert masks[4, 385] >> 24 == 5
    assert masks[4, 767] >> 24 == 7


def test_keystream_packing():
    key = bytes(range(16))
    iv = bytes(range(100, 116))
    bits = list(islice(kreyvium.keystream(*kreyvium.load(key, iv)), 96))
    words = kreyvium.keystream_words(key, iv, 3)
    for index, bit in enumerate(bits):
        assert (words[index // 32] >> (index % 32)) & 1 == bit, index


def test_key_switch_spot():
    n, levels, group_rows = 3, 2, 3
    switching_key = keygen.make_key(7, n, levels, group_rows)
    ciphertext = small_ciphertexts(7, n, 1)[0]
    a_out, b_out = model.key_switch(ciphertext, levels, switching_key.masks,
                                    switching_key.bodies, group_rows)
    digits = model.row_digits(ciphertext[:-1], levels)

    # Rebuild a few mask words bit by bit from the interface's formula
    for k in (0, 5, 199, 384, 767):
        partition, rest = divmod(k, 192)
        cycle, expander = divmod(rest, 2)
        iv = switching_key.ivs[partition][expander]
        bit_count = 32 * model.expander_word_count(n * levels, group_rows)
        z = list(islice(kreyvium.keystream(*kreyvium.load(switching_key.key, iv)), bit_count))
        total = 0
        for row, digit in enumerate(digits):
            group, j = divmod(row, group_rows)
            first = ((96 * group + cycle) * group_rows + j) * 32
            mask = sum(z[first + t] << t for t in range(32))
            total += digit * mask
        assert a_out[k] == -total % (1 << 32), k

    body_sum = sum(d * body for d, body in zip(digits, switching_key.bodies))
    assert b_out == (ciphertext[-1] - body_sum) % (1 << 32)


def test_result_beats():
    a_out = list(range(768))
    beats = model.result_beats(a_out, 0xdeadbeef)
    assert len(beats) == model.RESULT_BEATS
    assert beats[0] == 1 << 32
    assert beats[95] == 190 | 191 << 32
    assert beats[96] == 192 | 193 << 32
    assert beats[383] == 766 | 767 << 32
    assert beats[384] == 0xdeadbeef


# Kreyvium

def test_kreyvium_zero_vector():
    # All-zero key and IV: the first 64 bits as listed in the Kreyvium tests of
    # the TFHE-rs Trivium application, bytes filled from their least significant bit
    bits = list(islice(kreyvium.keystream(*kreyvium.load(bytes(16), bytes(16))), 64))
    assert lsb_first_hex(bits) == "26dcf1f4bc0f1922", lsb_first_hex(bits)


def test_kreyvium_reference_code():
    # Key bits 0,1,0,1,... and IV bits 0,0,0,1,... from the sample output of
    # "Reference code of the KREYVIUM stream cipher", whose load order of K*
    # and IV* the model follows.
    expected = "1000100110100011101101110000000011011001010001"
    state, key_star, iv_star = kreyvium.load(bytes([0xaa] * 16), bytes([0x88] * 16))
    bits = islice(kreyvium.keystream(state, key_star, iv_star), len(expected))
    assert "".join(str(bit) for bit in bits) == expected


def register_form(key, iv, count):
    # Second form with the registers as integers, bit i - 1 holding s_i, K*_i in bit i
    k = int.from_bytes(key, "little")
    v = int.from_bytes(iv, "little")
    a = k & ((1 << 93) - 1)
    b = v & ((1 << 84) - 1)
    c = v >> 84 | ((1 << 66) - 1) << 44
    key_star = k
    iv_star = v
    bits = []
    for round_number in range(1, kreyvium.INIT_ROUNDS + count + 1):
        t1 = (a >> 65 ^ a >> 92) & 1
        t2 = (b >> 68 ^ b >> 83) & 1
        t3 = (c >> 65 ^ c >> 110 ^ key_star) & 1
        if round_number > kreyvium.INIT_ROUNDS:
            bits.append(t1 ^ t2 ^ t3)
        t1 ^= (a >> 90 & a >> 91 ^ b >> 77 ^ iv_star) & 1
        t2 ^= (b >> 81 & b >> 82 ^ c >> 86) & 1
        t3 ^= (c >> 108 & c >> 109 ^ a >> 68) & 1
        a = (a << 1 | t3) & ((1 << 93) - 1)
        b = (b << 1 | t1) & ((1 << 84) - 1)
        c = (c << 1 | t2) & ((1 << 111) - 1)
        key_star = key_star >> 1 | (key_star & 1) << 127
        iv_star = iv_star >> 1 | (iv_star & 1) << 127
    return bits


def test_kreyvium_register_form():
    rng = random.Random(5)
    for _ in range(3):
        key = rng.getrandbits(128).to_bytes(16, "little")
        iv = rng.getrandbits(128).to_bytes(16, "little")
        expected = register_form(key, iv, 1500)
        bits = list(islice(kreyvium.keystream(*kreyvium.load(key, iv)), 1500))
        assert bits == expected


# Committed cases

def case_lines(directory, name, digits):
    lines = (directory / name).read_text().split("\n")
    assert lines[-1] == "", f"{name} does not end in a newline"
    for line in lines[:-1]:
        assert re.fullmatch(f"[0-9a-f]{{{digits}}}", line), f"{directory.name}/{name}: {line!r}"
    return [int(line, 16) for line in lines[:-1]]


def test_committed_cases_format():
    group_rows = gen_cases.package_group_rows()
    keys = {}
    for case in gen_cases.CASES:
        directory = gen_cases.ROOT / "tests" / "cases" / case.name
        config = case_lines(directory, "config.hex", 8)
        assert len(config) == 52, case.name
        assert config[:4] == [case.n, case.levels, group_rows, case.count], case.name
        registers = [config[4 + 12 * p:16 + 12 * p] for p in range(4)]
        assert all(r[0:4] == registers[0][0:4] for r in registers), f"{case.name}: keys differ"
        ivs = {tuple(r[4 * e:4 * e + 4]) for r in registers for e in (1, 2)}
        assert len(ivs) == 8, f"{case.name}: IVs repeat"
        keys[case.name] = tuple(registers[0][0:4])

        rows = case.n * case.levels
        assert len(case_lines(directory, "body.hex", 32)) == -(-rows // 4), case.name
        assert len(case_lines(directory, "ct.hex", 16)) == case.count * ((case.n + 2) // 2)
        assert len(case_lines(directory, "res.hex", 16)) == case.count * model.RESULT_BEATS
    assert len(set(keys.values())) == len(keys)


def regenerate(name):
    case = next(case for case in gen_cases.CASES if case.name == name)
    committed = gen_cases.ROOT / "tests" / "cases" / name
    with tempfile.TemporaryDirectory() as scratch:
        gen_cases.generate([case], gen_cases.package_group_rows(), Path(scratch), jobs=1)
        for file_name in CASE_FILES:
            assert (committed / file_name).is_file(), f"{name}/{file_name} is not committed"
            assert filecmp.cmp(Path(scratch) / name / file_name, committed / file_name,
                               shallow=False), f"{name}/{file_name} differs from the generator"


def test_regenerate_smoke():
    regenerate("smoke")


def test_regenerate_edge():
    regenerate("edge")


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    failures = 0
    for name, test in tests:
        start = time.perf_counter()
        try:
            test()
            outcome = "PASS"
        except Exception as error:
            outcome = f"FAIL ({type(error).__name__}: {error})"
            failures += 1
        print(f"{outcome[:4]} {name} {time.perf_counter() - start:.2f} s {outcome[5:]}", flush=True)
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
