"""Memory self-test model"""

import argparse
import sys

WORDS = 256
ADDRESS_BITS = 8
BACKGROUNDS = 2

# macro m: 0 to 5 are the frame buffers (sub-band m // 2, SRAM m % 2), 6 to 9 the snapshot halves
MACRO_WIDTHS = (32,) * 6 + (48,) * 4
MACRO_NAMES = tuple(f"g_subband[{m // 2}].u_frame_buffer.g_bank[{m % 2}]" for m in range(6)) + tuple(
    f"u_snapshot.g_half[{h}]" for h in range(4))

# March C- elements: order and the operations on each word, as (write, value)
UP = 1
DOWN = -1
ELEMENTS = (
    (UP, ((True, 0),)),
    (UP, ((False, 0), (True, 1))),
    (UP, ((False, 1), (True, 0))),
    (DOWN, ((False, 0), (True, 1))),
    (DOWN, ((False, 1), (True, 0))),
    (UP, ((False, 0),)),
)
OPERATIONS_PER_BACKGROUND = sum(len(operations) for _, operations in ELEMENTS) * WORDS
OPERATIONS = BACKGROUNDS * OPERATIONS_PER_BACKGROUND

# Cycle plan, in main-clock edges after the take S
HOLD_FROM = 1
OPERATION_EDGE = 3
RESULT_EDGE = 6
END = 5126
FIRST_FUNCTIONAL = 5128

# MBIST_FIRST fields
RECORDED_BIT = 16


def pattern(width, background, address, value):
    """The word written or expected: solid, or a checkerboard that starts with value at bit 0 of address 0."""
    if background == 0:
        return (1 << width) - 1 if value else 0
    word = 0
    for bit in range(width):
        word |= (value ^ (bit & 1) ^ (address & 1)) << bit
    return word


def operations():
    """Every operation of the test in issue order: (n, background, element, address, write, value)."""
    n = 0
    for background in range(BACKGROUNDS):
        for element, (order, steps) in enumerate(ELEMENTS):
            addresses = range(WORDS) if order == UP else range(WORDS - 1, -1, -1)
            for address in addresses:
                for write, value in steps:
                    yield n, background, element, address, write, value
                    n += 1


class StuckBit:
    """One bit of one word that always reads value."""

    def __init__(self, address, bit, value):
        self.address = address
        self.bit = bit
        self.value = value

    def settle(self, memory):
        word = memory.words[self.address]
        memory.words[self.address] = (word & ~(1 << self.bit)) | (self.value << self.bit)

    def __repr__(self):
        return f"bit {self.bit} of word {self.address} stuck at {self.value}"


class Coupling:
    """A write that turns the aggressor bit to rising forces the victim bit to forced."""

    def __init__(self, aggressor, aggressor_bit, rising, victim, victim_bit, forced):
        self.aggressor = aggressor
        self.aggressor_bit = aggressor_bit
        self.rising = rising
        self.victim = victim
        self.victim_bit = victim_bit
        self.forced = forced
        self.last = None

    def settle(self, memory):
        now = memory.words[self.aggressor] >> self.aggressor_bit & 1
        if self.last is not None and now != self.last and now == self.rising:
            word = memory.words[self.victim]
            memory.words[self.victim] = (word & ~(1 << self.victim_bit)) | (self.forced << self.victim_bit)
        self.last = now

    def __repr__(self):
        edge = "rise" if self.rising else "fall"
        return (f"a {edge} of bit {self.aggressor_bit} in word {self.aggressor} forces bit {self.victim_bit} "
                f"of word {self.victim} to {self.forced}")


class Alias:
    """Two addresses that reach one word: a write to either writes both."""

    def __init__(self, first, second):
        self.first = first
        self.second = second

    def write(self, memory, address):
        if address == self.first:
            memory.words[self.second] = memory.words[self.first]
        elif address == self.second:
            memory.words[self.first] = memory.words[self.second]

    def __repr__(self):
        return f"words {self.first} and {self.second} aliased"


class Memory:
    def __init__(self, width, faults=()):
        self.width = width
        self.words = [0] * WORDS
        self.faults = list(faults)
        self.settle()

    def settle(self):
        for fault in self.faults:
            if hasattr(fault, "settle"):
                fault.settle(self)

    def write(self, address, word):
        self.words[address] = word
        for fault in self.faults:
            if hasattr(fault, "write"):
                fault.write(self, address)
        self.settle()

    def read(self, address):
        return self.words[address]


class Result:
    def __init__(self):
        self.flags = 0
        self.first = None

    @property
    def failed(self):
        return self.flags != 0

    def first_register(self):
        """MBIST_FIRST as read over the bus."""
        if self.first is None:
            return 0
        macro, address, element, background = self.first
        return 1 << RECORDED_BIT | macro << 12 | background << 11 | element << 8 | address


def run(faults=None):
    """Run March C- on the ten macros; faults maps a macro number to a list of faults."""
    faults = faults or {}
    memories = [Memory(width, faults.get(m, ())) for m, width in enumerate(MACRO_WIDTHS)]
    result = Result()
    for n, background, element, address, write, value in operations():
        failing = []
        for m, memory in enumerate(memories):
            word = pattern(memory.width, background, address, value)
            if write:
                memory.write(address, word)
            elif memory.read(address) != word:
                failing.append(m)
        for m in failing:
            result.flags |= 1 << m
        if failing and result.first is None:
            result.first = (min(failing), address, element, background)
    return result


# named faults for the fault runs of the testbench

FAULT_CASES = {
    "stuck_fb": {3: [StuckBit(77, 13, 0)]},
    "stuck_snap": {8: [StuckBit(200, 41, 1)]},
    "coupling_fb": {0: [Coupling(140, 5, 1, 91, 22, 0)]},
    "coupling_snap": {7: [Coupling(12, 30, 1, 12, 31, 1)]},
    "alias_fb": {5: [Alias(33, 161)]},
    "alias_snap": {9: [Alias(128, 129)]},
    "same_operation": {2: [StuckBit(64, 0, 1)], 6: [StuckBit(64, 47, 1)]},
    "later_macro_first": {1: [StuckBit(10, 3, 0)], 9: [StuckBit(250, 3, 1)]},
    "final_read": {4: [Coupling(12, 30, 0, 251, 7, 1)]},
}


def describe(name):
    faults = FAULT_CASES[name]
    result = run(faults)
    parts = "; ".join(f"macro {m} ({MACRO_NAMES[m]}): {', '.join(map(repr, items))}" for m, items in faults.items())
    return result, parts


def main(argv=None):
    parser = argparse.ArgumentParser(description="Expected self-test results of the named fault cases.")
    parser.add_argument("cases", nargs="*", help="fault cases (default: all)")
    args = parser.parse_args(argv)
    names = args.cases or list(FAULT_CASES)
    for name in names:
        result, parts = describe(name)
        print(f"{name}: {parts}")
        print(f"  MBIST_FAIL 0x{result.flags:03x}, MBIST_FIRST 0x{result.first_register():05x} {result.first}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
