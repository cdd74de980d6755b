from dataclasses import dataclass

SLICES = 4
GROUPS = 64
RULES = 32
FIELDS = 5
RULE_MACROS = 3
RULES_PER_ROW = 12
RULE_WORD_BITS = 21
ROW_BITS = 256
GROUP_OFF_BIT = ROW_BITS - 1
WILDCARD = 15
HALF_BITS = 128
KEY_BITS = 128
ACTION_BITS = 32
CHECK_BITS = 7
ACTION_WORDS = 2048
STAGING_WORDS = 8
EXTRACT_SELECTS = 6
COUNTER_MAX = 0xFFFF

# key bits of each field, as (lowest bit, width)
FIELD_BITS = ((96, 32), (64, 32), (48, 16), (32, 16), (0, 32))
FIELD_MASKS = tuple(((1 << width) - 1) << low for low, width in FIELD_BITS)

OKAY = 0
SLVERR = 2

OP_ROW_LOAD = 1
OP_ACTION_WRITE = 2
OP_ACTION_READ = 3

CONTROL = 0x000
STATUS = 0x004
COMMIT = 0x008
INFO = 0x00C
STAGING = 0x010
EXTRACT = 0x040
DEFAULT_ACTION = 0x060
ERROR_ACTION = 0x064
ACTION_READ = 0x068
ACTION_READ_CHECK = 0x06C
ECC_CORRECTED = 0x070
ECC_UNCORRECTABLE = 0x074
ECC_LAST_INDEX = 0x078
ECC_INJECT = 0x07C
SENSOR_CONTROL = 0x080
SENSOR_THRESHOLD = 0x084
SENSOR_CODES = 0x088
SENSOR_STATUS = 0x08C

WRITE_MASKS = {
    CONTROL: 0x00000001,
    DEFAULT_ACTION: 0xFFFFFFFF,
    ERROR_ACTION: 0xFFFFFFFF,
    ECC_INJECT: 0x0000BFBF,
    SENSOR_CONTROL: 0x00033F01,
    SENSOR_THRESHOLD: 0x0FFF0FFF,
}
SENSOR_REGISTERS = (SENSOR_CONTROL, SENSOR_THRESHOLD, SENSOR_CODES, SENSOR_STATUS)
ALARM_SEEN_BIT = 2
THRESHOLD_RESET = 0x0FFF0FFF

CLEAN = "clean"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"


# sec-ded

def hsiao_columns():
    weight_three = [value for value in range(1 << CHECK_BITS) if value.bit_count() == 3]
    return tuple(weight_three[:ACTION_BITS])


DATA_COLUMNS = hsiao_columns()
COLUMN_BIT = {column: bit for bit, column in enumerate(DATA_COLUMNS)}


def check_bits(data):
    check = 0
    for bit, column in enumerate(DATA_COLUMNS):
        if data >> bit & 1:
            check ^= column
    return check


def encode(data):
    data &= (1 << ACTION_BITS) - 1
    return check_bits(data) << ACTION_BITS | data


def decode(word):
    data = word & ((1 << ACTION_BITS) - 1)
    syndrome = check_bits(data) ^ (word >> ACTION_BITS)
    if syndrome == 0:
        return CLEAN, data
    if syndrome.bit_count() == 1:
        return CORRECTED, data
    if syndrome in COLUMN_BIT:
        return CORRECTED, data ^ (1 << COLUMN_BIT[syndrome])
    return UNCORRECTABLE, None


def inject_mask(inject):
    mask = 0
    for position, enable in ((inject & 0x3F, inject >> 7 & 1), (inject >> 8 & 0x3F, inject >> 15 & 1)):
        if enable and position < ACTION_BITS + CHECK_BITS:
            mask ^= 1 << position
    return mask


# row layouts

def rule_word(valid, codes):
    word = 1 if valid else 0
    for field, code in enumerate(codes):
        word |= (code & 0xF) << (4 * field + 1)
    return word


def rule_codes(word):
    return tuple(word >> (4 * field + 1) & 0xF for field in range(FIELDS))


def entry_row(value, mask):
    return (mask & ((1 << KEY_BITS) - 1)) << HALF_BITS | value & ((1 << KEY_BITS) - 1)


def rule_row(words, group_off=False):
    row = 0
    for position, word in enumerate(words):
        row |= (word & ((1 << RULE_WORD_BITS) - 1)) << (RULE_WORD_BITS * position)
    return row | int(group_off) << GROUP_OFF_BIT


# the last rule macro carries rules 24 to 31 in bits 167:0 and GROUP_OFF in bit 255, bits 254:168 at 0
def last_rule_row(row, group_off):
    return row & ((1 << 168) - 1) | int(group_off) << GROUP_OFF_BIT


def staging_words(row):
    return [row >> (32 * index) & 0xFFFFFFFF for index in range(STAGING_WORDS)]


