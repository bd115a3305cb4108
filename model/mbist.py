#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass

# MACROS
# Macro m as numbered in MBIST_STATUS and MBIST_FAIL.
MACROS = ("bb0", "bb1", "bb2", "bb3", "mb0", "mb1", "mb2")


@dataclass(frozen=True)
class Geometry:
    words: int
    width: int

    @property
    def address_bits(self):
        return self.words.bit_length() - 1

    # The solid background and one stripe for each bit of the bit index.
    @property
    def backgrounds(self):
        return self.width.bit_length()

    @property
    def background_cycles(self):
        return 10 * self.words + IDLE_CYCLES


GEOMETRY = {"bb": Geometry(512, 32), "mb": Geometry(64, 64)}

# MARCH C-
UP = 1
DOWN = -1
READ = "r"
WRITE = "w"
ELEMENTS = (
    (UP, ((WRITE, 0),)),
    (UP, ((READ, 0), (WRITE, 1))),
    (UP, ((READ, 1), (WRITE, 0))),
    (DOWN, ((READ, 0), (WRITE, 1))),
    (DOWN, ((READ, 1), (WRITE, 0))),
    (UP, ((READ, 0),)),
)
IDLE_CYCLES = 4
COMPARE_DELAY = 2

# REGISTER FIELDS
STATUS_DONE = 1 << 1
STATUS_PASS = 1 << 3
STATUS_FLAG_SHIFT = 4
FAIL_VALID = 1 << 31

# FAULT CLASSES
STUCK_CELL = "stuck_cell"
TRANSITION = "transition"
INVERSION_WORD = "inversion_word"
IDEMPOTENT_WORD = "idempotent_word"
INVERSION_NEIGHBOUR = "inversion_neighbour"
IDEMPOTENT_NEIGHBOUR = "idempotent_neighbour"
ADDRESS_ALIAS = "address_alias"
STUCK_READ_BIT = "stuck_read_bit"
STUCK_BIST_WRITE = "stuck_bist_write"
CLASSES = (STUCK_CELL, TRANSITION, INVERSION_WORD, IDEMPOTENT_WORD, INVERSION_NEIGHBOUR,
           IDEMPOTENT_NEIGHBOUR, ADDRESS_ALIAS, STUCK_READ_BIT, STUCK_BIST_WRITE)


def group_of(macro):
    return macro[:2]


def background_word(geometry, background):
    if background == 0:
        return 0
    word = 0
    for bit in range(geometry.width):
        if (bit >> (background - 1)) & 1:
            word |= 1 << bit
    return word


# FAULTS
# The semantics here and in tests/mbist/sram_models.v are the same, case by case.
@dataclass
class Fault:
    kind: str
    macro: str
    address: int = 0
    bit: int = 0
    address2: int = None
    bit2: int = None
    value: int = 0
    direction: str = "rise"

    def victim_bit(self):
        return self.bit if self.bit2 is None else self.bit2

    def check(self):
        geometry = GEOMETRY[group_of(self.macro)]
        problems = []
        if self.kind not in CLASSES:
            problems.append("unknown fault class %s" % self.kind)
        if not 0 <= self.address < geometry.words:
            problems.append("address %d outside 0..%d" % (self.address, geometry.words - 1))
        if not 0 <= self.bit < geometry.width:
            problems.append("bit %d outside 0..%d" % (self.bit, geometry.width - 1))
        if self.bit2 is not None and not 0 <= self.bit2 < geometry.width:
            problems.append("bit2 %d outside 0..%d" % (self.bit2, geometry.width - 1))
        if self.value not in (0, 1):
            problems.append("value must be 0 or 1")
        if self.direction not in ("rise", "fall"):
            problems.append("direction must be rise or fall")
        if self.kind in (INVERSION_WORD, IDEMPOTENT_WORD):
            if self.bit2 is None or self.bit2 == self.bit:
                problems.append("a coupling inside one word needs a victim bit2 other than bit")
        if self.kind in (INVERSION_NEIGHBOUR, IDEMPOTENT_NEIGHBOUR) and self.address + 1 >= geometry.words:
            problems.append("the victim word address + 1 must exist")
        if self.kind == ADDRESS_ALIAS:
            if self.address2 is None or not 0 <= self.address2 < geometry.words or self.address2 == self.address:
                problems.append("an address alias needs an address2 in range and other than address")
        return problems


