# Seeded key-switching key

import random
from dataclasses import dataclass

import numpy as np

import kreyvium
import kse_model as model

NOISE_BOUND = 1 << 10


@dataclass
class SwitchingKey:
    n: int
    levels: int
    group_rows: int
    key: bytes
    ivs: list
    s_in: list
    s_out: list
    noise: list
    masks: np.ndarray
    bodies: list


@dataclass
class KeyMaterial:
    n: int
    levels: int
    key: bytes
    ivs: list
    s_in: list
    s_out: list
    noise: list


def draw_material(rng, n, levels):
    key = rng.getrandbits(128).to_bytes(16, "little")
    ivs = [[rng.getrandbits(128).to_bytes(16, "little") for _ in range(model.EXPANDERS)]
           for _ in range(model.PARTITIONS)]
    s_in = [rng.getrandbits(1) for _ in range(n)]
    s_out = [rng.getrandbits(1) for _ in range(model.OUTPUT_DIMENSION)]
    noise = [rng.getrandbits(11) - NOISE_BOUND for _ in range(n * levels)]

    all_ivs = [iv for pair in ivs for iv in pair]
    if len(set(all_ivs)) != len(all_ivs):
        raise ValueError("two expanders drew the same IV")
    return KeyMaterial(n, levels, key, ivs, s_in, s_out, noise)


def expander_jobs(material, group_rows):
    count = model.expander_word_count(material.n * material.levels, group_rows)
    return [(material.key, iv, count) for pair in material.ivs for iv in pair]


def finish_key(material, group_rows, keystreams):
    # keystreams lists the expanders' words in the order of expander_jobs
    rows = material.n * material.levels
    nested = [keystreams[model.EXPANDERS * p:model.EXPANDERS * (p + 1)]
              for p in range(model.PARTITIONS)]
    masks = model.key_masks(nested, rows, group_rows)

    # Form body_r = <mask_r, s_out> + s_in[i] * 2^(28 - 4j) + e_r
    inner = masks[:rows].astype(np.int64) @ np.asarray(material.s_out, dtype=np.int64)
    bodies = []
    for row in range(rows):
        i, j = divmod(row, material.levels)
        message = material.s_in[i] << (28 - 4 * j)
        bodies.append((int(inner[row]) + message + material.noise[row]) & model.WORD_MASK)

    return SwitchingKey(material.n, material.levels, group_rows, material.key, material.ivs,
                        material.s_in, material.s_out, material.noise, masks, bodies)


def make_key(seed, n, levels, group_rows):
    material = draw_material(random.Random(seed), n, levels)
    keystreams = [run_expander(job) for job in expander_jobs(material, group_rows)]
    return finish_key(material, group_rows, keystreams)


def run_expander(job):
    key, iv, count = job
    return kreyvium.keystream_words(key, iv, count)


def centered(value):
    value &= model.WORD_MASK
    return value - (1 << 32) if value >= 1 << 31 else value


def phase(mask, body, secret):
    return (body - sum(a * s for a, s in zip(mask, secret))) & model.WORD_MASK


def decrypt_check(switching_key, ciphertext, a_out, b_out):
    """Return the phase error and its bound, or raise if the result does not decrypt."""
    levels = switching_key.levels
    a = ciphertext[:-1]
    row_digits = model.row_digits(a, levels)
    half_step = 1 << (31 - 4 * levels)

    # Check that every coefficient's digits recompose to it within half a step
    rounding = 0
    for i, coefficient in enumerate(a):
        recomposed = sum(row_digits[levels * i + j] << (28 - 4 * j) for j in range(levels))
        difference = centered(coefficient - recomposed)
        if abs(difference) > half_step:
            raise AssertionError(f"coefficient {i} 0x{coefficient:08x} recomposes to "
                                 f"0x{recomposed & model.WORD_MASK:08x}")
        rounding += switching_key.s_in[i] * difference

    # Compare the phase error with the one that the key's noise predicts
    noise = sum(d * e for d, e in zip(row_digits, switching_key.noise))
    error = centered(phase(a_out, b_out, switching_key.s_out)
                     - phase(a, ciphertext[-1], switching_key.s_in))
    expected = centered(rounding - noise)
    if error != expected:
        raise AssertionError(f"phase error {error} where the key predicts {expected}")

    bound = sum(switching_key.s_in) * half_step + sum(abs(d) for d in row_digits) * NOISE_BOUND
    return error, bound
