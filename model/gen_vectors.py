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
FAIL_MIN_MAX_LIMIT = 16

# WORKLOAD PLAN
# (flipped bits, fast-mode iterations wanted)
WORKLOAD_PLAN = (
    (0, 0), (0, 0), (1, 1), (2, 1), (3, 1), (4, 1), (6, 1), (8, 1),
    (10, 1), (12, 1), (4, 2), (4, 2), (6, 2), (4, 3), (5, 3), (6, 3),
)

# (flipped bits, extra weak bits on correct symbols)
SOFT_PLAN = ((2, 4), (4, 6), (6, 8), (8, 10))

# Each targets codeword carries this many of the (column, decision) pairs
TARGETS_PER_CODEWORD = 30

LANES_ERRORS = 6
LANES_ATTEMPTS = 200
LAYERS_ERRORS = 20
LAYERS_ATTEMPTS = 150
LAYERS_RESUME_ITERATIONS = 4
LAYERS_RESUME_ATTEMPTS = 2000
BOUNDARY_ERRORS = 20
BOUNDARY_ATTEMPTS = 3000

# SNAPSHOT PLAN
# (flipped bits, share of bits flagged weak, fast_limit, min_max_limit).
# A share of None is a hard read.
SNAPSHOT_PLAN = (
    (60, 0.75, 1, 1), (60, 0.75, 1, 1), (60, 0.75, 1, 1),
    (60, 1.0, 2, 0),
    (30, None, 0, 2),
)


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


def random_codeword(code, rng, tag):
    info = [[rng.randrange(16) for _ in range(model.ROWS)] for _ in range(model.INFO_COLUMNS)]
    codeword = code.encode(info)
    if any(value for layer in code.syndromes(codeword) for value in layer):
        sys.exit(f"error: encoder output of {tag} has a nonzero syndrome")
    return codeword


def draw(code, tag, errors, weak_extra=None):
    rng = random.Random(tag)
    codeword = random_codeword(code, rng, tag)
    bits = rng.sample(range(model.BITS), errors + (weak_extra or 0))
    weak = bits if weak_extra is not None else None
    hard, soft = model.channel_beats(codeword, bits[:errors], weak)
    return hard, soft


def search(name, index, accept, attempts=MAX_ATTEMPTS):
    for attempt in range(attempts):
        case = accept(f"{name}-{index}-{attempt}")
        if case is not None:
            return case
    sys.exit(f"error: no codeword found for {name} entry {index}")


# OBSERVED DECODING
# Decoders that record what a codeword exercises, on top of the model's own
# decoding, which they leave unchanged.

# Fast-mode visits whose two targets coincide above the decision and win
class TargetObserver(model.Decoder):
    def __init__(self, code):
        super().__init__(code)
        self.coincident = set()

    def fast_visit(self, c, r):
        code = self.code
        first = self.syndrome[0][code.check_of[0][c][r]]
        second = self.syndrome[1][code.check_of[1][c][r]]
        z = self.half[c][r] >> 28
        super().fast_visit(c, r)
        if first and second:
            target = z ^ model.gf_mul(first, code.inverse_coef[0][c])
            if target == z ^ model.gf_mul(second, code.inverse_coef[1][c]) and target > z:
                if self.half[c][r] >> 28 == target:
                    self.coincident.add((c, z))


# Net decision change that each min-max lane writes to each symbol, by layer
class LaneObserver(model.Decoder):
    def __init__(self, code, lanes):
        super().__init__(code)
        self.lanes = lanes
        self.lane_delta = {}

    def check_node(self, layer, check, order=None):
        writes = super().check_node(layer, check, order)
        for c, r, _, old_decision, decision in writes:
            key = (c, layer, check % self.lanes)
            symbol = self.lane_delta.setdefault(key, {})
            symbol[r] = symbol.get(r, 0) ^ old_decision ^ decision
        return writes

    def covered(self):
        return {key for key, rows in self.lane_delta.items() if any(rows.values())}

    # net change over both layers, as one lane's updates of a column carry it
    def covered_lanes(self):
        net = {}
        for (c, _, lane), rows in self.lane_delta.items():
            symbol = net.setdefault((c, lane), {})
            for r, delta in rows.items():
                symbol[r] = symbol.get(r, 0) ^ delta
        return {key for key, rows in net.items() if any(rows.values())}


