import random
import re

# SIZES

EXPRESSIONS = 4
LANES = 4
MIN_RULES = 8
TABLE_WORDS = 512
DFA_STATES = 64
CLASSES = 8
SEGMENT_SYMBOLS = 512
SEGMENT_PAIRS = 256
OVERLAP = 32
NEW_SYMBOLS = SEGMENT_SYMBOLS - OVERLAP
STEPS_PER_GROUP = 4
GROUPS = SEGMENT_PAIRS // STEPS_PER_GROUP
DROPPED_GROUPS = OVERLAP // (2 * STEPS_PER_GROUP)
SEGMENT_MASK = (1 << 26) - 1
HEARTBEAT_MASK = (1 << 24) - 1
FLAG_BITS = 32

# REGISTER MAP

REG_ID = 0x0000
REG_PARAMS = 0x0001
REG_CTRL = 0x0002
REG_STATUS = 0x0003
REG_SEG_START = 0x0004
REG_WORD_COUNT = 0x0005
REG_RECORD_COUNT = 0x0006
REG_HOLD_COUNT = 0x0007
REG_EXPR_ENABLE = 0x0008
ENABLE_RESET = 0xF

# RELEASES
# The low byte of ID is the revision. Release 2.1 is ECO 2, which also adds STATUS bit 3.

RELEASE = (2, 0)
REVISIONS = {(2, 0): 0x01, (2, 1): 0x02}


def id_value(release=RELEASE):
    return 0x44534500 | REVISIONS[release]


ID_VALUE = id_value()

# STATUS

STATUS_RUNNING = 0x1
STATUS_IDLE = 0x2
STATUS_START_IGNORED = 0x4
STATUS_MATCH_STALL = 0x8


class Status:
    """STATUS as the clk domain holds it, cycle by cycle.

    IDLE depends on the lanes and the merge, so the caller gives it. Every bit is in the clk
    domain, so reg_rst_n leaves them all as they are.
    """

    def __init__(self, release=RELEASE):
        self.release = release
        self.core_reset()

    def core_reset(self):
        self.running = False
        self.start_ignored = False
        self.match_stall = False

    def start(self, idle):
        """A START write, which is accepted only while IDLE. Returns whether it was."""
        if idle:
            self.running = True
            self.start_ignored = False
            self.match_stall = False
        else:
            self.start_ignored = True
        return idle

    def cycle(self, match_valid, match_ready):
        # An accepted START needs an empty merge, so a stall never comes in its cycle.
        if self.release >= (2, 1) and match_valid and not match_ready:
            self.match_stall = True

    def value(self, idle):
        return ((STATUS_RUNNING if self.running else 0) | (STATUS_IDLE if idle else 0)
                | (STATUS_START_IGNORED if self.start_ignored else 0)
                | (STATUS_MATCH_STALL if self.match_stall else 0))


def rule_address(expression, rule, half, lane=0):
    return 0x1000 | (lane << 10) | (expression << 6) | (rule << 1) | half


def table_address(expression, word, half, lane=0):
    return 0x8000 | (lane << 12) | (expression << 10) | (word << 1) | half


# JTAG TAP CONTROLLER

TAP_CODES = {
    "Test-Logic-Reset": 0xF, "Run-Test/Idle": 0xC,
    "Select-DR-Scan": 0x7, "Capture-DR": 0x6, "Shift-DR": 0x2, "Exit1-DR": 0x1,
    "Pause-DR": 0x3, "Exit2-DR": 0x0, "Update-DR": 0x5,
    "Select-IR-Scan": 0x4, "Capture-IR": 0xE, "Shift-IR": 0xA, "Exit1-IR": 0x9,
    "Pause-IR": 0xB, "Exit2-IR": 0x8, "Update-IR": 0xD,
}