def commit_word(op, slice_index=0, macro=0, row=0, index=0):
    return op & 3 | (slice_index & 3) << 2 | (macro & 0xF) << 4 | (row & 0x3F) << 8 | (index & 0x7FF) << 16


def rule_index(slice_index, group, rule):
    return slice_index << 11 | group << 5 | rule


@dataclass(frozen=True)
class Result:
    hit: bool
    rule: int
    action: int
    tag: int


@dataclass
class Operation:
    op: int
    slice_index: int
    macro: int
    row: int
    index: int
    inject: int = 0
    low_half: int | None = None


class Classifier:
    def __init__(self, entries=8):
        if not 6 <= entries <= 10:
            raise ValueError("entries must lie in 6 to 10")
        self.entries = entries

        # memories hold no defined content after power-up, and the model starts them at zero
        self.macros = [[[0] * GROUPS for _ in range(entries + RULE_MACROS)] for _ in range(SLICES)]
        self.actions = [[0] * ACTION_WORDS for _ in range(SLICES)]
        self.staging = [0] * STAGING_WORDS

        self.sensor_down = False
        self.sensor_alarm = False
        self.sensor_loaded = False
        self.pending = None
        self.reset_core()

    def reset_core(self):
        self.enable = False
        self.selects = [list(range(EXTRACT_SELECTS)) for _ in range(SLICES)]
        self.default_action = 0
        self.error_action = 0
        self.action_read = 0
        self.corrected = 0
        self.uncorrectable = 0
        self.last_index = 0
        self.inject = 0
        self.sensor_control = 0
        self.sensor_threshold = THRESHOLD_RESET
        self.sensor_codes = 0
        self.alarm_seen = False

        # an abandoned operation takes effect whole or not at all, and the caller decides which
        abandoned = self.pending
        self.pending = None
        return abandoned

    # lookup

    def group(self, slice_index, key):
        group = 0
        for position, select in enumerate(self.selects[slice_index]):
            group |= (key >> select & 1) << position
        return group

    def rule_word(self, slice_index, group, rule):
        macro = self.entries + rule // RULES_PER_ROW
        position = rule % RULES_PER_ROW
        return self.macros[slice_index][macro][group] >> (RULE_WORD_BITS * position) & ((1 << RULE_WORD_BITS) - 1)

    def match_bits(self, slice_index, group, key):
        matches = [[False] * self.entries for _ in range(FIELDS)]
        for entry in range(self.entries):
            row = self.macros[slice_index][entry][group]
            value = row & ((1 << KEY_BITS) - 1)
            mask = row >> HALF_BITS
            difference = (key ^ value) & mask
            for field in range(FIELDS):
                matches[field][entry] = difference & FIELD_MASKS[field] == 0
        return matches

    def group_off(self, slice_index, group):
        return bool(self.macros[slice_index][self.entries + RULE_MACROS - 1][group] >> GROUP_OFF_BIT & 1)

    def slice_match(self, slice_index, key):
        group = self.group(slice_index, key)
        if self.group_off(slice_index, group):
            return group, None
        matches = self.match_bits(slice_index, group, key)
        for rule in range(RULES):
            word = self.rule_word(slice_index, group, rule)
            if not word & 1:
                continue
            if all(self.code_matches(code, matches[field]) for field, code in enumerate(rule_codes(word))):
                return group, rule
        return group, None

    def code_matches(self, code, field_matches):
        if code == WILDCARD:
            return True
        if code < self.entries:
            return field_matches[code]
        return False

    def lookup(self, key, tag=0):
        if not self.enable:
            return Result(False, 0, self.default_action, tag)
        for slice_index in range(SLICES):
            group, rule = self.slice_match(slice_index, key)
            if rule is None:
                continue
            index = rule_index(slice_index, group, rule)
            status, data = decode(self.actions[slice_index][index & (ACTION_WORDS - 1)])
            # the last index loads on each detected error, also once its counter has saturated
            if status == CORRECTED:
                self.corrected = min(self.corrected + 1, COUNTER_MAX)
                self.last_index = 1 << 31 | index
            elif status == UNCORRECTABLE:
                self.uncorrectable = min(self.uncorrectable + 1, COUNTER_MAX)
                self.last_index = 1 << 31 | 1 << 16 | index
                data = self.error_action
            return Result(True, index, data, tag)
        return Result(False, 0, self.default_action, tag)

    # one t1 slot: a key, or a free slot that a pending operation may take

    def step(self, key_valid, key=0, tag=0):
        if key_valid:
            return self.lookup(key, tag)
        if self.pending is not None:
            self.advance(self.pending)
        return None

    def advance(self, operation):
        staged = sum(word << (32 * index) for index, word in enumerate(self.staging))
        if operation.op == OP_ROW_LOAD:
            if operation.low_half is None:
                operation.low_half = staged & ((1 << HALF_BITS) - 1)
                return
            row = (staged >> HALF_BITS) << HALF_BITS | operation.low_half
            self.macros[operation.slice_index][operation.macro][operation.row] = row
        elif operation.op == OP_ACTION_WRITE:
            word = encode(self.staging[0]) ^ inject_mask(operation.inject)
            self.actions[operation.slice_index][operation.index] = word
        elif operation.op == OP_ACTION_READ:
            self.action_read = self.actions[operation.slice_index][operation.index]
        self.pending = None

    # sensor side, as seen by the core domain

    def sensor_sample(self, temp, volt):
        self.sensor_codes = 1 << 31 | (volt & 0x3FF) << 16 | temp & 0xFFF

    # one core cycle of the synchronized alarm, with the register write of that cycle if any
    def core_cycle(self, alarm, write=None):
        response = None
        cleared = False
        if write is not None:
            address, data, *strobe = write
            response = self.write(address, data, *strobe)
            cleared = response == OKAY and (address & 0xFFFC) == SENSOR_STATUS
        self.sensor_alarm = bool(alarm)
        if self.sensor_alarm and not cleared:
            self.alarm_seen = True
        return response

    # registers

    def write(self, address, data, strobe=0xF):
        address &= 0xFFFC
        data &= 0xFFFFFFFF
        if strobe != 0xF:
            return SLVERR
        if address in SENSOR_REGISTERS and self.sensor_down:
            return SLVERR
        if address == COMMIT:
            return self.commit(data)
        if STAGING <= address < STAGING + 4 * STAGING_WORDS:
            if self.pending is not None:
                return SLVERR
            self.staging[(address - STAGING) // 4] = data
            return OKAY
        if EXTRACT <= address < EXTRACT + 8 * SLICES:
            number = (address - EXTRACT) // 4
            selects = self.selects[number // 2]
            first = 0 if number % 2 == 0 else 4
            for position in range(first, min(first + 4, EXTRACT_SELECTS)):
                selects[position] = data >> (8 * (position - first)) & 0x7F
            return OKAY
        if address == ECC_CORRECTED:
            self.corrected = 0
            return OKAY
        if address == ECC_UNCORRECTABLE:
            self.uncorrectable = 0
            return OKAY
        if address == ECC_LAST_INDEX:
            self.last_index = 0
            return OKAY
        if address == SENSOR_STATUS:
            self.alarm_seen = False
            return OKAY
        if address not in WRITE_MASKS:
            return SLVERR
        value = data & WRITE_MASKS[address]
        if address == CONTROL:
            self.enable = bool(value)
        elif address == DEFAULT_ACTION:
            self.default_action = value
        elif address == ERROR_ACTION:
            self.error_action = value
        elif address == ECC_INJECT:
            self.inject = value
        elif address == SENSOR_CONTROL:
            self.sensor_control = value
        else:
            self.sensor_threshold = value
        return OKAY

    def commit(self, data):
        op = data & 3
        slice_index = data >> 2 & 3
        macro = data >> 4 & 0xF
        row = data >> 8 & 0x3F
        index = data >> 16 & 0x7FF
        if self.pending is not None or op == 0:
            return SLVERR
        if op == OP_ROW_LOAD and macro > self.entries + RULE_MACROS - 1:
            return SLVERR
        operation = Operation(op, slice_index, macro, row, index)
        if op == OP_ACTION_WRITE:
            operation.inject = self.inject
            self.inject = 0
        self.pending = operation
        return OKAY

    def read(self, address):
        address &= 0xFFFC
        if address in SENSOR_REGISTERS and self.sensor_down:
            return SLVERR, 0
        value = self.register_value(address)
        if value is None:
            return SLVERR, 0
        return OKAY, value

    def register_value(self, address):
        if STAGING <= address < STAGING + 4 * STAGING_WORDS:
            return self.staging[(address - STAGING) // 4]
        if EXTRACT <= address < EXTRACT + 8 * SLICES:
            number = (address - EXTRACT) // 4
            selects = self.selects[number // 2][0:4] if number % 2 == 0 else self.selects[number // 2][4:6]
            return sum(select << (8 * position) for position, select in enumerate(selects))
        values = {
            CONTROL: int(self.enable),
            STATUS: int(self.pending is not None) | int(self.sensor_down) << 1,
            COMMIT: 0,
            INFO: SLICES << 8 | self.entries,
            DEFAULT_ACTION: self.default_action,
            ERROR_ACTION: self.error_action,
            ACTION_READ: self.action_read & 0xFFFFFFFF,
            ACTION_READ_CHECK: self.action_read >> ACTION_BITS,
            ECC_CORRECTED: self.corrected,
            ECC_UNCORRECTABLE: self.uncorrectable,
            ECC_LAST_INDEX: self.last_index,
            ECC_INJECT: self.inject,
            SENSOR_CONTROL: self.sensor_control,
            SENSOR_THRESHOLD: self.sensor_threshold,
            SENSOR_CODES: self.sensor_codes,
            SENSOR_STATUS: int(self.sensor_alarm) | int(self.sensor_loaded) << 1 | int(self.alarm_seen) << ALARM_SEEN_BIT,
        }
        return values.get(address)