# Min-max write slots after which the syndrome is zero, and the slot whose
# writes next make it nonzero. Writes of one slot come from the checks of
# one read slot, and the model applies them together.
class PauseObserver(model.Decoder):
    def __init__(self, code, lanes):
        super().__init__(code)
        self.lanes = lanes
        self.checks = 0
        self.origin = {}
        self.slot = None
        self.zero_slot = None
        self.resumes = []   # (read slot whose writes left a zero syndrome, read slot whose writes ended it)

    def check_node(self, layer, check, order=None):
        writes = super().check_node(layer, check, order)
        for write in writes:
            self.origin[id(write)] = self.checks // self.lanes
        self.checks += 1
        return writes

    def apply_write(self, write):
        slot = self.origin.pop(id(write))
        if slot != self.slot:
            if self.slot is not None and self.nonzero == 0 and self.zero_slot is None:
                self.zero_slot = self.slot
            self.slot = slot
        before = self.nonzero
        super().apply_write(write)
        if before == 0 and self.nonzero and self.zero_slot is not None:
            self.resumes.append((self.zero_slot, slot))
            self.zero_slot = None


def observed_decode(decoder, hard, soft, fast_limit, min_max_limit, lanes):
    decoder.load(hard, soft)
    for _ in range(fast_limit):
        if decoder.nonzero == 0:
            return
        decoder.fast_iteration()
    if decoder.nonzero and min_max_limit:
        decoder.min_max(min_max_limit, lanes)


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