# next state for TMS = 0 and TMS = 1
TAP_NEXT = {
    "Test-Logic-Reset": ("Run-Test/Idle", "Test-Logic-Reset"),
    "Run-Test/Idle": ("Run-Test/Idle", "Select-DR-Scan"),
    "Select-DR-Scan": ("Capture-DR", "Select-IR-Scan"),
    "Capture-DR": ("Shift-DR", "Exit1-DR"),
    "Shift-DR": ("Shift-DR", "Exit1-DR"),
    "Exit1-DR": ("Pause-DR", "Update-DR"),
    "Pause-DR": ("Pause-DR", "Exit2-DR"),
    "Exit2-DR": ("Shift-DR", "Update-DR"),
    "Update-DR": ("Run-Test/Idle", "Select-DR-Scan"),
    "Select-IR-Scan": ("Capture-IR", "Test-Logic-Reset"),
    "Capture-IR": ("Shift-IR", "Exit1-IR"),
    "Shift-IR": ("Shift-IR", "Exit1-IR"),
    "Exit1-IR": ("Pause-IR", "Update-IR"),
    "Pause-IR": ("Pause-IR", "Exit2-IR"),
    "Exit2-IR": ("Shift-IR", "Update-IR"),
    "Update-IR": ("Run-Test/Idle", "Select-DR-Scan"),
}

IR_LENGTH = 4
INSTRUCTION_ID = 0b0001
INSTRUCTION_BYPASS = 0b1111


class TapTraffic:
    """Symbols seen by the JTAG decoder, one per TCK, for a simulated host and target."""

    def __init__(self, seed, id_value=0x5A3C0F01, error_rate=0.0):
        self.random = random.Random(seed)
        self.id_value = id_value
        self.error_rate = error_rate
        self.state = "Test-Logic-Reset"
        self.instruction = INSTRUCTION_ID
        self.ir_shift = 0
        self.dr_shift = 0
        self.dr_length = 32
        self.tdi_history = 0
        self.tdo_history = 0
        self.symbols = []

    def _capture(self):
        if self.state == "Capture-IR":
            self.ir_shift = 0b0001
        elif self.state == "Capture-DR":
            if self.instruction == INSTRUCTION_BYPASS:
                self.dr_length = 1
                self.dr_shift = 0
            elif self.instruction == INSTRUCTION_ID:
                self.dr_length = 32
                self.dr_shift = self.id_value
            else:
                self.dr_length = 24
                self.dr_shift = self.random.getrandbits(24)

    def clock(self, tms, tdi=0, trst_n=1):
        state = self.state
        shift = state in ("Shift-DR", "Shift-IR")
        if shift:
            if state == "Shift-IR":
                tdo = self.ir_shift & 1
                self.ir_shift = (self.ir_shift >> 1) | (tdi << (IR_LENGTH - 1))
            else:
                tdo = self.dr_shift & 1
                self.dr_shift = (self.dr_shift >> 1) | (tdi << (self.dr_length - 1))
            self.tdi_history = ((self.tdi_history << 1) | tdi) & 0xF
            self.tdo_history = ((self.tdo_history << 1) | tdo) & 0xF
        error = 1 if self.random.random() < self.error_rate else 0
        symbol = (TAP_CODES[state] << 12) | (self.tdi_history << 8) | (self.tdo_history << 4)
        symbol |= (tms << 3) | (trst_n << 2) | (error << 1) | int(shift)
        self.symbols.append(symbol)

        if state == "Update-IR":
            self.instruction = self.ir_shift
        if trst_n == 0:
            self.state = "Test-Logic-Reset"
        else:
            self.state = TAP_NEXT[state][tms]
        if self.state == "Test-Logic-Reset":
            self.instruction = INSTRUCTION_ID
        if self.state in ("Capture-DR", "Capture-IR"):
            self._capture()

    # host sequences, each from and back to Run-Test/Idle

    def reset(self):
        for _ in range(5):
            self.clock(1)
        self.clock(0)

    def reset_pulse(self, cycles):
        for _ in range(cycles):
            self.clock(self.random.getrandbits(1), self.random.getrandbits(1), trst_n=0)
        self.clock(0)

    def idle(self, cycles):
        for _ in range(cycles):
            self.clock(0)

    def ir_scan(self, instruction, pause_cycles=None):
        for tms in (1, 1, 0, 0):
            self.clock(tms)
        for bit in range(IR_LENGTH):
            self.clock(int(bit == IR_LENGTH - 1), (instruction >> bit) & 1)
        if pause_cycles is not None:
            self.clock(0)
            for _ in range(pause_cycles):
                self.clock(0)
            self.clock(1)
        self.clock(1)
        self.clock(0)

    def dr_scan(self, bits, pause_after=None, pause_cycles=0):
        for tms in (1, 0, 0):
            self.clock(tms)
        for index, bit in enumerate(bits):
            last = index == len(bits) - 1
            if pause_after is not None and index == pause_after and not last:
                self.clock(1, bit)
                self.clock(0)
                for _ in range(pause_cycles):
                    self.clock(0)
                self.clock(1)
                self.clock(0)
            else:
                self.clock(int(last), bit)
        self.clock(1)
        self.clock(0)

    def random_bits(self, count):
        return [self.random.getrandbits(1) for _ in range(count)]

    def mixed(self, count):
        """Host traffic of instruction loads, data scans with pauses, idles and resets."""
        self.reset()
        instructions = [INSTRUCTION_ID, INSTRUCTION_BYPASS, 0b0010, 0b0100, 0b1000, 0b0011]
        while len(self.symbols) < count:
            choice = self.random.random()
            if choice < 0.30:
                pause = self.random.randint(0, 3) if self.random.random() < 0.2 else None
                self.ir_scan(self.random.choice(instructions), pause)
            elif choice < 0.80:
                length = {INSTRUCTION_BYPASS: self.random.randint(1, 12),
                          INSTRUCTION_ID: 32}.get(self.instruction, 24)
                pause = None
                if self.random.random() < 0.3:
                    pause = self.random.randint(1, length)
                self.dr_scan(self.random_bits(length), pause, self.random.randint(0, 4))
            elif choice < 0.96:
                self.idle(self.random.randint(0, 6))
            elif choice < 0.98:
                self.reset()
            else:
                self.reset_pulse(self.random.randint(1, 3))
                self.idle(1)
        return self.symbols[:count]

    def polling(self, count):
        """A debugger polling one status register: few distinct symbols, each seen often."""
        self.reset()
        while len(self.symbols) < count:
            self.ir_scan(self.random.choice([INSTRUCTION_ID, INSTRUCTION_ID, 0b0010]))
            self.dr_scan([self.random.random() < 0.1 for _ in range(8)]
                         if self.instruction == 0b0010 else [0] * 32)
            self.idle(self.random.randint(1, 4))
        return self.symbols[:count]

    def dense(self, count):
        """Mostly long bypass scans with random data, so TDO is random in Shift-DR."""
        self.reset()
        self.ir_scan(INSTRUCTION_BYPASS)
        while len(self.symbols) < count:
            if self.random.random() < 0.05:
                self.ir_scan(self.random.choice([INSTRUCTION_BYPASS, 0b0100]))
            length = self.random.randint(64, 400)
            self.dr_scan(self.random_bits(length))
        return self.symbols[:count]


