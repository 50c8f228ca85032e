FIELD_POLY = 0x13
COLUMNS = 18
ROWS = 128
INFO_COLUMNS = 16
PARITY_COLUMNS = 2
SYMBOLS = COLUMNS * ROWS
BITS = 4 * SYMBOLS
HARD_BEATS = 144
SOFT_BEATS = 288
OUT_BEATS = 128
SYMBOLS_PER_BEAT = 16
STEPS = 2 * ROWS
SLOT = 18
FAST_SPACING = 8
WRITE_SLOTS = 2
LANES = 2
DEFAULT_FAST_LIMIT = 3
DEFAULT_MIN_MAX_LIMIT = 20
FAST_RAISE = 1    # per failed check
FAST_LOWER = 2    # per target

# SCHEDULE ESTIMATE
LOAD_TEST_CYCLES = 6
FAST_DRAIN_CYCLES = 12

# CODE TABLE
SHIFT = (
    (21, 92, 1, 57, 112, 77, 8, 29, 98, 64, 49, 119, 42, 70, 85, 35, 15, 105),
    (119, 92, 50, 29, 56, 113, 63, 98, 35, 14, 71, 85, 77, 22, 105, 8, 43, 0),
)
COEF = (
    (11, 12, 12, 12, 6, 1, 3, 6, 1, 12, 15, 3, 8, 11, 3, 9, 5, 12),
    (3, 3, 3, 10, 9, 10, 3, 7, 4, 12, 15, 4, 14, 13, 7, 4, 1, 12),
)


# GF(16) ARITHMETIC
def _gf_mul_slow(a, b):
    product = 0
    for k in range(4):
        if b >> k & 1:
            product ^= a << k
    for degree in (6, 5, 4):
        if product >> degree & 1:
            product ^= FIELD_POLY << (degree - 4)
    return product


GF_MUL = tuple(tuple(_gf_mul_slow(a, b) for b in range(16)) for a in range(16))
GF_INV = (0,) + tuple(next(b for b in range(1, 16) if GF_MUL[a][b] == 1) for a in range(1, 16))


def gf_mul(a, b):
    return GF_MUL[a][b]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("GF(16) inverse of 0")
    return GF_INV[a]


# PACKED GF(16) VECTORS
# A vector of n symbols is one integer with entry j in bits [4j+3:4j], so that
# row operations of the elimination are a few big-integer operations.
def _nibble_masks(count):
    return int("7" * count, 16), int("8" * count, 16)


def _times_x(vector, masks):
    low, high = masks
    carry = vector & high
    return ((vector & low) << 1) ^ (carry >> 3) ^ (carry >> 2)


def _multiples(vector, masks):
    powers = [vector]
    for _ in range(3):
        powers.append(_times_x(powers[-1], masks))
    table = [0] * 16
    for f in range(1, 16):
        low_bit = f & -f
        table[f] = table[f ^ low_bit] ^ powers[low_bit.bit_length() - 1]
    return table


def _entry(vector, index):
    return (vector >> (4 * index)) & 15


# CODE RULES
class CodeRuleError(Exception):
    pass


def fast_group(column):
    return 0 if column < 9 else 1


def _check_table_shape(shift, coef):
    for table, name in ((shift, "shift"), (coef, "coefficient")):
        if len(table) != 2 or any(len(layer) != COLUMNS for layer in table):
            raise CodeRuleError(f"{name} table is not 2 x {COLUMNS}")
    for layer in range(2):
        for column in range(COLUMNS):
            if not 0 <= shift[layer][column] < ROWS:
                raise CodeRuleError(f"shift s{layer}[{column}] out of range")
            if not 1 <= coef[layer][column] <= 15:
                raise CodeRuleError(f"coefficient h{layer}[{column}] is not a nonzero symbol")


def _check_distinct_differences(shift):
    seen = {}
    for column in range(COLUMNS):
        difference = (shift[1][column] - shift[0][column]) % ROWS
        if difference in seen:
            raise CodeRuleError(
                f"4-cycle: d[{seen[difference]}] = d[{column}] = {difference}")
        seen[difference] = column


