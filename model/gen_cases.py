#!/usr/bin/env python3
# Test case generator

import argparse
import os
import random
import re
import time
from concurrent.futures import ProcessPoolExecutor
from dataclasses import dataclass
from pathlib import Path

# Hold NumPy's BLAS to one thread, because the model uses none of it and the
# keystream workers run as processes of their own
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import keygen
import kse_model as model

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "kse_pkg.sv"
MAX_JOBS = 4


@dataclass(frozen=True)
class Case:
    name: str
    seed: int
    n: int
    levels: int
    count: int
    ciphertexts: tuple = ()


# Each pair is (a_0, b). The a_0 words give a rounding tie that turns the top
# digit to -8, a digit of 8 that carries into level 0, and a carry out of
# level 0 that is dropped.
EDGE_CIPHERTEXTS = (
    (0x7fff8000, 0x00000000),
    (0x08000000, 0xffffffff),
    (0xffffffff, 0x80000000),
)

CASES = (
    Case("smoke", 0x5eed0101, 16, 2, 2),
    Case("edge", 0x5eed0102, 1, 4, 3, EDGE_CIPHERTEXTS),
    Case("rand_a", 0x5eed0103, 37, 3, 3),
    Case("rand_b", 0x5eed0104, 200, 1, 2),
    Case("rand_c", 0x5eed0105, 73, 4, 2),
    Case("sustained", 0x5eed0106, 256, 4, 5),
    Case("n2048", 0x5eed0107, 2048, 1, 1),
    Case("errors", 0x5eed0108, 24, 3, 6),
    Case("cfg_a", 0x5eed0109, 32, 2, 3),
    Case("cfg_b", 0x5eed010a, 32, 2, 3),
)


def package_group_rows():
    match = re.search(r"localparam\s+int\s+GROUP_ROWS\s*=\s*(\d+)\s*;", PACKAGE.read_text())
    if match is None:
        raise SystemExit(f"error: no GROUP_ROWS in {PACKAGE}")
    return int(match.group(1))


def timed_expander(job):
    start = time.process_time()
    words = keygen.run_expander(job)
    return words, time.process_time() - start


def draw_ciphertexts(case, rng):
    if case.ciphertexts:
        return [list(pair) for pair in case.ciphertexts]
    return [[rng.getrandbits(32) for _ in range(case.n + 1)] for _ in range(case.count)]


def register_words(data):
    return [int.from_bytes(data[4 * w:4 * w + 4], "little") for w in range(4)]


def write_words(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def write_case(directory, switching_key, ciphertexts, results):
    directory.mkdir(parents=True, exist_ok=True)

    config = [switching_key.n, switching_key.levels, switching_key.group_rows, len(ciphertexts)]
    for iv0, iv1 in switching_key.ivs:
        config += register_words(switching_key.key) + register_words(iv0) + register_words(iv1)
    write_words(directory / "config.hex", config, 8)

    bodies = switching_key.bodies + [0] * (-len(switching_key.bodies) % 4)
    beats = [sum(bodies[4 * m + q] << (32 * q) for q in range(4)) for m in range(len(bodies) // 4)]
    write_words(directory / "body.hex", beats, 32)

    beats = []
    for ciphertext in ciphertexts:
        words = ciphertext + [0] * (len(ciphertext) % 2)
        beats += [words[2 * m] | words[2 * m + 1] << 32 for m in range(len(words) // 2)]
    write_words(directory / "ct.hex", beats, 16)

    write_words(directory / "res.hex", [beat for result in results for beat in result], 16)


def build_case(case, material, rng, group_rows, keystreams):
    switching_key = keygen.finish_key(material, group_rows, keystreams)
    ciphertexts = draw_ciphertexts(case, rng)
    if len(ciphertexts) != case.count or any(len(c) != case.n + 1 for c in ciphertexts):
        raise ValueError(f"{case.name}: ciphertexts do not match n and K")

    results = []
    worst = (0, 0)
    for ciphertext in ciphertexts:
        a_out, b_out = model.key_switch(ciphertext, case.levels, switching_key.masks,
                                        switching_key.bodies, group_rows)
        error, bound = keygen.decrypt_check(switching_key, ciphertext, a_out, b_out)
        worst = max(worst, (abs(error), bound))
        results.append(model.result_beats(a_out, b_out))
    return switching_key, ciphertexts, results, worst


def generate(cases, group_rows, output, jobs):
    if not 2 <= group_rows <= 4:
        raise SystemExit(f"error: GROUP_ROWS {group_rows} is outside 2 to 4")
    jobs = max(1, min(jobs, MAX_JOBS))
    print(f"generating {len(cases)} cases at GROUP_ROWS {group_rows} with {jobs} processes "
          f"into {output}", flush=True)
    start = time.perf_counter()

    # Draw every case's secrets first, so that the keystreams can share the workers
    drawn = {}
    for case in cases:
        rng = random.Random(case.seed)
        drawn[case.name] = (keygen.draw_material(rng, case.n, case.levels), rng)

    executor = ProcessPoolExecutor(max_workers=jobs) if jobs > 1 else None
    pending = {}
    for case in sorted(cases, key=lambda c: -c.n * c.levels):
        material = drawn[case.name][0]
        expanders = keygen.expander_jobs(material, group_rows)
        if executor is None:
            pending[case.name] = expanders
        else:
            pending[case.name] = [executor.submit(timed_expander, job) for job in expanders]

    for case in cases:
        material, rng = drawn[case.name]
        if executor is None:
            timed = [timed_expander(job) for job in pending[case.name]]
        else:
            timed = [future.result() for future in pending[case.name]]
        keystreams = [words for words, _ in timed]
        keystream_seconds = sum(seconds for _, seconds in timed)

        switch_start = time.perf_counter()
        switching_key, ciphertexts, results, worst = build_case(
            case, material, rng, group_rows, keystreams)
        write_case(output / case.name, switching_key, ciphertexts, results)
        switch_seconds = time.perf_counter() - switch_start

        rows = case.n * case.levels
        bits = 32 * model.PARTITIONS * model.EXPANDERS * len(keystreams[0])
        print(f"  {case.name:<10} n {case.n:<5} l {case.levels}  K {case.count}  "
              f"groups {model.group_count(rows, group_rows):<4}  keystream {bits:>9} bits "
              f"{keystream_seconds:6.1f} s cpu  switch and check {switch_seconds:5.2f} s  "
              f"phase error {worst[0]} of bound {worst[1]}  done at "
              f"{time.perf_counter() - start:5.1f} s", flush=True)

    if executor is not None:
        executor.shutdown()
    print(f"generated {len(cases)} cases in {time.perf_counter() - start:.1f} s", flush=True)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test cases in tests/cases.")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    parser.add_argument("--group-rows", type=int, help="rows per group (default: rtl/kse_pkg.sv)")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, help="worker processes, 1 to 4")
    parser.add_argument("--output", type=Path, default=ROOT / "tests" / "cases",
                        help="folder for the case folders")
    args = parser.parse_args(argv)

    by_name = {case.name: case for case in CASES}
    unknown = [name for name in args.cases if name not in by_name]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    cases = [by_name[name] for name in args.cases] if args.cases else list(CASES)

    group_rows = args.group_rows if args.group_rows is not None else package_group_rows()
    generate(cases, group_rows, args.output, args.jobs)


if __name__ == "__main__":
    main()