# RULES AND CLASSIFICATION

class Rule:
    def __init__(self, value=0, mask=0, enable=0, klass=0):
        self.value = value & 0xFFFF
        self.mask = mask & 0xFFFF
        self.enable = enable
        self.klass = klass & 7

    def hits(self, symbol):
        return self.enable and ((symbol ^ self.value) & self.mask) == 0

    def words(self):
        return (self.mask << 16) | self.value, (self.enable << 31) | self.klass


def classify(symbol, rules):
    for rule in rules:
        if rule.hits(symbol):
            return rule.klass
    return 0


class Config:
    """Rules and stride-2 tables of the four expressions, as the register port loads them."""

    def __init__(self):
        self.rules = [[Rule() for _ in range(MIN_RULES)] for _ in range(EXPRESSIONS)]
        self.tables = [dict() for _ in range(EXPRESSIONS)]
        self.states = [1] * EXPRESSIONS
        self.names = [""] * EXPRESSIONS

    def rule_writes(self):
        writes = []
        for expression in range(EXPRESSIONS):
            for index, rule in enumerate(self.rules[expression]):
                first, second = rule.words()
                writes.append((rule_address(expression, index, 0), first))
                writes.append((rule_address(expression, index, 1), second))
        return writes

    def table_writes(self):
        writes = []
        for expression in range(EXPRESSIONS):
            for word in sorted(self.tables[expression]):
                value = self.tables[expression][word]
                writes.append((table_address(expression, word, 0), value & 0xFFFFFFFF))
                writes.append((table_address(expression, word, 1), value >> 32))
        return writes

    def free_state(self):
        return max(self.states)


