import argparse
import pathlib
import sys

import arith as A
from program import BIN_PROGRAM, Source, width

BINS = 128
WORDS = 256
SRAM_NAMES = ("p0", "p1", "p2", "rn0", "rn1", "ry0", "ry1", "s0", "s1")
PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))

CONFIG0 = 0x00
CONFIG1 = 0x04
STATUS = 0x08
EVENTS = 0x0C
BINS_DONE = 0x10
ID = 0x14
MBIST_CONTROL = 0x18
MBIST_STATUS = 0x1C
MBIST_FAIL = 0x20
ID_VALUE = 0x4D560004

MBIST_START = 1 << 0
MBIST_INJECT = 1 << 1
MBIST_ALL = 1 << 2
MBIST_BUSY = 1 << 0
MBIST_DONE = 1 << 1
MBIST_PASS = 1 << 2
MBIST_VALID = 1 << 0

ONE16 = 1 << 14
INIT_DIAG_R = 1 << 14
INIT_EXP_R = -6
INIT_DIAG_P = 1 << 22
INIT_EXP_P = -30
H_EXP = -14


# bin words


def pack_in(samples, index, presence):
    word = 0
    for mic, (re, im) in enumerate(samples):
        word |= (A.to_unsigned(re, 16) | A.to_unsigned(im, 16) << 16) << (32 * mic)
    return word | index << 128 | presence << 135


def unpack_in(word):
    samples = []
    for mic in range(4):
        field = word >> (32 * mic)
        samples.append((A.from_unsigned(field, 16), A.from_unsigned(field >> 16, 16)))
    return samples, word >> 128 & 0x7F, word >> 135 & 0xFF


def pack_out(left, right, index):
    word = 0
    for side, (re, im) in enumerate((left, right)):
        word |= (A.to_unsigned(re, 16) | A.to_unsigned(im, 16) << 16) << (32 * side)
    return word | index << 64


def unpack_out(word):
    samples = []
    for side in range(2):
        field = word >> (32 * side)
        samples.append((A.from_unsigned(field, 16), A.from_unsigned(field >> 16, 16)))
    return samples[0], samples[1], word >> 64 & 0x7F


# matrix value order


def matrix_values(full):
    values = [full[i][i][0] for i in range(4)]
    for i, j in PAIRS:
        values += list(full[i][j])
    return values


def matrix_full(values):
    full = [[(0, 0)] * 4 for _ in range(4)]
    for i in range(4):
        full[i][i] = (values[i], 0)
    for n, (i, j) in enumerate(PAIRS):
        re, im = values[4 + 2 * n], values[5 + 2 * n]
        full[i][j] = (re, im)
        full[j][i] = (re, -im)
    return full


def diagonal_values(diag):
    return [diag] * 4 + [0] * 12


# memory test

WORD_MASK = 2**64 - 1
BACKGROUNDS = 7
MARCH = (
    ("up", ("w0",)),
    ("up", ("r0", "w1")),
    ("up", ("r1", "w0")),
    ("down", ("r0", "w1")),
    ("down", ("r1", "w0")),
    ("up", ("r0",)),
)


def background_word(background):
    if background == 0:
        return 0
    return sum((i >> (background - 1) & 1) << i for i in range(64))


def march_word(background, address, value):
    return background_word(background) ^ (WORD_MASK if (address & 1) ^ value else 0)


def control_fields(control):
    return {
        "sram": control >> 4 & 0xF,
        "background": control >> 8 & 7,
        "element": control >> 12 & 7,
        "address": control >> 16 & 0xFF,
        "bit": control >> 24 & 0x3F,
    }


def fail_word(sram, background, element, address, bit):
    return MBIST_VALID | sram << 4 | background << 8 | element << 12 | address << 16 | bit << 24


# configuration


