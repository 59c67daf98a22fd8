# Egersund-MTR reference model

from dataclasses import dataclass, field

TICK_BITS = 24
TICK_MASK = (1 << TICK_BITS) - 1
CLAMP_AGE = 1 << 23
WALKER_PERIOD = 1 << 22
# Slots stamped before a visit can trail its tick by the lookup and dispatch latency.
DISPATCH_SLACK = 1024

GREEN = 0
YELLOW = 1
RED = 2

DESC = 0
TENANT_WR = 1
TENANT_RD = 2
BUCKET_WR = 3
BUCKET_RD = 4
PROFILE_WR = 5
PROFILE_RD = 6
METER_WR = 7
METER_RD = 8
CONFIG_WR = 9

TICK_SHIFT_RESET = 8
REGION_LOG2_RESET = 9

KEY_BITS = 114
H0_POLY = 0x1021
H1_POLY = 0x8005
SIGNATURE_POLY = 0x0805

TUPLE_FIELDS = (
    (72, 32),
    (40, 32),
    (24, 16),
    (8, 16),
    (0, 8),
)

WORD = 0xFFFFFFFF


class UndefinedState(Exception):
    pass


# CRC, MSB first, zero initial value, no reflection, no final XOR
def crc(value, bits, poly, width):
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    state = 0
    for position in range(bits - 1, -1, -1):
        feedback = ((value >> position) & 1) ^ (1 if state & top else 0)
        state = (state << 1) & mask
        if feedback:
            state ^= poly
    return state


def crc_matrix(poly, width, bits=KEY_BITS):
    # The CRC is linear, so each output bit is the XOR of a fixed set of input bits.
    outputs = [set() for _ in range(width)]
    for position in range(bits):
        state = crc(1 << position, bits, poly, width)
        for bit in range(width):
            if (state >> bit) & 1:
                outputs[bit].add(position)
    return [frozenset(inputs) for inputs in outputs]


def mask_tuple(five_tuple, wildcard):
    for number, (low, size) in enumerate(TUPLE_FIELDS):
        if (wildcard >> number) & 1:
            five_tuple &= ~(((1 << size) - 1) << low)
    return five_tuple


def hash_key(tenant, masked_tuple):
    key = ((tenant & 0x3FF) << 104) | masked_tuple
    h0 = crc(key, KEY_BITS, H0_POLY, 16)
    h1 = crc(key, KEY_BITS, H1_POLY, 16)
    signature = crc(key, KEY_BITS, SIGNATURE_POLY, 14)
    if signature == 0:
        signature = 1
    return h0, h1, signature


def bits(value, low, size):
    return (value >> low) & ((1 << size) - 1)


@dataclass
class Profile:
    cir: int
    pir: int
    cbs: int
    pbs: int

    @classmethod
    def from_word(cls, word):
        return cls(bits(word, 0, 22), bits(word, 22, 22), bits(word, 44, 20), bits(word, 64, 20))

    @classmethod
    def from_stage(cls, data):
        return cls(bits(data, 0, 22), bits(data, 32, 22), bits(data, 64, 20), bits(data, 96, 20))

    def word(self):
        return self.cir | (self.pir << 22) | (self.cbs << 44) | (self.pbs << 64)


@dataclass
class MeterState:
    tc: int
    tp: int
    last: int
    unwrapped: int
    epoch: int


def rfc2698(tc, tp, profile, length, elapsed):
    tc = min(tc + profile.cir * elapsed, profile.cbs)
    tp = min(tp + profile.pir * elapsed, profile.pbs)
    if tp < length:
        return RED, tc, tp
    if tc < length:
        return YELLOW, tc, tp - length
    return GREEN, tc - length, tp - length


def verdict_word(tag, meter, profile_index, color, rule_hit):
    return (tag & 0xFFFF) | (meter << 16) | (profile_index << 28) | (color << 34) | (rule_hit << 36)


@dataclass
class Expected:
    value: int
    mask: int
    read_tick: int = None
    oldest_age: int = None

    def matches(self, actual):
        mask = self.mask
        if self.read_tick is not None:
            mask &= ~(TICK_MASK << 64)
        if (actual ^ self.value) & mask:
            return False
        if self.read_tick is None:
            return True
        last = bits(actual, 64, 24)
        if last == bits(self.value, 64, 24):
            return True
        age = (self.read_tick - last) & TICK_MASK
        return CLAMP_AGE - DISPATCH_SLACK <= age <= self.oldest_age

    def describe(self):
        return f"{self.value:032x} under mask {self.mask:032x}"