# Every decision value below 15 in every column is corrected by one fast-mode
# visit whose two targets are the same value above it. Errors are single bits
# that clear a bit of the sent symbol, with no two errors in one check.
def targets_set(code, lanes):
    wanted = [(c, z) for z in range(15) for c in range(model.COLUMNS)]
    cases = []
    for index in range(0, len(wanted), TARGETS_PER_CODEWORD):
        chunk = wanted[index:index + TARGETS_PER_CODEWORD]

        def accept(tag):
            rng = random.Random(tag)
            codeword = random_codeword(code, rng, tag)
            used = set()
            bits = []
            for c, z in chunk:
                rows = list(range(model.ROWS))
                rng.shuffle(rows)
                for r in rows:
                    flip = codeword[c][r] ^ z
                    checks = {(layer, code.check_of[layer][c][r]) for layer in range(2)}
                    if codeword[c][r] > z and bin(flip).count("1") == 1 and not checks & used:
                        used |= checks
                        bits.append(4 * (model.COLUMNS * r + c) + flip.bit_length() - 1)
                        break
            hard, soft = model.channel_beats(codeword, bits)
            result = model.decode(code, hard, lanes=lanes)
            observer = TargetObserver(code)
            observed_decode(observer, hard, None, model.DEFAULT_FAST_LIMIT, 0, lanes)
            if result.fail or result.mode != 0 or not set(chunk) <= observer.coincident:
                return None
            return Case(hard, soft, result, model.DEFAULT_FAST_LIMIT, model.DEFAULT_MIN_MAX_LIMIT, len(bits))
        cases.append(search("targets", index // TARGETS_PER_CODEWORD, accept))
    return cases


# Min-max codewords chosen until every lane has written a net decision change
# in every column, so that each lane's syndrome update of each column matters.
# Candidates are taken by the coverage they add per decoding cycle.
def lanes_set(code, lanes):
    wanted = {(c, lane) for c in range(model.COLUMNS) for lane in range(lanes)}
    candidates = []
    for attempt in range(LANES_ATTEMPTS):
        hard, soft = draw(code, f"lanes-{attempt}", LANES_ERRORS)
        if not model.decode(code, hard, min_max_limit=0, lanes=lanes).fail:
            continue
        result = model.decode(code, hard, lanes=lanes)
        if result.fail or result.mode != 1:
            continue
        observer = LaneObserver(code, lanes)
        observed_decode(observer, hard, None, model.DEFAULT_FAST_LIMIT, model.DEFAULT_MIN_MAX_LIMIT, lanes)
        if observer.decisions() != result.decisions:
            sys.exit(f"error: observed decoding of lanes-{attempt} differs from the model")
        case = Case(hard, soft, result, model.DEFAULT_FAST_LIMIT, model.DEFAULT_MIN_MAX_LIMIT, LANES_ERRORS)
        candidates.append((case, observer.covered_lanes()))

    covered = set()
    cases = []
    while covered < wanted:
        case, gain = max(((case, keys - covered) for case, keys in candidates),
                         key=lambda item: len(item[1]) / model.cycle_estimate(item[0].result))
        if not gain:
            sys.exit(f"error: min-max lanes left uncovered: {sorted(wanted - covered)}")
        covered |= gain
        cases.append(case)
    return cases


# Min-max straight after the load, chosen until every lane has changed a
# decision of every column in each layer. The first codeword pauses on a zero
# syndrome, and a check read in the last slot before the pause then changes
# a decision, so that decoding resumes and ends in a later iteration. A block
# that ended at the retest, without those writes, would report fewer
# iterations.
def layers_set(code, lanes):
    wanted = {(c, layer, lane) for c in range(model.COLUMNS) for layer in range(2) for lane in range(lanes)}
    slots_per_iteration = 2 * model.ROWS // lanes

    def observed(tag):
        hard, soft = draw(code, tag, LAYERS_ERRORS)
        result = model.decode(code, hard, fast_limit=0, lanes=lanes)
        if result.fail or result.mode != 1:
            return None, None
        observer = LaneObserver(code, lanes)
        observed_decode(observer, hard, None, 0, model.DEFAULT_MIN_MAX_LIMIT, lanes)
        if observer.decisions() != result.decisions:
            sys.exit(f"error: observed decoding of {tag} differs from the model")
        return Case(hard, soft, result, 0, model.DEFAULT_MIN_MAX_LIMIT, LAYERS_ERRORS), observer.covered()

    def resumes_late(tag):
        case, keys = observed(tag)
        if case is None or case.result.resumes == 0 or case.result.iterations > LAYERS_RESUME_ITERATIONS:
            return None
        pauses = PauseObserver(code, lanes)
        observed_decode(pauses, case.hard, None, 0, model.DEFAULT_MIN_MAX_LIMIT, lanes)
        if any(last == zero + 3 and zero // slots_per_iteration + 1 < case.result.iterations
               for zero, last in pauses.resumes):
            return case, keys
        return None

    def per_cycle(item):
        return len(item[1]) / model.cycle_estimate(item[0].result)

    case, covered = search("layers", 0, resumes_late, LAYERS_RESUME_ATTEMPTS)
    candidates = [observed(f"layers-{attempt}") for attempt in range(1, LAYERS_ATTEMPTS)]
    candidates = [item for item in candidates if item[0] is not None]
    cases = [case]
    while covered < wanted:
        case, gain = max(((case, keys - covered) for case, keys in candidates), key=per_cycle)
        if not gain:
            sys.exit(f"error: min-max lanes left uncovered by layer: {sorted(wanted - covered)}")
        covered |= gain
        cases.append(case)
    return cases


# A hard read that fails fast mode and converges in min-max on a pause whose
# resumed reads would be the first of a new iteration. The block issues those
# reads before the retest and drops them on success, and they must not count
# as an iteration.
def boundary_set(code, lanes):
    slots_per_iteration = 2 * model.ROWS // lanes

    def accept(tag):
        hard, soft = draw(code, tag, BOUNDARY_ERRORS)
        result = model.decode(code, hard, lanes=lanes)
        if result.fail or result.mode != 1 or result.iterations >= model.DEFAULT_MIN_MAX_LIMIT:
            return None
        pauses = PauseObserver(code, lanes)
        observed_decode(pauses, hard, None, model.DEFAULT_FAST_LIMIT, model.DEFAULT_MIN_MAX_LIMIT, lanes)
        if (pauses.checks // lanes) % slots_per_iteration != 0:
            return None
        return Case(hard, soft, result, model.DEFAULT_FAST_LIMIT, model.DEFAULT_MIN_MAX_LIMIT, BOUNDARY_ERRORS)
    return [search("boundary", 0, accept, BOUNDARY_ATTEMPTS)]


# Heavy noise stopped by small limits, so that the decisions of a codeword
# still being corrected are compared after a known number of iterations.
def snapshot_set(code, lanes):
    cases = []
    for index, (errors, weak_share, fast_limit, min_max_limit) in enumerate(SNAPSHOT_PLAN):
        def accept(tag):
            if weak_share is None:
                hard, soft = draw(code, tag, errors)
            else:
                hard, soft = draw(code, tag, errors, round(weak_share * model.BITS) - errors)
            result = model.decode(code, hard, soft, fast_limit=fast_limit, min_max_limit=min_max_limit, lanes=lanes)
            if not result.fail:
                return None
            return Case(hard, soft, result, fast_limit, min_max_limit, errors)
        cases.append(search("snapshot", index, accept))
    return cases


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
every codeword with ``LANES`` = {lane_count}, the value in ``ldpc_pkg``, so the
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
   * - ``targets``
     - {targets}
     - hard reads with single-bit errors, no two in one check, in which every
       decision value below 15 of every column is corrected by a fast-mode
       visit whose two targets coincide above it
   * - ``lanes``
     - {lanes}
     - hard reads that converge in min-max, chosen until every lane has
       changed a decision of every column
   * - ``layers``
     - {layers}
     - hard reads decoded by min-max straight after the load
       (``fast_limit`` = 0), chosen until every lane has changed a decision
       of every column in each layer. The first one pauses on a zero
       syndrome and resumes into a later iteration, because a check read in
       the last slot before the pause changes a decision
   * - ``boundary``
     - {boundary}
     - a hard read that fails fast mode and converges in min-max on a pause
       at the end of an iteration, so that the reads which would resume it
       are the first of the next iteration
   * - ``snapshot``
     - {snapshot}
     - heavy noise, hard or soft with most bits weak, stopped by small limits
       while still being corrected, so that the returned decisions are those
       after exactly ``fast_limit`` and ``min_max_limit`` iterations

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
        "targets": targets_set(code, lanes),
        "lanes": lanes_set(code, lanes),
        "layers": layers_set(code, lanes),
        "boundary": boundary_set(code, lanes),
        "snapshot": snapshot_set(code, lanes),
    }
    for name, cases in sets.items():
        write_set(name, cases)
        for index, case in enumerate(cases):
            result = case.result
            cycles = model.cycle_estimate(result, case.soft is not None)
            print(f"{name} {index}: errors {case.errors} status {result.status:04x} fail {result.fail}"
                  f" mode {result.mode} iterations {result.iterations} cycles {cycles}")
    (CASES / "README.rst").write_text(README.format(
        lane_count=lanes, fail_limit=FAIL_MIN_MAX_LIMIT,
        **{name: len(cases) for name, cases in sets.items()}))

    workload_cycles = [model.cycle_estimate(case.result) for case in sets["workload"]]
    print(f"workload cycles: total {sum(workload_cycles)}"
          f" mean {sum(workload_cycles) / len(workload_cycles):.0f} max {max(workload_cycles)}")
    print(f"generated in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