def _check_fast_spacing(shift):
    for layer in range(2):
        for first in range(COLUMNS):
            for second in range(COLUMNS):
                if first == second:
                    continue
                distance = (2 * (shift[layer][second] - shift[layer][first])
                            + fast_group(second) - fast_group(first)) % STEPS
                if not FAST_SPACING <= distance <= STEPS - FAST_SPACING:
                    raise CodeRuleError(
                        f"fast-mode spacing: layer {layer} columns {first} and {second}"
                        f" are {distance} steps apart")


def _check_min_max_order(shift, lanes, write_slots):
    slots_per_layer = ROWS // lanes
    for column in range(COLUMNS):
        difference = (shift[1][column] - shift[0][column]) % ROWS
        for check in range(ROWS):
            read_slot = slots_per_layer + check // lanes
            for sign in (1, -1):
                writer = (check + sign * difference) % ROWS
                if not writer // lanes + write_slots < read_slot:
                    raise CodeRuleError(
                        f"min-max order: LANES {lanes} column {column} check {check}"
                        f" reads before check {writer} of the other layer writes")


def _parity_inverse(shift, coef):
    size = PARITY_COLUMNS * ROWS
    masks = _nibble_masks(2 * size)
    rows = []
    for equation in range(size):
        layer, check = divmod(equation, ROWS)
        vector = 1 << (4 * (size + equation))
        for column in range(INFO_COLUMNS, COLUMNS):
            unknown = (column - INFO_COLUMNS) * ROWS + (check + shift[layer][column]) % ROWS
            vector ^= coef[layer][column] << (4 * unknown)
        rows.append(vector)

    # Gauss-Jordan elimination
    for pivot in range(size):
        found = next((i for i in range(pivot, size) if _entry(rows[i], pivot)), None)
        if found is None:
            raise CodeRuleError(f"parity part is singular at unknown {pivot}")
        rows[pivot], rows[found] = rows[found], rows[pivot]
        rows[pivot] = _multiples(rows[pivot], masks)[GF_INV[_entry(rows[pivot], pivot)]]
        table = _multiples(rows[pivot], masks)
        for i in range(size):
            if i != pivot:
                factor = _entry(rows[i], pivot)
                if factor:
                    rows[i] ^= table[factor]

    # columns of the inverse, with their 16 multiples
    column_masks = _nibble_masks(size)
    inverse_columns = []
    for equation in range(size):
        packed = 0
        for unknown in range(size):
            packed |= _entry(rows[unknown], size + equation) << (4 * unknown)
        inverse_columns.append(_multiples(packed, column_masks))
    return inverse_columns


def check_code_rules(shift=SHIFT, coef=COEF, lanes_checked=(2, 4)):
    _check_table_shape(shift, coef)
    _check_distinct_differences(shift)
    _check_fast_spacing(shift)
    for lanes in lanes_checked:
        _check_min_max_order(shift, lanes, WRITE_SLOTS + 1)
    return _parity_inverse(shift, coef)


