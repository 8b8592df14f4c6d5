# Key switch reference model

import numpy as np

WORD_MASK = (1 << 32) - 1
OUTPUT_DIMENSION = 768
PARTITIONS = 4
EXPANDERS = 2
COEFFS_PER_PARTITION = 192
CYCLES_PER_GROUP = 96
RESULT_BEATS = 385


def digits(coefficient, levels):
    # Round to 4l bits, then split from the least significant level up
    v = ((coefficient + (1 << (31 - 4 * levels))) >> (32 - 4 * levels)) % (1 << (4 * levels))
    result = [0] * levels
    for level in range(levels - 1, -1, -1):
        t = v % 16
        v >>= 4
        if t >= 8:
            t -= 16
            v += 1
        result[level] = t
    return result


def row_digits(coefficients, levels):
    rows = []
    for coefficient in coefficients:
        rows.extend(digits(coefficient, levels))
    return rows


def group_count(rows, group_rows):
    return -(-rows // group_rows)


def padded_rows(rows, group_rows):
    return group_count(rows, group_rows) * group_rows


def groups(row_values, group_rows):
    padded = list(row_values) + [0] * (padded_rows(len(row_values), group_rows) - len(row_values))
    return [padded[start:start + group_rows] for start in range(0, len(padded), group_rows)]


def expander_word_count(rows, group_rows):
    return group_count(rows, group_rows) * CYCLES_PER_GROUP * group_rows


def mask_word_index(row, cycle, group_rows):
    group = row // group_rows
    return (CYCLES_PER_GROUP * group + cycle) * group_rows + row % group_rows


def expander_masks(words, rows, group_rows):
    # Rows of the padded last group are included, since the keystream runs through them
    row = np.arange(padded_rows(rows, group_rows))[:, None]
    cycle = np.arange(CYCLES_PER_GROUP)[None, :]
    return np.asarray(words, dtype=np.uint32)[mask_word_index(row, cycle, group_rows)]


def key_masks(keystreams, rows, group_rows):
    # keystreams[p][e] are the words of expander e of partition p
    masks = np.zeros((padded_rows(rows, group_rows), OUTPUT_DIMENSION), dtype=np.uint32)
    for partition in range(PARTITIONS):
        for expander in range(EXPANDERS):
            base = COEFFS_PER_PARTITION * partition + expander
            masks[:, base:base + COEFFS_PER_PARTITION:2] = expander_masks(
                keystreams[partition][expander], rows, group_rows)
    return masks


def key_switch(ciphertext, levels, masks, bodies, group_rows):
    a = ciphertext[:-1]
    b = ciphertext[-1]
    rows = len(a) * levels

    # Accumulate group by group as the partitions do
    accumulator = np.zeros(OUTPUT_DIMENSION, dtype=np.int64)
    body_sum = 0
    for group, group_digits in enumerate(groups(row_digits(a, levels), group_rows)):
        for j, digit in enumerate(group_digits):
            row = group * group_rows + j
            accumulator += digit * masks[row].astype(np.int64)
            if row < rows:
                body_sum += digit * bodies[row]

    a_out = [int(value) for value in (-accumulator) % (1 << 32)]
    b_out = (b - body_sum) & WORD_MASK
    return a_out, b_out


def result_beats(a_out, b_out):
    beats = [a_out[2 * m] | a_out[2 * m + 1] << 32 for m in range(OUTPUT_DIMENSION // 2)]
    beats.append(b_out)
    return beats