class Config:
    def __init__(self):
        self.threshold = 128
        self.alpha_shift = 4
        self.lambda_shift = 10
        self.eta = 51
        self.ref_left = 0
        self.ref_right = 2
        self.omni = 0
        self.load_shift = 8

    def write(self, offset, data):
        if offset == CONFIG0:
            self.threshold = data & 0xFF
            self.alpha_shift = max(data >> 8 & 0xF, 1)
            self.lambda_shift = max(data >> 12 & 0xF, 1)
            self.eta = data >> 16 & 0xFF
            self.ref_left = data >> 24 & 3
            self.ref_right = data >> 26 & 3
            self.omni = data >> 28 & 1
        elif offset == CONFIG1:
            self.load_shift = min(data & 0x1F, 24)

    def read(self, offset):
        if offset == CONFIG0:
            return (self.threshold | self.alpha_shift << 8 | self.lambda_shift << 12
                    | self.eta << 16 | self.ref_left << 24 | self.ref_right << 26 | self.omni << 28)
        if offset == CONFIG1:
            return self.load_shift
        return 0

    def eta_scaled(self):
        return 256 if self.omni else self.eta

    def copy(self):
        other = Config()
        other.__dict__.update(self.__dict__)
        return other


# register values


class Value:
    def __init__(self, entries, exponent):
        self.entries = list(entries)
        self.exponent = exponent

    def __repr__(self):
        return f"exp {self.exponent} " + " ".join(f"{re}{im:+d}j" for re, im in self.entries)


def cmul(a, b, conj_a=False, conj_b=False):
    ar, ai = a
    br, bi = b
    if conj_a:
        ai = -ai
    if conj_b:
        bi = -bi
    return ar * br - ai * bi, ar * bi + ai * br


def flatten(entries):
    return [part for entry in entries for part in entry]


def pairs(values):
    return [(values[n], values[n + 1]) for n in range(0, len(values), 2)]


def real_scalar(value, exponent):
    (m,), e, _ = A.normalize([value], exponent, 24)
    return Value([(m, 0)], e)


class BinContext:
    pass


