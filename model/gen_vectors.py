import random
import re
import sys
import time
from pathlib import Path

import ldpc_model as model

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"
PACKAGE = REPOSITORY / "rtl" / "common" / "ldpc_pkg.sv"
MAX_ATTEMPTS = 2000
MIN_MAX_ERRORS = 6
MIN_MAX_SEARCH_LIMIT = 4
FAIL_ERRORS = 24
FAIL_MIN_MAX_LIMIT = 8

# WORKLOAD PLAN
# (flipped bits, fast-mode iterations wanted)
WORKLOAD_PLAN = (
    (0, 0), (0, 0), (1, 1), (2, 1), (3, 1), (4, 1), (6, 1), (8, 1),
    (10, 1), (12, 1), (4, 2), (4, 2), (6, 2), (4, 3), (5, 3), (6, 3),
)

# (flipped bits, extra weak bits on correct symbols)
SOFT_PLAN = ((2, 4), (4, 6), (6, 8), (8, 10))


def package_lanes():
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", PACKAGE.read_text())
    if match is None:
        sys.exit(f"error: LANES not found in {PACKAGE.relative_to(REPOSITORY)}")
    return int(match.group(1))


class Case:
    def __init__(self, hard, soft, result, fast_limit, min_max_limit, errors):
        self.hard = hard
        self.soft = soft
        self.result = result
        self.fast_limit = fast_limit
        self.min_max_limit = min_max_limit
        self.errors = errors

    def meta(self):
        soft_flag = 0 if self.soft is None else 1
        return (self.min_max_limit << 24) | (self.fast_limit << 20) | (soft_flag << 16) | self.result.status


def draw(code, tag, errors, weak_extra=None):
    rng = random.Random(tag)
    info = [[rng.randrange(16) for _ in range(model.ROWS)] for _ in range(model.INFO_COLUMNS)]
    codeword = code.encode(info)
    if any(value for layer in code.syndromes(codeword) for value in layer):
        sys.exit(f"error: encoder output of {tag} has a nonzero syndrome")
    bits = rng.sample(range(model.BITS), errors + (weak_extra or 0))
    weak = bits if weak_extra is not None else None
    hard, soft = model.channel_beats(codeword, bits[:errors], weak)
    return hard, soft


def search(name, index, accept):
    for attempt in range(MAX_ATTEMPTS):
        case = accept(f"{name}-{index}-{attempt}")
        if case is not None:
            return case
    sys.exit(f"error: no codeword found for {name} entry {index}")


# SETS
def workload_set(code, lanes):
    cases = []
    for index, (errors, wanted) in enumerate(WORKLOAD_PLAN):
        def accept(tag):
            hard, soft = draw(code, tag, errors)
            result = model.decode(code, hard, min_max_limit=0, lanes=lanes)
            if result.fail or result.iterations != wanted:
                return None
            return Case(hard, soft, result, model.DEFAULT_FAST_LIMIT, model.DEFAULT_MIN_MAX_LIMIT, errors)
        cases.append(search("workload", index, accept))
    return cases


def soft_set(code, lanes):
    cases = []
    for index, (errors, extra) in enumerate(SOFT_PLAN):
        def accept(tag):
            hard, soft = draw(code, tag, errors, extra)
            result = model.decode(code, hard, soft, min_max_limit=0, lanes=lanes)
            if result.fail or result.iterations == 0:
                return None
            return Case(hard, soft, result, model.DEFAULT_FAST_LIMIT, model.DEFAULT_MIN_MAX_LIMIT, errors)
        cases.append(search("soft", index, accept))
    return cases


def minmax_set(code, lanes):
    cases = []
    for index in range(2):
        def accept(tag):
            hard, soft = draw(code, tag, MIN_MAX_ERRORS)
            quick = model.decode(code, hard, min_max_limit=0, lanes=lanes)
            if not quick.fail:
                return None
            trial = model.decode(code, hard, min_max_limit=MIN_MAX_SEARCH_LIMIT, lanes=lanes)
            if trial.fail:
                return None

            # the search limit can end a decode that the default limit would not
            result = model.decode(code, hard, lanes=lanes)
            if result.fail or result.mode != 1 or result.iterations > MIN_MAX_SEARCH_LIMIT:
                return None
            return Case(hard, soft, result, model.DEFAULT_FAST_LIMIT, model.DEFAULT_MIN_MAX_LIMIT, MIN_MAX_ERRORS)
        cases.append(search("minmax", index, accept))
    return cases