# Every word holds zero when the test starts, here and in the SRAM models of the benches.
class Memory:
    def __init__(self, geometry, fault):
        self.geometry = geometry
        self.mask = (1 << geometry.width) - 1
        self.fault = fault
        self.words = [0] * geometry.words
        if fault is not None and fault.kind == STUCK_CELL:
            self.words[fault.address] = set_bit(0, fault.bit, fault.value)

    def write(self, address, data):
        fault = self.fault
        kind = fault.kind if fault is not None else None
        if kind == STUCK_BIST_WRITE:
            return
        old = self.words[address]
        new = data & self.mask

        # cell faults on the written word
        if kind == STUCK_CELL and address == fault.address:
            new = set_bit(new, fault.bit, fault.value)
        if kind == TRANSITION and address == fault.address:
            before = get_bit(old, fault.bit)
            after = get_bit(new, fault.bit)
            if fault.direction == "rise" and before == 0 and after == 1:
                new = set_bit(new, fault.bit, 0)
            if fault.direction == "fall" and before == 1 and after == 0:
                new = set_bit(new, fault.bit, 1)
        self.words[address] = new

        # coupling acts after the write, so it overrides a victim written in the same word
        if kind in (INVERSION_WORD, IDEMPOTENT_WORD, INVERSION_NEIGHBOUR, IDEMPOTENT_NEIGHBOUR) \
                and address == fault.address and aggressor_moves(old, new, fault):
            victim = address if kind in (INVERSION_WORD, IDEMPOTENT_WORD) else address + 1
            word = self.words[victim]
            if kind in (INVERSION_WORD, INVERSION_NEIGHBOUR):
                word ^= 1 << fault.victim_bit()
            else:
                word = set_bit(word, fault.victim_bit(), fault.value)
            self.words[victim] = word

        if kind == ADDRESS_ALIAS and address == fault.address:
            self.words[fault.address2] = data & self.mask

    def read(self, address):
        word = self.words[address]
        if self.fault is not None and self.fault.kind == STUCK_READ_BIT:
            word = set_bit(word, self.fault.bit, self.fault.value)
        return word


def get_bit(word, bit):
    return (word >> bit) & 1


def set_bit(word, bit, value):
    return (word & ~(1 << bit)) | (value << bit)


def aggressor_moves(old, new, fault):
    before = get_bit(old, fault.bit)
    after = get_bit(new, fault.bit)
    if fault.direction == "rise":
        return before == 0 and after == 1
    return before == 1 and after == 0


def lowest_bit(word):
    return (word & -word).bit_length() - 1


# OPERATION SEQUENCE
# One tuple per cycle of a group, from its first operation on: (cycle, background, element,
# address, operation, polarity), with operation None in the idle cycles.
def operations(geometry):
    cycle = 0
    for background in range(geometry.backgrounds):
        for element, (order, steps) in enumerate(ELEMENTS):
            addresses = range(geometry.words) if order == UP else range(geometry.words - 1, -1, -1)
            for address in addresses:
                for operation, polarity in steps:
                    yield cycle, background, element, address, operation, polarity
                    cycle += 1
        for _ in range(IDLE_CYCLES):
            yield cycle, background, None, None, None, None
            cycle += 1


def counter_fields(geometry, u):
    """Element, address and operation of op counter value u, as the sequencer decodes them."""
    a = geometry.address_bits
    element = (u >> (a + 1)) & 7
    if u >= 11 * geometry.words:
        return element, None, None
    if element in (0, 5):
        address = u & (geometry.words - 1)
    elif element in (1, 2):
        address = (u >> 1) & (geometry.words - 1)
    else:
        address = ~(u >> 1) & (geometry.words - 1)
    if element == 0:
        operation = WRITE
    elif element == 5:
        operation = READ
    else:
        operation = READ if u & 1 == 0 else WRITE
    return element, address, operation


# FIRST FAILURE OF A MACRO
@dataclass(frozen=True)
class Failure:
    cycle: int        # compare cycle, counted from the group's first operation
    macro: int
    element: int
    background: int
    address: int
    bit: int

    def word(self):
        return FAIL_VALID | self.macro << 15 | self.element << 12 | self.background << 9 | self.address


# Reads of words that no fault touches always pass, so only the touched words are simulated.
def touched_words(fault):
    if fault is None:
        return None
    if fault.kind in (STUCK_CELL, TRANSITION, INVERSION_WORD, IDEMPOTENT_WORD):
        return {fault.address}
    if fault.kind in (INVERSION_NEIGHBOUR, IDEMPOTENT_NEIGHBOUR):
        return {fault.address, fault.address + 1}
    if fault.kind == ADDRESS_ALIAS:
        return {fault.address, fault.address2}
    return None


def first_failure(macro, fault, every_word=False):
    if fault is None or fault.macro != macro:
        if not every_word:
            return None
        fault = None
    geometry = GEOMETRY[group_of(macro)]
    memory = Memory(geometry, fault)
    solid = (1 << geometry.width) - 1
    words = None if every_word else touched_words(fault)
    for cycle, background, element, address, operation, polarity in operations(geometry):
        if operation is None or (words is not None and address not in words):
            continue
        data = background_word(geometry, background) ^ (solid if polarity else 0)
        if operation == WRITE:
            memory.write(address, data)
        else:
            difference = memory.read(address) ^ data
            if difference:
                return Failure(cycle + COMPARE_DELAY, MACROS.index(macro), element, background, address,
                               lowest_bit(difference))
    return None