class Mvdr:
    def __init__(self, trace=None, matrix_rounding="stochastic"):
        self.trace = trace
        self.matrix_rounding = matrix_rounding
        self.reset()

    def reset(self):
        self.config = Config()
        self.lfsr = A.Lfsr()
        self.events = 0
        self.bins_done = 0
        self.mbist_status = 0
        self.mbist_fail = 0
        self.sram = {name: [0] * WORDS for name in SRAM_NAMES}
        self.initialization_sweep()

    def initialization_sweep(self):
        for index in range(BINS):
            self.initialize_bin(index)

    # ahb

    def ahb_write(self, address, data):
        offset, data = address & 0xFC, data & 0xFFFFFFFF
        if offset == MBIST_CONTROL:
            if data & MBIST_START:
                self.memory_test(data)
        else:
            self.config.write(offset, data)

    def ahb_read(self, address):
        offset = address & 0xFC
        if offset in (CONFIG0, CONFIG1):
            return self.config.read(offset)
        if offset == STATUS:
            return 1
        if offset == EVENTS:
            return self.events
        if offset == BINS_DONE:
            return self.bins_done
        if offset == ID:
            return ID_VALUE
        if offset == MBIST_STATUS:
            return self.mbist_status
        if offset == MBIST_FAIL:
            return self.mbist_fail
        return 0

    # memory test

    # An accepted test runs at once between two bins. It leaves the configuration, the LFSR, EVENTS and BINS as
    # they were, and the closing sweep returns every bin to its state after reset.
    def memory_test(self, control=MBIST_START):
        fields = control_fields(control)
        armed = set()
        if control & MBIST_INJECT:
            armed = set(range(len(SRAM_NAMES))) if control & MBIST_ALL else {fields["sram"]}
        injected = (fields["background"], fields["element"], fields["address"])
        failed = set()
        record = 0

        for background in range(BACKGROUNDS):
            for element, (order, operations) in enumerate(MARCH):
                addresses = range(WORDS) if order == "up" else range(WORDS - 1, -1, -1)
                for address in addresses:
                    for operation in operations:
                        word = march_word(background, address, int(operation[1]))
                        if operation[0] == "w":
                            for name in SRAM_NAMES:
                                self.sram[name][address] = word
                            continue

                        failing = []
                        for number, name in enumerate(SRAM_NAMES):
                            expected = word
                            if number in armed and (background, element, address) == injected:
                                expected ^= 1 << fields["bit"]
                            difference = self.sram[name][address] ^ expected
                            if difference:
                                failing.append((number, difference))

                        failed.update(number for number, _ in failing)
                        if failing and not record:
                            number, difference = failing[0]
                            bit = (difference & -difference).bit_length() - 1
                            record = fail_word(number, background, element, address, bit)

        self.mbist_status = MBIST_DONE | (0 if failed else MBIST_PASS)
        for number in failed:
            self.mbist_status |= 1 << (16 + number)
        self.mbist_fail = record
        self.initialization_sweep()

    # sram images

    def write_matrix(self, name, index, values):
        if name == "P":
            names, bits = ("p0", "p1", "p2"), 24
        else:
            names, bits = (name.lower() + "0", name.lower() + "1"), 16
        for half in range(2):
            word = 0
            for n in range(8):
                word |= A.to_unsigned(values[8 * half + n], bits) << (bits * n)
            for part, sram in enumerate(names):
                self.sram[sram][2 * index + half] = word >> (64 * part) & (2**64 - 1)

    def read_matrix(self, name, index):
        if name == "P":
            names, bits = ("p0", "p1", "p2"), 24
        else:
            names, bits = (name.lower() + "0", name.lower() + "1"), 16
        values = []
        for half in range(2):
            word = 0
            for part, sram in enumerate(names):
                word |= self.sram[sram][2 * index + half] << (64 * part)
            values += [A.from_unsigned(word >> (bits * n), bits) for n in range(8)]
        return values

    def write_state(self, index, v, h, m, k, exponents):
        low = 0
        for i, (re, im) in enumerate(v):
            low |= (A.to_unsigned(re, 16) | A.to_unsigned(im, 16) << 16) << (32 * i)
        high = 0
        stored = [entry for i, entry in enumerate(h) if i != m]
        for i, (re, im) in enumerate(stored):
            high |= (A.to_unsigned(re, 16) | A.to_unsigned(im, 16) << 16) << (32 * i)
        for n, exponent in enumerate(exponents):
            high |= A.to_unsigned(exponent, 8) << (96 + 8 * n)
        high |= m << 120 | k << 122
        for half, word in enumerate((low, high)):
            self.sram["s0"][2 * index + half] = word & (2**64 - 1)
            self.sram["s1"][2 * index + half] = word >> 64

    def read_state(self, index):
        low = self.sram["s0"][2 * index] | self.sram["s1"][2 * index] << 64
        high = self.sram["s0"][2 * index + 1] | self.sram["s1"][2 * index + 1] << 64
        v = [(A.from_unsigned(low >> (32 * i), 16), A.from_unsigned(low >> (32 * i + 16), 16))
             for i in range(4)]
        m = high >> 120 & 3
        stored = [(A.from_unsigned(high >> (32 * i), 16), A.from_unsigned(high >> (32 * i + 16), 16))
                  for i in range(3)]
        h = stored[:m] + [(ONE16, 0)] + stored[m:]
        exponents = [A.from_unsigned(high >> (96 + 8 * n), 8) for n in range(3)]
        return v, h, m, high >> 122 & 3, exponents

    def initialize_bin(self, index):
        self.write_matrix("RY", index, diagonal_values(INIT_DIAG_R))
        self.write_matrix("RN", index, diagonal_values(INIT_DIAG_R))
        self.write_matrix("P", index, diagonal_values(INIT_DIAG_P))
        ones = [(ONE16, 0)] * 4
        self.write_state(index, ones, ones, 0, 0, (INIT_EXP_R, INIT_EXP_R, INIT_EXP_P))

    # operands

    def constants(self, config):
        a, b, load = config.alpha_shift, config.lambda_shift, config.load_shift
        return {
            "ONE": real_scalar(1, 0),
            "ALPHA_RY": real_scalar(2**a - 1, -a),
            "ALPHA_RN": real_scalar(2**b - 1, -b),
            "LAMBDA": real_scalar(2**b - 1, -b),
            "D_BIAS": real_scalar(2**b - 1, 0),
            "C_BIAS": real_scalar(2**b - 1, -load),
            "ETA": real_scalar(config.eta_scaled(), -8),
            "ONE_MINUS_ETA": real_scalar(256 - config.eta_scaled(), -8),
        }

    def index(self, ctx, name):
        if name == "k":
            return ctx.k
        if name == "m":
            return ctx.m
        if name == "ref_left":
            return ctx.config.ref_left
        if name == "ref_right":
            return ctx.config.ref_right
        return int(name)

    def source(self, ctx, src):
        if src.name == "UNIT":
            position = self.index(ctx, src.index)
            value = Value([(1, 0) if i == position else (0, 0) for i in range(4)], 0)
        elif src.name in ctx.constants:
            value = ctx.constants[src.name]
        else:
            value = ctx.registers[src.name]
        entries = value.entries
        if src.index is not None and src.name != "UNIT":
            entries = [entries[self.index(ctx, src.index)]]
        exponent = value.exponent
        if src.shift == "-a":
            exponent -= ctx.config.alpha_shift
        elif src.shift == "-b":
            exponent -= ctx.config.lambda_shift
        elif src.shift == "load-b":
            exponent += ctx.config.load_shift - ctx.config.lambda_shift
        return entries, exponent, width(src.name)

    def matrix(self, ctx, name):
        return matrix_full(self.read_matrix(name, ctx.index)), ctx.exponents[name], width(name)

    # accumulation shared by every op

    def accumulate(self, groups, count):
        acc_exp = A.accumulator_exponent([A.term_top(e, wa, wb) for e, wa, wb, _ in groups])
        sums = []
        for n in range(count):
            re = im = 0
            for e, _, _, products in groups:
                for pr, pi in products[n]:
                    re += A.align(pr, e, acc_exp)
                    im += A.align(pi, e, acc_exp)
            assert A.fits_accumulator(re) and A.fits_accumulator(im)
            sums.append((re, im))
        return sums, acc_exp

    def finish(self, ctx, dst, sums, acc_exp):
        values, e, _ = A.normalize(flatten(sums), acc_exp, 24)
        ctx.registers[dst] = Value(pairs(values), e)

    # ops

    def op_begin(self, ctx, op):
        samples, ctx.index, presence = unpack_in(ctx.in_data)
        ctx.config = self.config.copy()
        ctx.absent = presence < ctx.config.threshold
        ctx.constants = self.constants(ctx.config)
        v, h, ctx.m, ctx.k, exponents = self.read_state(ctx.index)
        ctx.exponents = dict(zip(("RY", "RN", "P"), exponents))
        ctx.registers = {"Y": Value(samples, 0), "V": Value(v, 0), "H": Value(h, H_EXP)}
        ctx.reinit = False

    def op_update(self, ctx, op):
        full, exp_m, width_m = self.matrix(ctx, op.matrix)
        alpha, exp_alpha, width_alpha = self.source(ctx, op.a)
        groups = [(exp_alpha + exp_m, width_alpha, width_m,
                   [[cmul(alpha[0], full[i][j])] for i, j in self.entry_order()])]
        for a_src, b_src in op.terms:
            a, exp_a, width_a = self.source(ctx, a_src)
            b, exp_b, width_b = self.source(ctx, b_src)
            groups.append((exp_a + exp_b, width_a, width_b,
                           [[cmul(a[i], b[j], conj_b=True)] for i, j in self.entry_order()]))
        sums, acc_exp = self.accumulate(groups, 10)
        values = [sums[i][0] for i in range(4)]
        for re, im in sums[4:]:
            values += [re, im]
        lfsr = self.lfsr if self.matrix_rounding == "stochastic" else None
        values, e, overflow = A.normalize(values, acc_exp, width_m, A.STORED_EXP_MIN,
                                          A.STORED_EXP_MAX, lfsr)
        self.write_matrix(op.matrix, ctx.index, values)
        ctx.exponents[op.matrix] = e
        if op.check and (overflow or min(values[:4]) <= 0):
            ctx.reinit = True
        ctx.result = f"exp {e} " + " ".join(str(value) for value in values)

    @staticmethod
    def entry_order():
        return [(i, i) for i in range(4)] + list(PAIRS)

    def op_matvec(self, ctx, op):
        full, exp_m, width_m = self.matrix(ctx, op.matrix)
        x, exp_x, width_x = self.source(ctx, op.a)
        products = [[cmul(full[i][j], x[j]) for j in range(4)] for i in range(4)]
        sums, acc_exp = self.accumulate([(exp_m + exp_x, width_m, width_x, products)], 4)
        self.finish(ctx, op.dst, sums, acc_exp)

    def op_dot(self, ctx, op):
        a, exp_a, width_a = self.source(ctx, op.a)
        b, exp_b, width_b = self.source(ctx, op.b)
        groups = [(exp_a + exp_b, width_a, width_b, [[cmul(a[j], b[j], conj_a=True) for j in range(4)]])]
        if op.constant:
            constant = ctx.constants[op.constant]
            groups.append((constant.exponent, 24, width("UNIT"), [[constant.entries[0]]]))
        sums, acc_exp = self.accumulate(groups, 1)
        self.finish(ctx, op.dst, sums, acc_exp)

    def op_smul(self, ctx, op):
        a, exp_a, width_a = self.source(ctx, op.a)
        b, exp_b, width_b = self.source(ctx, op.b)
        re, im = cmul(a[0], b[0], op.a.conj, op.b.conj)
        if op.negate:
            re, im = -re, -im
        sums, acc_exp = self.accumulate([(exp_a + exp_b, width_a, width_b, [[(re, im)]])], 1)
        self.finish(ctx, op.dst, sums, acc_exp)

    def op_lincomb(self, ctx, op):
        groups = []
        for scalar_src, vector_src in op.terms:
            scalar, exp_s, width_s = self.source(ctx, scalar_src)
            vector, exp_v, width_v = self.source(ctx, vector_src)
            groups.append((exp_s + exp_v, width_s, width_v,
                           [[cmul(scalar[0], vector[i], scalar_src.conj)] for i in range(4)]))
        sums, acc_exp = self.accumulate(groups, 4)
        self.finish(ctx, op.dst, sums, acc_exp)

    def op_recip(self, ctx, op):
        x, exp_x, _ = self.source(ctx, op.a)
        m, e, positive = A.reciprocal(x[0][0], exp_x)
        if op.check and not positive:
            ctx.reinit = True
        ctx.registers[op.dst] = Value([(m, 0)], e)

    def op_argmax(self, ctx, op):
        x, _, _ = self.source(ctx, op.a)
        power = [re * re + im * im for re, im in x]
        ctx.m = power.index(max(power))

    def op_vnorm(self, ctx, op):
        x, _, _ = self.source(ctx, op.a)
        values, _, _ = A.normalize(flatten(x), 0, 16, -64, 64)
        if not any(values):
            values = [ONE16, 0] * 4
        ctx.registers["V"] = Value(pairs(values), 0)

    def op_hset(self, ctx, op):
        x, exp_x, _ = self.source(ctx, op.a)
        h = [(A.to_q2_14(re, exp_x), A.to_q2_14(im, exp_x)) for re, im in x]
        h[ctx.m] = (ONE16, 0)
        ctx.registers["H"] = Value(h, H_EXP)

    def op_check(self, ctx, op):
        if not ctx.reinit:
            return
        self.initialize_bin(ctx.index)
        v, h, ctx.m, ctx.k, exponents = self.read_state(ctx.index)
        ctx.exponents = dict(zip(("RY", "RN", "P"), exponents))
        ctx.registers["V"] = Value(v, 0)
        ctx.registers["H"] = Value(h, H_EXP)
        self.events = (self.events + 1) & 0xFFFF

    def op_output(self, ctx, op):
        y, exp_y, width_y = self.source(ctx, Source("Y"))
        result = []
        for name in ("WL", "WR"):
            w = ctx.registers[name]
            products = [[cmul(w.entries[j], y[j], conj_a=True) for j in range(4)]]
            sums, acc_exp = self.accumulate([(w.exponent + exp_y, 24, width_y, products)], 1)
            re, im = sums[0]
            result.append((A.output_sample(re, acc_exp), A.output_sample(im, acc_exp)))
        ctx.out_data = pack_out(result[0], result[1], ctx.index)

    def op_store(self, ctx, op):
        k = ctx.k
        if ctx.absent and not ctx.reinit:
            k = (k + 1) & 3
        exponents = (ctx.exponents["RY"], ctx.exponents["RN"], ctx.exponents["P"])
        self.write_state(ctx.index, ctx.registers["V"].entries, ctx.registers["H"].entries,
                         ctx.m, k, exponents)
        self.bins_done = (self.bins_done + 1) & 0xFFFFFF

    # bins

    def process(self, in_data):
        ctx = BinContext()
        ctx.in_data = in_data
        ctx.absent = False
        for number, op in enumerate(BIN_PROGRAM):
            if op.when == "absent" and not ctx.absent:
                continue
            if op.when == "present" and ctx.absent:
                continue
            ctx.result = None
            getattr(self, "op_" + op.code.lower())(ctx, op)
            if self.trace:
                self.print_trace(ctx, number, op)
        return ctx.out_data

    def print_trace(self, ctx, number, op):
        if op.code == "UPDATE":
            shown = f"{op.matrix} {ctx.result}"
        elif op.dst:
            shown = f"{op.dst} {ctx.registers[op.dst]}"
        elif op.code == "VNORM":
            shown = f"V {ctx.registers['V']}"
        elif op.code == "HSET":
            shown = f"H m {ctx.m} {ctx.registers['H']}"
        elif op.code == "ARGMAX":
            shown = f"m {ctx.m}"
        elif op.code == "BEGIN":
            shown = f"bin {ctx.index} absent {int(ctx.absent)} k {ctx.k} m {ctx.m} exponents {ctx.exponents}"
        elif op.code == "CHECK":
            shown = f"reinit {int(ctx.reinit)} events {self.events}"
        elif op.code == "OUTPUT":
            shown = f"out {ctx.out_data:018x}"
        else:
            shown = f"lfsr {self.lfsr.state:08x} bins {self.bins_done}"
        print(f"{number:2d} {op.code:7s} {shown}", file=self.trace)

    def run(self, in_words, writes=()):
        pending = sorted(writes, key=lambda write: write[0])
        outputs = []
        position = 0
        for number, word in enumerate(in_words):
            while position < len(pending) and pending[position][0] <= number:
                self.ahb_write(pending[position][1], pending[position][2])
                position += 1
            outputs.append(self.process(word))
        for _, address, data in pending[position:]:
            self.ahb_write(address, data)
        return outputs