def entry_of(word, second_class):
    entry = (word >> (8 * second_class)) & 0xFF
    return entry & 0x3F, (entry >> 6) & 1, (entry >> 7) & 1


# SEARCH

def search_segment(symbols, config):
    """Flags of every group of one segment: list of 64 words, bit 8e+i for symbol 8g+i."""
    assert len(symbols) == SEGMENT_SYMBOLS
    groups = [0] * GROUPS
    for expression in range(EXPRESSIONS):
        rules = config.rules[expression]
        table = config.tables[expression]
        state = 0
        for step in range(SEGMENT_PAIRS):
            first = classify(symbols[2 * step], rules)
            second = classify(symbols[2 * step + 1], rules)
            word = table.get((state << 3) | first)
            if word is None:
                raise ValueError("expression %d reads table word %d, which is not loaded"
                                 % (expression, (state << 3) | first))
            state, match_first, match_second = entry_of(word, second)
            group, offset = divmod(step, STEPS_PER_GROUP)
            bit = 8 * expression + 2 * offset
            groups[group] |= (match_first << bit) | (match_second << (bit + 1))
    return groups


def segment_records(segment, symbols, config, keep_head):
    groups = search_segment(symbols, config)
    records = []
    for group, flags in enumerate(groups):
        if group < DROPPED_GROUPS and not keep_head:
            flags = 0
        heartbeat = group == 0 and (segment & HEARTBEAT_MASK) == 0
        if flags or heartbeat:
            records.append(((segment & SEGMENT_MASK) << 38) | (group << 32) | flags)
    return records


def is_heartbeat(record):
    segment = (record >> 38) & SEGMENT_MASK
    group = (record >> FLAG_BITS) & 0x3F
    return group == 0 and segment & HEARTBEAT_MASK == 0


def mask_record(record, enable):
    """The record as the merge sends it under an EXPR_ENABLE value, and whether it is dropped.

    The flags of each disabled expression are cleared. A record left without flags is
    dropped, unless it is a heartbeat.
    """
    flags = record & ((1 << FLAG_BITS) - 1)
    for expression in range(EXPRESSIONS):
        if not (enable >> expression) & 1:
            flags &= ~(0xFF << (8 * expression))
    masked = (record >> FLAG_BITS << FLAG_BITS) | flags
    return masked, flags == 0 and not is_heartbeat(record)


def enabled_records(lanes, enable):
    """Records of each lane that leave the block under an EXPR_ENABLE value."""
    sent = []
    for records in lanes:
        masked = [mask_record(record, enable) for record in records]
        sent.append([record for record, dropped in masked if not dropped])
    return sent


def cut_segments(symbols, count):
    """Segments of 512 symbols, each repeating the last 32 of the one before."""
    assert len(symbols) >= count * NEW_SYMBOLS + OVERLAP
    return [symbols[n * NEW_SYMBOLS:n * NEW_SYMBOLS + SEGMENT_SYMBOLS] for n in range(count)]


def stream_words(segments):
    assert len(segments) % 2 == 0
    words = []
    for pair in range(0, len(segments), 2):
        low, high = segments[pair], segments[pair + 1]
        for index in range(SEGMENT_PAIRS):
            low_half = low[2 * index] | (low[2 * index + 1] << 16)
            high_half = high[2 * index] | (high[2 * index + 1] << 16)
            words.append(low_half | (high_half << 32))
    return words


def lane_of(segment, first_segment):
    return ((segment - first_segment) & SEGMENT_MASK) % LANES


def expected_records(segments, first_segment, config):
    """Records of a stream that starts with a START, per lane in order."""
    lanes = [[] for _ in range(LANES)]
    for index, symbols in enumerate(segments):
        segment = (first_segment + index) & SEGMENT_MASK
        lanes[index % LANES].extend(segment_records(segment, symbols, config, index == 0))
    return lanes


# EXPRESSION COMPILER

FIELD_BITS = {"state": (12, 4), "tdi": (8, 4), "tdo": (4, 4), "tms": (3, 1),
              "trst_n": (2, 1), "error": (1, 1), "shift": (0, 1)}