@dataclass
class Model:
    tenants: dict = field(default_factory=dict)
    buckets: dict = field(default_factory=dict)
    profiles: dict = field(default_factory=dict)
    meters: dict = field(default_factory=dict)
    tick_shift: int = TICK_SHIFT_RESET
    region_log2: int = REGION_LOG2_RESET
    shift_epoch: int = 0
    result: Expected = field(default_factory=lambda: Expected(0, 0))

    # Core reset keeps the tables and loses every meter
    def core_reset(self):
        self.meters.clear()
        self.tick_shift = TICK_SHIFT_RESET
        self.region_log2 = REGION_LOG2_RESET
        self.shift_epoch += 1

    def axi_reset(self):
        self.result = Expected(0, 0)

    def tick(self, cycle):
        return (cycle >> self.tick_shift) & TICK_MASK

    def unwrapped_tick(self, cycle):
        return cycle >> self.tick_shift

    def tenant(self, index):
        if index not in self.tenants:
            raise UndefinedState(f"tenant {index} read before written")
        return self.tenants[index]

    def bucket(self, number):
        if number not in self.buckets:
            raise UndefinedState(f"bucket {number} read before written")
        return self.buckets[number]

    def profile(self, index):
        if index not in self.profiles:
            raise UndefinedState(f"profile {index} read before written")
        return Profile.from_word(self.profiles[index])

    def meter(self, index):
        state = self.stored_meter(index)
        if state.epoch != self.shift_epoch:
            raise UndefinedState(f"meter {index} not rewritten after a TICK_SHIFT change")
        return state

    # The state as written, which a read returns even after a TICK_SHIFT change
    def stored_meter(self, index):
        state = self.meters.get(index)
        if state is None:
            raise UndefinedState(f"meter {index} used before written since the core reset")
        return state

    # Tenant, hash, buckets, match
    def lookup(self, data):
        five_tuple = bits(data, 0, 104)
        tenant_index = bits(data, 104, 10)
        entry = self.tenant(tenant_index)
        wildcard = bits(entry, 0, 5)
        base = bits(entry, 5, 9)
        h0, h1, signature = hash_key(tenant_index, mask_tuple(five_tuple, wildcard))
        size = 1 << min(self.region_log2, 9)
        for half, digest in ((0, h0), (1, h1)):
            index = (base + (digest % size)) % 512
            word = self.bucket(half * 512 + index)
            for way in range(4):
                slot = bits(word, 32 * way, 32)
                if bits(slot, 0, 14) == signature:
                    return bits(slot, 14, 12), bits(slot, 26, 6), 1
        return bits(entry, 14, 12), bits(entry, 26, 6), 0

    def descriptor(self, data, tick, unwrapped):
        meter_index, profile_index, rule_hit = self.lookup(data)
        profile = self.profile(profile_index)
        state = self.meter(meter_index)
        elapsed = unwrapped - state.unwrapped
        if elapsed < 0:
            raise UndefinedState(f"meter {meter_index} used at a tick before its last update")
        # Use the unwrapped elapsed time: the age clamp keeps the hardware's elapsed above
        # 2^22 for a meter idle longer than the tick wrap, and every refill is then full.
        color, tc, tp = rfc2698(state.tc, state.tp, profile, bits(data, 114, 14), elapsed)
        self.meters[meter_index] = MeterState(tc, tp, tick, unwrapped, self.shift_epoch)
        return verdict_word(bits(data, 128, 16), meter_index, profile_index, color, rule_hit)

    def set_result(self, value, mask):
        self.result = Expected(value & mask, mask)
        return self.result

    def unchanged_result(self):
        return self.result

    def operation(self, opcode, index, data, tick, unwrapped):
        if opcode == TENANT_WR:
            self.tenants[index & 0x3FF] = data & WORD
            return self.unchanged_result()
        if opcode == TENANT_RD:
            return self.set_result(self.tenant(index & 0x3FF), WORD)
        if opcode == BUCKET_WR:
            self.buckets[index & 0x3FF] = data
            return self.unchanged_result()
        if opcode == BUCKET_RD:
            return self.set_result(self.bucket(index & 0x3FF), (1 << 128) - 1)
        if opcode == PROFILE_WR:
            self.profiles[index & 0x3F] = Profile.from_stage(data).word()
            return self.unchanged_result()
        if opcode == PROFILE_RD:
            profile = self.profile(index & 0x3F)
            value = profile.cir | (profile.pir << 32) | (profile.cbs << 64) | (profile.pbs << 96)
            mask = 0x3FFFFF | (0x3FFFFF << 32) | (0xFFFFF << 64) | (0xFFFFF << 96)
            return self.set_result(value, mask)
        if opcode == METER_WR:
            tc = bits(data, 0, 20)
            tp = bits(data, 32, 20)
            self.meters[index & 0xFFF] = MeterState(tc, tp, tick, unwrapped, self.shift_epoch)
            return self.unchanged_result()
        if opcode == METER_RD:
            state = self.stored_meter(index & 0xFFF)
            value = state.tc | (state.tp << 32) | (state.last << 64)
            expected = self.set_result(value, 0xFFFFF | (0xFFFFF << 32) | (TICK_MASK << 64))
            idle = unwrapped - state.unwrapped
            if state.epoch != self.shift_epoch:
                # The tick jumped since the write, so any age may have passed 2^23 and a visit clamped it.
                expected.read_tick = tick
                expected.oldest_age = CLAMP_AGE + WALKER_PERIOD + DISPATCH_SLACK
            elif idle > CLAMP_AGE - DISPATCH_SLACK:
                # A walker visit may have moved the last tick to (visit tick - 2^23).
                expected.read_tick = tick
                expected.oldest_age = min(idle, CLAMP_AGE + WALKER_PERIOD + DISPATCH_SLACK)
            return expected
        if opcode == CONFIG_WR:
            shift = bits(data, 0, 4)
            if shift != self.tick_shift:
                self.shift_epoch += 1
            self.tick_shift = shift
            self.region_log2 = bits(data, 8, 4)
            return self.unchanged_result()
        raise ValueError(f"opcode {opcode} is not an operation")

    # An operation lost to a core reset may or may not have taken effect
    def lost_operation(self, opcode, index):
        if opcode == TENANT_WR:
            self.tenants.pop(index & 0x3FF, None)
        elif opcode == BUCKET_WR:
            self.buckets.pop(index & 0x3FF, None)
        elif opcode == PROFILE_WR:
            self.profiles.pop(index & 0x3F, None)
        self.result = Expected(0, 0)