# REGISTER VALUES
def expected_registers(faults=None, every_word=False):
    """MBIST_STATUS and MBIST_FAIL after a whole test, with the first failure of each macro.

    faults is None, one Fault or a list of them on different macros."""
    if faults is None:
        faults = []
    elif isinstance(faults, Fault):
        faults = [faults]
    by_macro = {fault.macro: fault for fault in faults}
    firsts = [first_failure(macro, by_macro.get(macro), every_word) for macro in MACROS]
    status = STATUS_DONE
    for m, failure in enumerate(firsts):
        if failure is not None:
            status |= 1 << (STATUS_FLAG_SHIFT + m)
    if all(failure is None for failure in firsts):
        status |= STATUS_PASS
    failed = [failure for failure in firsts if failure is not None]
    first = min(failed, key=lambda failure: (failure.cycle, failure.macro)) if failed else None
    return status, first.word() if first else 0, firsts


# SELF CHECK
def self_check():
    problems = []
    for name, geometry in GEOMETRY.items():
        sequence = list(operations(geometry))
        expected_cycles = geometry.backgrounds * geometry.background_cycles
        if len(sequence) != expected_cycles:
            problems.append("%s: %d cycles, expected %d" % (name, len(sequence), expected_cycles))
        for cycle, background, element, address, operation, _ in sequence:
            u = geometry.words + cycle % geometry.background_cycles
            decoded_element, decoded_address, decoded_operation = counter_fields(geometry, u)
            if operation is None:
                decoded_element = element
            if (decoded_element, decoded_address, decoded_operation) != (element, address, operation):
                problems.append("%s: cycle %d u %d decodes to %s, the March table gives %s" % (
                    name, cycle, u, (decoded_element, decoded_address, decoded_operation),
                    (element, address, operation)))
                break
        if background_word(geometry, 1) != int("10" * (geometry.width // 2), 2):
            problems.append("%s: background 1 is not the alternating stripe" % name)
    status, fail, _ = expected_registers(every_word=True)
    if (status, fail) != (STATUS_DONE | STATUS_PASS, 0):
        problems.append("fault-free run gives %08x %08x" % (status, fail))
    for fault in (Fault(STUCK_CELL, "bb1", 17, 3, value=1), Fault(ADDRESS_ALIAS, "mb2", 40, address2=7),
                  Fault(INVERSION_NEIGHBOUR, "bb3", 100, 31, direction="fall")):
        if expected_registers(fault) != expected_registers(fault, every_word=True):
            problems.append("%s: the touched words alone give another result" % fault.kind)
    return problems


# COVERAGE
# Every fault of each class at a few addresses, and every bit pair of one word for the couplings.
def coverage_faults(macro):
    geometry = GEOMETRY[group_of(macro)]
    last = geometry.words - 1
    for address in (0, geometry.words // 2 + 1, last):
        for bit in range(geometry.width):
            for value in (0, 1):
                yield Fault(STUCK_CELL, macro, address, bit, value=value)
            for direction in ("rise", "fall"):
                yield Fault(TRANSITION, macro, address, bit, direction=direction)
    for aggressor in range(geometry.width):
        for victim in range(geometry.width):
            for direction in ("rise", "fall"):
                if victim != aggressor:
                    yield Fault(INVERSION_WORD, macro, 5, aggressor, bit2=victim, direction=direction)
                    for value in (0, 1):
                        yield Fault(IDEMPOTENT_WORD, macro, 5, aggressor, bit2=victim, direction=direction,
                                    value=value)
                for address in (0, last - 1):
                    yield Fault(INVERSION_NEIGHBOUR, macro, address, aggressor, bit2=victim, direction=direction)
                    for value in (0, 1):
                        yield Fault(IDEMPOTENT_NEIGHBOUR, macro, address, aggressor, bit2=victim,
                                    direction=direction, value=value)
    for address in range(0, geometry.words, max(1, geometry.words // 16)):
        for other in range(0, geometry.words, max(1, geometry.words // 16)):
            if other != address:
                yield Fault(ADDRESS_ALIAS, macro, address, address2=other)
    for bit in range(geometry.width):
        for value in (0, 1):
            yield Fault(STUCK_READ_BIT, macro, 0, bit, value=value)
    yield Fault(STUCK_BIST_WRITE, macro)


def coverage():
    missed = []
    for macro in ("bb0", "mb0"):
        counts = {}
        for fault in coverage_faults(macro):
            found = first_failure(macro, fault) is not None
            total, detected = counts.get(fault.kind, (0, 0))
            counts[fault.kind] = (total + 1, detected + found)
            if not found:
                missed.append(fault)
        for kind in CLASSES:
            total, detected = counts[kind]
            print("%s %-22s %6d of %6d found" % (macro, kind, detected, total))
    for fault in missed[:20]:
        print("not found: %s" % fault)
    return missed


# COMMAND LINE
def fault_options(parser):
    parser.add_argument("--fault", choices=CLASSES)
    parser.add_argument("--macro", choices=MACROS)
    parser.add_argument("--address", type=int, default=0)
    parser.add_argument("--bit", type=int, default=0)
    parser.add_argument("--address2", type=int)
    parser.add_argument("--bit2", type=int)
    parser.add_argument("--value", type=int, default=0)
    parser.add_argument("--direction", choices=("rise", "fall"), default="rise")


def fault_from_arguments(args):
    if args.fault is None:
        return None
    if args.macro is None:
        raise SystemExit("mbist.py: --fault needs --macro")
    fault = Fault(args.fault, args.macro, args.address, args.bit, args.address2, args.bit2, args.value,
                  args.direction)
    problems = fault.check()
    if problems:
        raise SystemExit("mbist.py: " + "; ".join(problems))
    return fault


# The first fault takes the plusargs +fault..., a second one +fault2....
def plusargs(fault, prefix):
    words = ["+%s=%s" % (prefix, fault.kind), "+%s_macro=%s" % (prefix, fault.macro),
             "+%s_address=%d" % (prefix, fault.address), "+%s_bit=%d" % (prefix, fault.bit),
             "+%s_value=%d" % (prefix, fault.value), "+%s_direction=%s" % (prefix, fault.direction)]
    if fault.address2 is not None:
        words.append("+%s_address2=%d" % (prefix, fault.address2))
    if fault.bit2 is not None:
        words.append("+%s_bit2=%d" % (prefix, fault.bit2))
    return words


def main():
    parser = argparse.ArgumentParser(description="expected MBIST_STATUS and MBIST_FAIL of one test")
    fault_options(parser)
    parser.add_argument("--also", action="store_true",
                        help="the options after it give a second fault on another macro")
    parser.add_argument("--detail", action="store_true", help="also the first failure of every macro")
    parser.add_argument("--plusargs", action="store_true", help="one line of bench plusargs")
    parser.add_argument("--self-check", action="store_true")
    parser.add_argument("--coverage", action="store_true", help="sweep every class and list faults not found")
    arguments = sys.argv[1:]
    second_arguments = None
    if "--also" in arguments:
        split = arguments.index("--also")
        arguments, second_arguments = arguments[:split], arguments[split + 1:]
    args = parser.parse_args(arguments)

    if args.coverage:
        return 1 if coverage() else 0

    if args.self_check:
        problems = self_check()
        for problem in problems:
            print("mbist.py: " + problem, file=sys.stderr)
        print("self check %s" % ("failed" if problems else "passed"))
        return 1 if problems else 0

    faults = []
    fault = fault_from_arguments(args)
    if fault is not None:
        faults.append(fault)
    if second_arguments is not None:
        second_parser = argparse.ArgumentParser(prog="mbist.py --also")
        fault_options(second_parser)
        second = fault_from_arguments(second_parser.parse_args(second_arguments))
        if fault is None or second is None or second.macro == fault.macro:
            raise SystemExit("mbist.py: --also needs a first fault and a second one on another macro")
        faults.append(second)

    status, fail, firsts = expected_registers(faults)
    if args.plusargs:
        words = []
        for fault, prefix in zip(faults, ("fault", "fault2")):
            words += plusargs(fault, prefix)
        words += ["+expect_status=%08x" % status, "+expect_fail=%08x" % fail]
        failed = [failure for failure in firsts if failure is not None]
        if failed:
            words.append("+expect_compare=%d" % min(failure.cycle for failure in failed))
        if args.detail:
            for m, failure in enumerate(firsts):
                words += ["+expect_macro%d=%08x" % (m, failure.word() if failure else 0),
                          "+expect_bit%d=%d" % (m, failure.bit if failure else 0)]
        print(" ".join(words))
        return 0
    print("MBIST_STATUS 0x%08x" % status)
    print("MBIST_FAIL   0x%08x" % fail)
    if args.detail:
        for m, failure in enumerate(firsts):
            if failure is None:
                print("%s pass" % MACROS[m])
            else:
                print("%s first failure 0x%08x at compare cycle %d: element %d background %d address %d bit %d" % (
                    MACROS[m], failure.word(), failure.cycle, failure.element, failure.background,
                    failure.address, failure.bit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
