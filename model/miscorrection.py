import argparse
import random
import shlex
import sys
import time
from multiprocessing import Pool

import gen_vectors
import ldpc_model as model

# ERROR PLAN
# (symbol errors, codewords). Each error flips one bit of its own symbol in a
# hard read. Light counts get more codewords because they decode in fast mode
# and a rare miscorrection needs a large sample to show.
PLAN = (
    (1, 1000), (2, 1000), (4, 1000), (6, 1000), (8, 1000), (10, 1000),
    (12, 300), (14, 300), (16, 300), (18, 300), (20, 300), (22, 300), (24, 300),
    (28, 200), (32, 200), (36, 200), (40, 200),
)
SEED = "miscorrection"
MAX_WORKERS = 4

CODE = None
LANES = None


def start_worker(lanes):
    global CODE, LANES
    CODE = model.Code()
    LANES = lanes


def decode_one(job):
    errors, index = job
    rng = random.Random(f"{SEED}-{errors}-{index}")
    info = [[rng.randrange(16) for _ in range(model.ROWS)] for _ in range(model.INFO_COLUMNS)]
    codeword = CODE.encode(info)
    received = [list(column) for column in codeword]
    for position in rng.sample(range(model.SYMBOLS), errors):
        column, row = model.stream_symbol(position)
        received[column][row] ^= 1 << rng.randrange(4)
    result = model.decode(CODE, model.symbols_to_beats(received), lanes=LANES)
    if result.fail:
        return errors, "failed"
    if result.decisions == codeword:
        return errors, "corrected"
    if any(value for layer in CODE.syndromes(result.decisions) for value in layer):
        raise AssertionError(f"codeword {errors}-{index} ends with a nonzero syndrome and no fail flag")
    return errors, "miscorrected"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workers", type=int, default=MAX_WORKERS)
    arguments = parser.parse_args()
    if not 1 <= arguments.workers <= MAX_WORKERS:
        sys.exit(f"error: --workers must be 1 to {MAX_WORKERS}")

    lanes = gen_vectors.package_lanes()
    jobs = [(errors, index) for errors, count in PLAN for index in range(count)]
    tally = {errors: {"corrected": 0, "failed": 0, "miscorrected": 0} for errors, _ in PLAN}
    start = time.time()
    with Pool(arguments.workers, initializer=start_worker, initargs=(lanes,)) as pool:
        for errors, outcome in pool.imap_unordered(decode_one, jobs, chunksize=4):
            tally[errors][outcome] += 1

    # RESULT TABLE
    print(f"command: python3 {shlex.join(sys.argv)}")
    print(f"hard read, LANES {lanes}, fast limit {model.DEFAULT_FAST_LIMIT},"
          f" min-max limit {model.DEFAULT_MIN_MAX_LIMIT}, seed {SEED!r}")
    print(f"{'errors':>6} {'codewords':>9} {'corrected':>9} {'failed':>7} {'miscorrected':>12} {'rate':>8}")
    for errors, count in PLAN:
        row = tally[errors]
        if sum(row.values()) != count:
            sys.exit(f"error: {sum(row.values())} of {count} codewords decoded at {errors} errors")
        rate = row["miscorrected"] / count
        print(f"{errors:>6} {count:>9} {row['corrected']:>9} {row['failed']:>7}"
              f" {row['miscorrected']:>12} {rate:>8.4f}")
    total = sum(tally[errors]["miscorrected"] for errors, _ in PLAN)
    print(f"miscorrected {total} of {len(jobs)} codewords, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