class Predicate:
    def __init__(self, text):
        self.text = text.strip()
        self.value = 0
        self.mask = 0
        for item in self.text.split():
            name, _, setting = item.partition("=")
            if name == "state":
                self._set(12, 4, TAP_CODES[setting])
            elif name == "ir":
                instruction = int(setting, 2)
                reversed_bits = int(format(instruction, "04b")[::-1], 2)
                self._set(8, 4, reversed_bits)
            elif name in FIELD_BITS:
                low, width = FIELD_BITS[name]
                # oldest bit first, newest last, so the last character is the field's bit 0
                for position, character in enumerate(reversed(setting)):
                    if character != "x":
                        self._set(low + position, 1, int(character))
            else:
                raise ValueError("unknown field in %r" % text)

    def _set(self, low, width, value):
        field = ((1 << width) - 1) << low
        self.value = (self.value & ~field) | ((value << low) & field)
        self.mask |= field

    def hits(self, symbol):
        return ((symbol ^ self.value) & self.mask) == 0

    def key(self):
        return (self.value, self.mask)


class Expression:
    """A search expression over symbols.

    Terms are predicates (space-separated field=value items). A comma means the next
    term must be the following symbol, "..." lets any symbols pass between two terms,
    and "...!(P)" lets any symbols pass that do not satisfy P.
    """

    LINK = re.compile(r"\s*(,|\.\.\.!\([^)]*\)|\.\.\.)\s*")

    def __init__(self, text):
        self.text = text
        parts = self.LINK.split(text.strip())
        self.terms = [Predicate(part) for part in parts[0::2]]
        self.links = []
        for link in parts[1::2]:
            if link == ",":
                self.links.append(("next", None))
            elif link == "...":
                self.links.append(("gap", None))
            else:
                self.links.append(("gap", Predicate(link[5:-1])))

    def predicates(self):
        unique = {}
        for predicate in self.terms + [kill for _, kill in self.links if kill]:
            unique.setdefault(predicate.key(), predicate)
        return list(unique.values())

    def step(self, positions, satisfied):
        """Positions are the counts of terms matched so far; returns (positions, match)."""
        last = len(self.terms)
        reached = set()
        match = False
        for position in [0] + sorted(positions):
            if self.terms[position].key() in satisfied:
                if position + 1 == last:
                    match = True
                else:
                    reached.add(position + 1)
            if position > 0:
                kind, kill = self.links[position - 1]
                if kind == "gap" and not (kill and kill.key() in satisfied):
                    reached.add(position)
        return frozenset(reached), match


def compile_expression(text):
    """Rules, DFA state count and stride-2 table words of one expression."""
    expression = Expression(text)
    predicates = expression.predicates()

    # classes are the sets of predicates that some symbol satisfies exactly
    sets = set()
    for symbol in range(1 << 16):
        sets.add(frozenset(p.key() for p in predicates if p.hits(symbol)))
    ordered = sorted((s for s in sets if s), key=lambda s: (-len(s), sorted(s)))
    if len(ordered) >= CLASSES or len(ordered) > MIN_RULES:
        raise ValueError("%r needs %d classes" % (text, len(ordered) + 1))
    class_sets = [frozenset()] + ordered

    rules = []
    for klass, members in enumerate(ordered, start=1):
        value = mask = 0
        for key in members:
            value |= key[0]
            mask |= key[1]
        rules.append(Rule(value, mask, 1, klass))
    rules += [Rule() for _ in range(MIN_RULES - len(rules))]
    for symbol in range(1 << 16):
        satisfied = frozenset(p.key() for p in predicates if p.hits(symbol))
        assert class_sets[classify(symbol, rules)] == satisfied

    # subset construction, state 0 is the start
    states = {frozenset(): 0}
    order = [frozenset()]
    delta = {}
    while len(delta) < len(order) * len(class_sets):
        for number, positions in enumerate(order):
            for klass, satisfied in enumerate(class_sets):
                if (number, klass) in delta:
                    continue
                target, match = expression.step(positions, satisfied)
                if target not in states:
                    states[target] = len(order)
                    order.append(target)
                delta[(number, klass)] = (states[target], match)
    if len(order) > DFA_STATES - 2:
        raise ValueError("%r needs %d states" % (text, len(order)))

    table = {}
    for state in range(len(order)):
        for first in range(len(class_sets)):
            middle, match_first = delta[(state, first)]
            word = 0
            for second in range(CLASSES):
                used = second if second < len(class_sets) else 0
                target, match_second = delta[(middle, used)]
                entry = target | (match_first << 6) | (match_second << 7)
                word |= entry << (8 * second)
            table[(state << 3) | first] = word
    return rules, len(order), table


