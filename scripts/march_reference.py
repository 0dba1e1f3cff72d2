#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass

WIDTH = 64
WORDS = 256
MASK = (1 << WIDTH) - 1
SRAMS = ("p0", "p1", "p2", "rn0", "rn1", "ry0", "ry1", "s0", "s1")
BACKGROUNDS = 7
KINDS = ("stuck", "no_rise", "no_fall", "no_word", "alias", "no_read", "invert", "force", "state", "slow_read")

# march c- elements: address order, value read, value written
ELEMENTS = (
    (1, None, 0),
    (1, 0, 1),
    (1, 1, 0),
    (-1, 0, 1),
    (-1, 1, 0),
    (1, 0, None),
)

# register fields
STATUS_DONE = 1 << 1
STATUS_PASS = 1 << 2
STATUS_FAIL_SHIFT = 16


@dataclass
class Fault:
    sram: int
    kind: str
    address: int = 0
    bit: int = 0
    other_address: int = 0
    other_bit: int = 0
    trigger: int = 0
    value: int = 0

    def line(self):
        return (f"fault {self.sram} {self.kind} {self.address} {self.bit} {self.other_address} {self.other_bit} "
                f"{self.trigger} {self.value}")


def pattern(background):
    if background == 0:
        return 0
    return sum(((index >> (background - 1)) & 1) << index for index in range(WIDTH))


def expected_word(background, address, value):
    return pattern(background) ^ (MASK if (address & 1) ^ value else 0)


def march():
    steps = []
    for background in range(BACKGROUNDS):
        for element, (order, read, write) in enumerate(ELEMENTS):
            addresses = range(WORDS) if order > 0 else range(WORDS - 1, -1, -1)
            for address in addresses:
                if read is not None:
                    steps.append((background, element, address, True, expected_word(background, address, read)))
                if write is not None:
                    steps.append((background, element, address, False, expected_word(background, address, write)))
    return steps


def set_bit(word, bit, value):
    return word | (1 << bit) if value else word & ~(1 << bit)


def get_bit(word, bit):
    return (word >> bit) & 1


class FaultyMemory:
    def __init__(self, faults, fill, output):
        self.faults = faults
        self.words = list(fill)
        self.output = output

    def write(self, address, data):
        target = address
        for fault in self.faults:
            if fault.address == address and fault.kind == "no_word":
                return
            if fault.address == address and fault.kind == "alias":
                target = fault.other_address

        old_word = self.words[target]
        new_word = data
        for fault in self.faults:
            if fault.address != target:
                continue
            old_bit = get_bit(old_word, fault.bit)
            new_bit = get_bit(new_word, fault.bit)
            if fault.kind == "stuck":
                new_word = set_bit(new_word, fault.bit, fault.value)
            elif fault.kind == "no_rise" and old_bit == 0 and new_bit == 1:
                new_word = set_bit(new_word, fault.bit, 0)
            elif fault.kind == "no_fall" and old_bit == 1 and new_bit == 0:
                new_word = set_bit(new_word, fault.bit, 1)
        self.words[target] = new_word

        for fault in self.faults:
            if fault.kind not in ("invert", "force") or fault.other_address != target:
                continue
            old_bit = get_bit(old_word, fault.other_bit)
            new_bit = get_bit(new_word, fault.other_bit)
            if old_bit != new_bit and new_bit == fault.trigger:
                victim = self.words[fault.address]
                if fault.kind == "invert":
                    self.words[fault.address] = victim ^ (1 << fault.bit)
                else:
                    self.words[fault.address] = set_bit(victim, fault.bit, fault.value)

        for fault in self.faults:
            if fault.kind == "state" and get_bit(self.words[fault.other_address], fault.other_bit) == fault.trigger:
                self.words[fault.address] = set_bit(self.words[fault.address], fault.bit, fault.value)

    def read(self, address):
        target = address
        for fault in self.faults:
            if fault.address == address and fault.kind in ("no_word", "no_read"):
                return self.output
            if fault.address == address and fault.kind == "alias":
                target = fault.other_address

        data = self.words[target]
        for fault in self.faults:
            if fault.kind == "slow_read" and fault.address == address:
                data = set_bit(data, fault.bit, get_bit(self.output, fault.bit))
        self.output = data
        return data