class Code:
    def __init__(self, shift=SHIFT, coef=COEF):
        self.encoder_table = check_code_rules(shift, coef)
        self.shift = tuple(tuple(layer) for layer in shift)
        self.coef = tuple(tuple(layer) for layer in coef)
        self.inverse_coef = tuple(tuple(GF_INV[h] for h in layer) for layer in coef)
        self.check_of = tuple(
            tuple(tuple((r - shift[layer][c]) % ROWS for r in range(ROWS)) for c in range(COLUMNS))
            for layer in range(2))
        self.row_of = tuple(
            tuple(tuple((i + shift[layer][c]) % ROWS for i in range(ROWS)) for c in range(COLUMNS))
            for layer in range(2))

    def syndromes(self, symbols):
        result = [[0] * ROWS for _ in range(2)]
        for layer in range(2):
            for c in range(COLUMNS):
                multiply = GF_MUL[self.coef[layer][c]]
                checks = self.check_of[layer][c]
                column = symbols[c]
                for r in range(ROWS):
                    result[layer][checks[r]] ^= multiply[column[r]]
        return result

    def encode(self, info):
        symbols = [list(info[c]) for c in range(INFO_COLUMNS)]
        symbols += [[0] * ROWS for _ in range(PARITY_COLUMNS)]
        syndrome = self.syndromes(symbols)
        packed = 0
        for equation in range(PARITY_COLUMNS * ROWS):
            value = syndrome[equation // ROWS][equation % ROWS]
            if value:
                packed ^= self.encoder_table[equation][value]
        for unknown in range(PARITY_COLUMNS * ROWS):
            symbols[INFO_COLUMNS + unknown // ROWS][unknown % ROWS] = _entry(packed, unknown)
        return symbols


# STREAM FORMAT
def stream_symbol(position):
    return position % COLUMNS, position // COLUMNS


def symbols_to_beats(symbols):
    beats = [0] * HARD_BEATS
    for p in range(SYMBOLS):
        c, r = stream_symbol(p)
        beats[p // SYMBOLS_PER_BEAT] |= symbols[c][r] << (4 * (p % SYMBOLS_PER_BEAT))
    return beats


def beats_to_symbols(beats):
    symbols = [[0] * ROWS for _ in range(COLUMNS)]
    for p in range(SYMBOLS):
        c, r = stream_symbol(p)
        symbols[c][r] = (beats[p // SYMBOLS_PER_BEAT] >> (4 * (p % SYMBOLS_PER_BEAT))) & 15
    return symbols


def corrected_beats(decisions):
    return [sum(decisions[c][r] << (4 * c) for c in range(INFO_COLUMNS)) for r in range(OUT_BEATS)]


# CHANNEL
# A bit is numbered 4p + k, bit k of the symbol at stream position p, which is
# also its place in the hard-beat stream.
def bit_symbol(bit):
    c, r = stream_symbol(bit // 4)
    return c, r, bit % 4


def flip_bits(symbols, bits):
    received = [list(column) for column in symbols]
    for bit in bits:
        c, r, k = bit_symbol(bit)
        received[c][r] ^= 1 << k
    return received


def weak_flags(bits):
    flags = [[0] * ROWS for _ in range(COLUMNS)]
    for bit in bits:
        c, r, k = bit_symbol(bit)
        flags[c][r] |= 1 << k
    return flags


def channel_beats(symbols, flipped_bits, weak_bits=None):
    hard = symbols_to_beats(flip_bits(symbols, flipped_bits))
    if weak_bits is None:
        return hard, None
    return hard, symbols_to_beats(weak_flags(weak_bits))


# INITIAL RELIABILITIES
def _initial_vector(hard, weak):
    vector = []
    for x in range(16):
        total = 0
        for k in range(4):
            if (x ^ hard) >> k & 1:
                total += 1 if weak >> k & 1 else 4
        vector.append(min(15, total))
    return tuple(vector)


INITIAL_VECTOR = tuple(tuple(_initial_vector(hard, weak) for weak in range(16)) for hard in range(16))


# MESSAGE HALF-WORD
def pack_half(decision, candidates, default):
    word = decision << 28
    for k, (value, symbol) in enumerate(candidates):
        word |= symbol << (24 - 8 * k)
        word |= value << (20 - 8 * k)
    return word | default


def expand_message(word):
    message = [word & 15] * 16
    for k in (2, 1, 0):
        message[(word >> (24 - 8 * k)) & 15] = (word >> (20 - 8 * k)) & 15
    return message


# STATUS
def status_word(fail, iterations, mode):
    return (fail << 15) | (iterations << 10) | (mode << 9)


class Result:
    def __init__(self, decisions, fail, iterations, mode, fast_iterations, min_max_slots=0,
                 pauses=0, resumes=0):
        self.decisions = decisions
        self.fail = fail
        self.iterations = iterations
        self.mode = mode
        self.fast_iterations = fast_iterations
        self.min_max_slots = min_max_slots
        self.pauses = pauses
        self.resumes = resumes

    @property
    def status(self):
        return status_word(self.fail, self.iterations, self.mode)

    def beats(self):
        return corrected_beats(self.decisions)


# DECODER STATE
class Decoder:
    def __init__(self, code):
        self.code = code
        self.post = [[None] * ROWS for _ in range(COLUMNS)]
        self.half = [[0] * ROWS for _ in range(COLUMNS)]
        self.syndrome = [[0] * ROWS for _ in range(2)]
        self.nonzero = 0

    def decisions(self):
        return [[word >> 28 for word in column] for column in self.half]

    def add_syndrome(self, c, r, delta):
        for layer in range(2):
            check = self.code.check_of[layer][c][r]
            before = self.syndrome[layer][check]
            after = before ^ GF_MUL[self.code.coef[layer][c]][delta]
            self.syndrome[layer][check] = after
            self.nonzero += (after != 0) - (before != 0)

    # LOAD
    def load(self, hard_beats, soft_beats=None):
        received = beats_to_symbols(hard_beats)
        weak = beats_to_symbols(soft_beats) if soft_beats is not None else None
        for c in range(COLUMNS):
            for r in range(ROWS):
                hard = received[c][r]
                self.post[c][r] = list(INITIAL_VECTOR[hard][weak[c][r] if weak else 0])
                self.half[c][r] = hard << 28
        self.syndrome = self.code.syndromes(received)
        self.nonzero = sum(value != 0 for layer in self.syndrome for value in layer)

    # FAST MODE
    def fast_visit(self, c, r):
        code = self.code
        first = self.syndrome[0][code.check_of[0][c][r]]
        second = self.syndrome[1][code.check_of[1][c][r]]
        if not first and not second:
            return
        z = self.half[c][r] >> 28
        targets = []
        if first:
            targets.append(z ^ GF_MUL[first][code.inverse_coef[0][c]])
        if second:
            targets.append(z ^ GF_MUL[second][code.inverse_coef[1][c]])
        vector = list(self.post[c][r])
        vector[z] = min(15, vector[z] + FAST_RAISE * len(targets))
        for target in targets:
            vector[target] = max(0, vector[target] - FAST_LOWER)
        lowest = min(vector)
        vector = [value - lowest for value in vector]
        decision = z if vector[z] == 0 else vector.index(0)
        self.post[c][r] = vector
        self.half[c][r] = decision << 28
        if decision != z:
            self.add_syndrome(c, r, z ^ decision)

    def fast_iteration(self):
        for step in range(STEPS):
            r = step >> 1
            first_column = 9 * (step & 1)
            for c in range(first_column, first_column + 9):
                self.fast_visit(c, r)

    # MIN-MAX CHECK NODE
    def check_node(self, layer, check, order=None):
        code = self.code
        columns = range(COLUMNS) if order is None else order
        beta = 0
        best = [15] * 16
        second = [15] * 16
        owner = [-1] * 16
        records = {}

        # phase A
        for c in columns:
            r = code.row_of[layer][c][check]
            word = self.half[c][r]
            message = expand_message(word)
            posterior = self.post[c][r]
            vector = [min(15, posterior[x] + message[x]) for x in range(16)]
            lowest = min(vector)
            vector = [value - lowest for value in vector]
            z = vector.index(0)
            pairs = sorted((vector[x], x) for x in range(16) if x != z)[:3]
            multiply = GF_MUL[code.coef[layer][c]]
            beta ^= multiply[z]
            for value, symbol in pairs:
                g = multiply[symbol ^ z]
                if value < best[g]:
                    second[g] = best[g]
                    best[g] = value
                    owner[g] = c
                elif value < second[g]:
                    second[g] = value
            records[c] = (r, z, word >> 28, pairs)

        # phase B
        writes = []
        for c in columns:
            r, z, old_decision, pairs = records[c]
            multiply = GF_MUL[code.coef[layer][c]]
            out = [0] * 16
            for e in range(16):
                g = beta ^ multiply[e]
                if g:
                    out[z ^ e] = second[g] if owner[g] == c else best[g]
            ranked = sorted((out[x], x) for x in range(16))
            candidates = ranked[:3]
            default = ranked[3][0]
            word = pack_half(0, candidates, default)
            message = expand_message(word)
            kept = [15] * 16
            kept[z] = 0
            for value, symbol in pairs:
                kept[symbol] = value
            total = [kept[x] + message[x] for x in range(16)]
            decision = total.index(min(total))
            writes.append((c, r, word | decision << 28, old_decision, decision))
        return writes

    def apply_write(self, write):
        c, r, word, old_decision, decision = write
        self.half[c][r] = word
        if decision != old_decision:
            self.add_syndrome(c, r, old_decision ^ decision)

    # MIN-MAX SCHEDULE
    # One loop turn is one slot: reads of the slot, then its writes, then Z(t).
    def min_max(self, limit, lanes=LANES):
        if ROWS % lanes:
            raise ValueError("LANES must divide 128")
        slots_per_layer = ROWS // lanes
        groups = limit * 2 * slots_per_layer
        next_group = 0
        pending = {}
        in_flight = set()
        iterations = 0
        pauses = 0
        resumes = 0
        paused_at = None
        t = 0
        while True:
            reading = next_group < groups and (paused_at is None or t == paused_at + 1)
            if reading:
                if next_group % (2 * slots_per_layer) == 0:
                    iterations += 1
                layer = (next_group // slots_per_layer) % 2
                first_check = lanes * (next_group % slots_per_layer)
                writes = []
                for check in range(first_check, first_check + lanes):
                    writes += self.check_node(layer, check)
                for c, r, _, _, _ in writes:
                    if (c, r) in in_flight:
                        raise AssertionError(f"min-max reads symbol ({c}, {r}) before its write")
                    in_flight.add((c, r))
                pending[t + WRITE_SLOTS] = writes
                next_group += 1

            for write in pending.pop(t, ()):
                self.apply_write(write)
                in_flight.discard((write[0], write[1]))
            zero = self.nonzero == 0

            if paused_at is not None:
                if t == paused_at + 3:
                    if zero:
                        return False, iterations, t + 1, pauses, resumes
                    paused_at = None
                    resumes += 1
                    if next_group >= groups:
                        return True, iterations, t + 1, pauses, resumes
            elif next_group >= groups and not pending:
                return not zero, iterations, t + 1, pauses, resumes
            elif zero and reading:
                paused_at = t
                pauses += 1
            t += 1


# DECODE
def decode(code, hard_beats, soft_beats=None, fast_limit=DEFAULT_FAST_LIMIT,
           min_max_limit=DEFAULT_MIN_MAX_LIMIT, lanes=LANES):
    if len(hard_beats) != HARD_BEATS or (soft_beats is not None and len(soft_beats) != HARD_BEATS):
        return Result(None, 1, 0, 0, 0)
    decoder = Decoder(code)
    decoder.load(hard_beats, soft_beats)
    if decoder.nonzero == 0:
        return Result(decoder.decisions(), 0, 0, 0, 0)

    for iteration in range(1, fast_limit + 1):
        decoder.fast_iteration()
        if decoder.nonzero == 0:
            return Result(decoder.decisions(), 0, iteration, 0, iteration)

    if min_max_limit == 0:
        return Result(decoder.decisions(), 1, fast_limit, 0, fast_limit)
    fail, iterations, slots, pauses, resumes = decoder.min_max(min_max_limit, lanes)
    return Result(decoder.decisions(), int(fail), iterations, 1, fast_limit, slots, pauses, resumes)


def cycle_estimate(result, soft=False):
    cycles = (SOFT_BEATS if soft else HARD_BEATS) + LOAD_TEST_CYCLES
    cycles += result.fast_iterations * (STEPS + FAST_DRAIN_CYCLES)
    cycles += result.min_max_slots * SLOT
    return cycles + OUT_BEATS