def read_hex(path):
    return [int(line, 16) for line in pathlib.Path(path).read_text().split()]


def read_writes(path):
    writes = []
    for word in read_hex(path):
        if word == 2**96 - 1:
            break
        writes.append((word >> 64, word >> 32 & 0xFFFFFFFF, word & 0xFFFFFFFF))
    return writes


def main():
    parser = argparse.ArgumentParser(description="run a case of tests/cases and trace its ops")
    parser.add_argument("case", help="case name in tests/cases, or a path without .in.hex")
    parser.add_argument("--first", type=int, default=0, help="first bin to trace")
    parser.add_argument("--last", type=int, default=-1, help="last bin to trace (-1 for none)")
    args = parser.parse_args()
    stem = pathlib.Path(args.case)
    if not stem.parent.name:
        stem = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / args.case
    words = read_hex(f"{stem}.in.hex")
    writes = read_writes(f"{stem}.cfg.hex")
    test_file = pathlib.Path(f"{stem}.test.hex")
    if test_file.exists():
        writes += [(number, MBIST_CONTROL, MBIST_START) for number in read_hex(test_file)]
    model = Mvdr()
    for number, word in enumerate(words):
        model.trace = sys.stdout if args.first <= number <= args.last else None
        for _, address, data in (write for write in writes if write[0] == number):
            model.ahb_write(address, data)
        print(f"bin {number} out {model.process(word):018x}")
    print(f"events {model.events:08x}")


if __name__ == "__main__":
    main()