def run_test(steps, faults, fill, output):
    memories = {sram: FaultyMemory([fault for fault in faults if fault.sram == sram], fill, output)
                for sram in sorted({fault.sram for fault in faults})}
    failed = 0
    record = 0
    for background, element, address, read, word in steps:
        for sram, memory in memories.items():
            if not read:
                memory.write(address, word)
                continue
            difference = memory.read(address) ^ word
            if difference == 0:
                continue
            if record == 0:
                lowest = (difference & -difference).bit_length() - 1
                record = 1 | sram << 4 | background << 8 | element << 12 | address << 16 | lowest << 24
            failed |= 1 << sram
    status = STATUS_DONE | failed << STATUS_FAIL_SHIFT
    if failed == 0:
        status |= STATUS_PASS
    return status, record


def parse_cell(text):
    address, bit = text.split(":")
    return int(address, 0), int(bit)


def read_cases(path):
    cases = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            where = f"{path}:{number}"
            if len(fields) < 3:
                sys.exit(f"{where}: expected a case, an SRAM and a fault")
            name, sram, kind = fields[:3]
            faults = cases.setdefault(name, [])
            if kind == "none":
                continue
            if sram not in SRAMS or kind not in KINDS:
                sys.exit(f"{where}: unknown SRAM {sram} or fault {kind}")
            fault = Fault(SRAMS.index(sram), kind)
            for setting in fields[3:]:
                key, _, value = setting.partition("=")
                try:
                    if key == "cell":
                        fault.address, fault.bit = parse_cell(value)
                    elif key == "word":
                        fault.address = int(value, 0)
                    elif key == "aggressor":
                        fault.other_address, fault.other_bit = parse_cell(value)
                    elif key == "to":
                        fault.other_address = int(value, 0)
                    elif key == "on":
                        fault.trigger = ("fall", "rise").index(value)
                    elif key == "state":
                        fault.trigger = int(value)
                    elif key == "value":
                        fault.value = int(value)
                    else:
                        sys.exit(f"{where}: unknown setting {setting}")
                except ValueError:
                    sys.exit(f"{where}: unreadable setting {setting}")
            if not (0 <= fault.address < WORDS and 0 <= fault.other_address < WORDS
                    and 0 <= fault.bit < WIDTH and 0 <= fault.other_bit < WIDTH):
                sys.exit(f"{where}: address or bit out of range")
            faults.append(fault)
    if not cases:
        sys.exit(f"{path}: no case")
    return cases


def expected(steps, faults):
    # The block's memories hold whatever the function or the previous test left, so a case counts only
    # when its result is the same from every start tried here.
    randomly = random.Random(1)
    starts = [([0] * WORDS, 0), ([MASK] * WORDS, MASK),
              ([randomly.getrandbits(WIDTH) for _ in range(WORDS)], randomly.getrandbits(WIDTH))]
    results = {run_test(steps, faults, fill, output) for fill, output in starts}
    if len(results) > 1:
        return None
    return results.pop()


def describe(status, record):
    if not record & 1:
        return "pass" if status & STATUS_PASS else "no record"
    failing = " ".join(SRAMS[sram] for sram in range(len(SRAMS)) if status >> (STATUS_FAIL_SHIFT + sram) & 1)
    return (f"{SRAMS[record >> 4 & 15]} background {record >> 8 & 7} element {record >> 12 & 7} "
            f"address 0x{record >> 16 & 255:02x} bit {record >> 24 & 63}, failing {failing}")


def main():
    parser = argparse.ArgumentParser(description="Expected MBIST results of the faulty-SRAM cases.")
    parser.add_argument("faults", help="fault list, such as tests/cases/faulty_sram.faults")
    parser.add_argument("--out", required=True, help="case file for the testbench")
    arguments = parser.parse_args()

    steps = march()
    assert len(steps) == BACKGROUNDS * 10 * WORDS
    cases = read_cases(arguments.faults)
    lines = []
    problems = 0
    for name, faults in cases.items():
        result = expected(steps, faults)
        if result is None:
            print(f"{name}: the result depends on the memory's contents before the test")
            problems += 1
            continue
        status, record = result
        if bool(faults) == bool(status & STATUS_PASS):
            print(f"{name}: {'not caught' if faults else 'fails without a fault'}")
            problems += 1
        print(f"{name:14s} status {status:08x} fail {record:08x}  {describe(status, record)}")
        lines.append(f"case {name} {len(faults)} {status:08x} {record:08x}")
        lines.extend(fault.line() for fault in faults)
    if problems:
        sys.exit(f"{problems} of {len(cases)} cases unusable")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