def direct_groups(symbols, texts):
    """Group flags of one segment from the expressions themselves, without rules or tables."""
    groups = [0] * GROUPS
    for expression, text in enumerate(texts):
        parsed = Expression(text)
        predicates = parsed.predicates()
        positions = frozenset()
        for index, symbol in enumerate(symbols):
            satisfied = frozenset(p.key() for p in predicates if p.hits(symbol))
            positions, match = parsed.step(positions, satisfied)
            groups[index // 8] |= int(match) << (8 * expression + index % 8)
    return groups


def compiled_config(texts):
    config = Config()
    for expression, text in enumerate(texts):
        rules, states, table = compile_expression(text)
        config.rules[expression] = rules
        config.states[expression] = states
        config.tables[expression] = table
        config.names[expression] = text
    return config


def checksum_config(seed, bit_sets):
    """Tables that fold three chosen symbol bits per expression into an 8-state checksum.

    Each class is the value of its expression's three bits, and the next state is a fixed
    permutation of (state XOR class), so a changed bit anywhere in a segment changes the
    state from there on, and the flags show two of its bits.
    """
    generator = random.Random(seed)
    config = Config()
    permutation = list(range(8))
    generator.shuffle(permutation)
    table = {}
    for state in range(8):
        for first in range(CLASSES):
            middle = permutation[state ^ first]
            word = 0
            for second in range(CLASSES):
                target = permutation[middle ^ second]
                entry = target | ((middle & 1) << 6) | (((target >> 1) & 1) << 7)
                word |= entry << (8 * second)
            table[(state << 3) | first] = word
    for expression, bits in enumerate(bit_sets):
        mask = sum(1 << bit for bit in bits)
        rules = []
        for klass in range(CLASSES - 1, 0, -1):
            value = sum(((klass >> index) & 1) << bit for index, bit in enumerate(bits))
            rules.append(Rule(value, mask, 1, klass))
        config.rules[expression] = rules + [Rule()]
        config.tables[expression] = dict(table)
        config.states[expression] = 8
        config.names[expression] = "checksum of bits %s" % (bits,)
    return config


def ranked_symbols(symbols):
    """Distinct symbols, most frequent first."""
    frequency = {}
    for symbol in symbols:
        frequency[symbol] = frequency.get(symbol, 0) + 1
    return sorted(frequency, key=lambda symbol: (-frequency[symbol], symbol))


def symbol_rules(config, symbols, count):
    """Replace every expression's rules by count exact-symbol rules on frequent symbols."""
    ranked = ranked_symbols(symbols)
    assert len(ranked) >= count
    for expression in range(EXPRESSIONS):
        shift = 5 * expression % count
        chosen = ranked[:count][shift:] + ranked[:count][:shift]
        config.rules[expression] = [Rule(symbol, 0xFFFF, 1, index % (CLASSES - 1) + 1)
                                    for index, symbol in enumerate(chosen)]
        config.names[expression] = "%d frequent symbols" % count
    return config


def random_config(seed, symbols, states=4, match_rate=0.12):
    """Random rules built around symbols of the stream, and random tables over a few states."""
    generator = random.Random(seed)
    config = Config()
    for expression in range(EXPRESSIONS):
        rules = []
        for _ in range(MIN_RULES):
            value = generator.choice(symbols)
            mask = 0xF000 if generator.random() < 0.8 else 0
            for bit in range(12):
                if generator.random() < 0.15:
                    mask |= 1 << bit
            enable = int(generator.random() < 0.9)
            rules.append(Rule(value, mask, enable, generator.randrange(CLASSES)))
        config.rules[expression] = rules
        config.states[expression] = states
        classes = sorted({0} | {r.klass for r in rules if r.enable})
        table = {}
        for state in range(states):
            for first in classes:
                word = 0
                for second in range(CLASSES):
                    entry = generator.randrange(states)
                    entry |= int(generator.random() < match_rate) << 6
                    entry |= int(generator.random() < match_rate) << 7
                    word |= entry << (8 * second)
                table[(state << 3) | first] = word
        config.tables[expression] = table
        config.names[expression] = "random"
    return config