def fail_set(code, lanes):
    def accept(tag):
        hard, soft = draw(code, tag, FAIL_ERRORS)
        result = model.decode(code, hard, min_max_limit=FAIL_MIN_MAX_LIMIT, lanes=lanes)
        if not result.fail or result.mode != 1:
            return None
        return Case(hard, soft, result, model.DEFAULT_FAST_LIMIT, FAIL_MIN_MAX_LIMIT, FAIL_ERRORS)
    return [search("fail", 0, accept)]


# FILES
def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_set(name, cases):
    inputs = []
    outputs = []
    for case in cases:
        inputs += [f"{beat:016x}" for beat in case.hard]
        inputs += [f"{beat:016x}" for beat in (case.soft or [0] * model.HARD_BEATS)]
        outputs += [f"{beat:016x}" for beat in case.result.beats()]
    write_lines(CASES / f"{name}_in.hex", inputs)
    write_lines(CASES / f"{name}_out.hex", outputs)
    write_lines(CASES / f"{name}_meta.hex", [f"{case.meta():08x}" for case in cases])
    write_lines(CASES / f"{name}_count.hex", [f"{len(cases):08x}"])


README = """\
Codeword vectors
================

Generated by model/gen_vectors.py, do not edit. The reference model decoded
every codeword with ``LANES`` = {lanes}, the value in ``ldpc_pkg``, so the
files are generated again when ``LANES`` changes.

.. list-table::
   :header-rows: 1

   * - set
     - codewords
     - content
   * - ``workload``
     - {workload}
     - hard reads that converge in fast mode within three iterations
   * - ``soft``
     - {soft}
     - soft reads, weak flags on the flipped bits and on some correct bits,
       that converge in fast mode
   * - ``minmax``
     - {minmax}
     - hard reads that fail fast mode and converge in min-max
   * - ``fail``
     - {fail}
     - a hard read that fails both modes with ``min_max_limit`` = {fail_limit}

Each set ``NAME`` has four files of hexadecimal words, one word a line.

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - content
   * - ``NAME_in.hex``
     - 288 per codeword
     - 144 hard beats, then 144 soft beats (zero for a hard read)
   * - ``NAME_out.hex``
     - 128 per codeword
     - expected corrected beats, the model's decisions even on failure
   * - ``NAME_meta.hex``
     - 1 per codeword
     - [31:24] ``min_max_limit``, [23:20] ``fast_limit``, [16] soft read,
       [15:0] expected status with engine, sequence number and channel zero
   * - ``NAME_count.hex``
     - 1
     - number of codewords
"""


def main():
    start = time.time()
    lanes = package_lanes()
    code = model.Code()
    CASES.mkdir(parents=True, exist_ok=True)
    sets = {
        "workload": workload_set(code, lanes),
        "soft": soft_set(code, lanes),
        "minmax": minmax_set(code, lanes),
        "fail": fail_set(code, lanes),
    }
    for name, cases in sets.items():
        write_set(name, cases)
        for index, case in enumerate(cases):
            result = case.result
            cycles = model.cycle_estimate(result, case.soft is not None)
            print(f"{name} {index}: errors {case.errors} status {result.status:04x} fail {result.fail}"
                  f" mode {result.mode} iterations {result.iterations} cycles {cycles}")
    (CASES / "README.rst").write_text(README.format(
        lanes=lanes, fail_limit=FAIL_MIN_MAX_LIMIT,
        **{name: len(cases) for name, cases in sets.items()}))

    workload_cycles = [model.cycle_estimate(case.result) for case in sets["workload"]]
    print(f"workload cycles: total {sum(workload_cycles)}"
          f" mean {sum(workload_cycles) / len(workload_cycles):.0f} max {max(workload_cycles)}")
    print(f"generated in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
