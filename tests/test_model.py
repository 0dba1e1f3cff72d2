import filecmp
import pathlib
import random
import sys
from fractions import Fraction

import numpy as np

MODEL = pathlib.Path(__file__).resolve().parents[1] / "model"
sys.path.insert(0, str(MODEL))

import arith as A  # noqa: E402
import float_model as F  # noqa: E402
import gen_cases as G  # noqa: E402
import mvdr_model as M  # noqa: E402


def gf2_power_of_x(exponent, polynomial):
    result, base = 1, 2
    while exponent:
        if exponent & 1:
            result = gf2_multiply(result, base, polynomial)
        base = gf2_multiply(base, base, polynomial)
        exponent >>= 1
    return result


def gf2_multiply(a, b, polynomial):
    result = 0
    while b:
        if b & 1:
            result ^= a
        b >>= 1
        a <<= 1
        if a >> 32 & 1:
            a ^= polynomial
    return result


def test_lfsr_maximal_length():
    polynomial = A.LFSR_MASK << 1 | 1
    period = 2**32 - 1
    assert gf2_power_of_x(period, polynomial) == 1
    for factor in (3, 5, 17, 257, 65537):
        assert gf2_power_of_x(period // factor, polynomial) != 1


def step_matrix_power(exponent):
    columns = []
    for bit in range(32):
        lfsr = A.Lfsr(1 << bit)
        columns.append(lfsr.step())

    def apply(matrix, vector):
        result = 0
        for bit in range(32):
            if vector >> bit & 1:
                result ^= matrix[bit]
        return result

    result = [1 << bit for bit in range(32)]
    while exponent:
        if exponent & 1:
            result = [apply(columns, column) for column in result]
        columns = [apply(columns, column) for column in columns]
        exponent >>= 1
    return result


def test_lfsr_step_has_full_period():
    identity = [1 << bit for bit in range(32)]
    period = 2**32 - 1
    assert step_matrix_power(period) == identity
    for factor in (3, 5, 17, 257, 65537):
        assert step_matrix_power(period // factor) != identity


def test_lfsr_first_steps():
    lfsr = A.Lfsr()
    words = [lfsr.step() for _ in range(3)]
    assert words[0] == A.LFSR_SEED >> 1 ^ (A.LFSR_MASK if A.LFSR_SEED & 1 else 0)
    assert len(set(words)) == 3


def test_reciprocal_accuracy():
    rng = random.Random(7)
    for _ in range(20000):
        mantissa = rng.randint(1, 2**23 - 1)
        exponent = rng.randint(-100, 100)
        m, e, positive = A.reciprocal(mantissa, exponent)
        assert positive and 2**22 <= m < 2**23
        error = Fraction(m * mantissa) * Fraction(2) ** (e + exponent) - 1
        assert -4 * Fraction(1, 2**23) <= error <= 0
    assert A.reciprocal(0, 0) == (0, A.REG_EXP_MIN, False)
    assert A.reciprocal(-5, 3)[2] is False


def test_normalize_rounding_and_saturation():
    assert A.normalize([3, -3], 0, 2) == ([1, -1], 1, False)
    assert A.normalize([2**24 - 1], 0, 16) == ([2**15 - 1], 9, False)
    assert A.normalize([-(2**24)], 0, 16) == ([-(2**15)], 9, False)
    assert A.normalize([0, 0], 0, 24)[0] == [0, 0]
    assert A.normalize([1], -127, 16, A.STORED_EXP_MIN, A.STORED_EXP_MAX) == ([2], -128, False)
    assert A.normalize([2**20], 120, 16, A.STORED_EXP_MIN, A.STORED_EXP_MAX) == ([2**14], 126, False)
    assert A.normalize([2**23], 120, 16, A.STORED_EXP_MIN, A.STORED_EXP_MAX) == ([2**15 - 1], 127, True)


def test_stochastic_rounding_unbiased():
    lfsr = A.Lfsr()
    value = 0x12345
    rounded = [A.shift_stochastic(value, 8, lfsr.step()) for _ in range(20000)]
    assert abs(np.mean(rounded) - value / 256) < 0.02


def test_word_maps_round_trip():
    model = M.Mvdr()
    values = [random.Random(n).randint(-(2**23), 2**23 - 1) for n in range(16)]
    model.write_matrix("P", 5, values)
    assert model.read_matrix("P", 5) == values
    short = [value >> 8 for value in values]
    model.write_matrix("RN", 5, short)
    assert model.read_matrix("RN", 5) == short
    v = [(1, -2), (3, -4), (-32768, 32767), (0, 7)]
    h = [(100, -100), (200, 0), (16384, 0), (-5, 5)]
    model.write_state(5, v, h, 2, 3, (-6, 17, -128))
    assert model.read_state(5) == (v, h, 2, 3, [-6, 17, -128])


def test_initial_state():
    model = M.Mvdr()
    assert model.read_matrix("RY", 127) == [2**14] * 4 + [0] * 12
    assert model.read_matrix("P", 0) == [2**22] * 4 + [0] * 12
    assert model.read_state(64) == ([(2**14, 0)] * 4, [(2**14, 0)] * 4, 0, 0, [-6, -6, -30])


def test_register_range_rules():
    model = M.Mvdr()
    model.ahb_write(M.CONFIG0, 0)
    assert model.ahb_read(M.CONFIG0) == 1 << 8 | 1 << 12
    model.ahb_write(M.CONFIG1, 31)
    assert model.ahb_read(M.CONFIG1) == 24
    model.ahb_write(M.CONFIG0, 0xFFFFFFFF)
    assert model.ahb_read(M.CONFIG0) == 0x1FFFFFFF
    assert model.ahb_read(M.ID) == 0x4D560004


def test_omni_register():
    model = M.Mvdr()
    assert model.ahb_read(M.CONFIG0) == 0x0833A480
    assert model.ahb_read(M.ID) >> 16 == 0x4D56 and model.ahb_read(M.ID) & 0xFFFF >= 3
    model.ahb_write(M.CONFIG0, 0x10C8A480)
    assert model.ahb_read(M.CONFIG0) == 0x10C8A480
    assert model.config.eta == 200 and model.config.omni == 1
    model.ahb_write(M.CONFIG0, 0xE0C8A480)
    assert model.ahb_read(M.CONFIG0) == 0x00C8A480
    model.reset()
    assert model.ahb_read(M.CONFIG0) >> 28 & 1 == 0


def test_omni_constants():
    model = M.Mvdr()
    model.ahb_write(M.CONFIG0, G.config0(eta=17, omni=1))
    constants = model.constants(model.config)
    assert (constants["ETA"].entries, constants["ETA"].exponent) == ([(2**22, 0)], -22)
    assert (constants["ONE_MINUS_ETA"].entries, constants["ONE_MINUS_ETA"].exponent) == ([(0, 0)], -31)


def test_omni_output_is_reference_sample():
    words, _ = G.case_omni()
    outputs, _ = G.set_outputs(words)
    full_scale = 0
    for value, results in zip(G.OMNI_SETS, outputs):
        if not value >> 28 & 1:
            continue
        left_ref, right_ref = value >> 24 & 3, value >> 26 & 3
        for word, out in zip(words, results):
            samples, index, _ = M.unpack_in(word)
            left, right, out_index = M.unpack_out(out)
            assert (left, right, out_index) == (samples[left_ref], samples[right_ref], index)
            full_scale += -32768 in left + right
    assert full_scale > 0


def test_omni_keeps_adapting():
    words, writes = G.case_workload()
    words = words[:192]
    plain, omni = M.Mvdr(), M.Mvdr()
    omni.ahb_write(M.CONFIG0, G.config0(omni=1))
    for word in words:
        plain.process(word)
        omni.process(word)
    assert omni.sram == plain.sram
    assert (omni.lfsr.state, omni.events, omni.bins_done) == (plain.lfsr.state, plain.events, plain.bins_done)


def test_omni_applies_at_bin_start():
    words, _ = G.case_omni()
    words = words[:96]
    outputs, _ = G.set_outputs(words)
    rng = random.Random(11)
    for _ in range(20):
        model = M.Mvdr()
        chosen = [0]
        got = []
        for number, word in enumerate(words):
            if rng.random() < 0.2:
                chosen.append(rng.randrange(len(G.OMNI_SETS)))
                model.ahb_write(M.CONFIG0, G.OMNI_SETS[chosen[-1]])
            got.append(model.process(word))
            assert got[-1] == outputs[chosen[-1]][number]


def test_float_model_omni():
    floating = F.FloatMvdr(F.Config(omni=1, eta=3, ref_left=1, ref_right=3))
    y = [complex(100, -7), complex(-3, 40), complex(5, 5), complex(-32768, 32767)]
    for index in range(4):
        left, right = floating.process(y, index, 200)
        assert abs(left - y[1]) < 1e-6 and abs(right - y[3]) < 1e-6


def test_fixed_point_tracks_float():
    words, writes = G.case_workload()
    fixed, floating = M.Mvdr(), F.FloatMvdr()
    error = power = 0.0
    for word in words[:256]:
        left, right, _ = M.unpack_out(fixed.process(word))
        samples, index, presence = M.unpack_in(word)
        expected = floating.process([complex(*s) for s in samples], index, presence)
        for got, want in zip((left, right), expected):
            error += abs(complex(*got) - want) ** 2
            power += abs(want) ** 2
    assert 10 * np.log10(power / error) > 50


def test_reinit_counts_events():
    words, writes = G.case_reinit()
    model = M.Mvdr()
    model.run(words, writes)
    assert model.events > 0
    assert model.bins_done == len(words)


def memory_state(model):
    return {name: list(words) for name, words in model.sram.items()}


def control_word(sram=0, background=0, element=0, address=0, bit=0, inject=True, every=False):
    return (M.MBIST_START | inject * M.MBIST_INJECT | every * M.MBIST_ALL | sram << 4 | background << 8
            | element << 12 | address << 16 | bit << 24)


def test_memory_test_restores_initial_state():
    words, writes = G.case_reinit()
    model = M.Mvdr()
    model.run(words, writes)
    config = model.config.read(M.CONFIG0), model.config.read(M.CONFIG1)
    lfsr, events, bins_done = model.lfsr.state, model.events, model.bins_done
    assert memory_state(model) != memory_state(M.Mvdr()) and events > 0

    model.ahb_write(M.MBIST_CONTROL, M.MBIST_START)
    assert memory_state(model) == memory_state(M.Mvdr())
    assert (model.config.read(M.CONFIG0), model.config.read(M.CONFIG1)) == config
    assert (model.lfsr.state, model.events, model.bins_done) == (lfsr, events, bins_done)
    assert model.ahb_read(M.EVENTS) == events and model.ahb_read(M.BINS_DONE) == bins_done


def test_rounding_continues_after_memory_test():
    words, writes = G.case_mbist()
    first, second = words[:G.MBIST_BINS_BEFORE], words[G.MBIST_BINS_BEFORE:]
    tested, swept = M.Mvdr(), M.Mvdr()
    tested.run(first, writes)
    swept.run(first, writes)
    steps = tested.lfsr.steps

    tested.ahb_write(M.MBIST_CONTROL, M.MBIST_START)
    swept.sram = memory_state(M.Mvdr())
    assert tested.lfsr.steps == steps
    assert tested.run(second) == swept.run(second)


def test_mbist_case_depends_on_what_the_test_keeps():
    words, writes = G.case_mbist()
    first, second = words[:G.MBIST_BINS_BEFORE], words[G.MBIST_BINS_BEFORE:]
    outputs = M.Mvdr().run(words, G.with_memory_test(writes))
    assert outputs[:G.MBIST_BINS_BEFORE] == M.Mvdr().run(first, writes)

    def after(change):
        model = M.Mvdr()
        model.run(first, writes)
        model.ahb_write(M.MBIST_CONTROL, M.MBIST_START)
        change(model)
        return model.run(second)

    def restart_rounding(model):
        model.lfsr = A.Lfsr()

    def reset_config(model):
        model.config = M.Config()

    def lose_first_sweep_write(model):
        for name in M.SRAM_NAMES:
            model.sram[name][0] = M.march_word(M.BACKGROUNDS - 1, 0, 0)

    assert after(lambda model: None) == outputs[G.MBIST_BINS_BEFORE:]
    variants = {
        "no test": M.Mvdr().run(words, writes)[G.MBIST_BINS_BEFORE:],
        "rounding restarted": after(restart_rounding),
        "configuration reset": after(reset_config),
        "first sweep write lost": after(lose_first_sweep_write),
    }
    differing = {name: sum(got != want for got, want in zip(variant, outputs[G.MBIST_BINS_BEFORE:]))
                 for name, variant in variants.items()}
    assert min(differing.values()) > 0, differing
    assert differing["rounding restarted"] >= 20, differing


def test_memory_test_registers():
    model = M.Mvdr()
    assert model.ahb_read(M.ID) == 0x4D560004
    for offset in (M.MBIST_CONTROL, M.MBIST_STATUS, M.MBIST_FAIL):
        assert model.ahb_read(offset) == 0

    for data in (0, control_word(sram=2, bit=7, inject=True) & ~M.MBIST_START, 0xFFFFFFFE):
        model.ahb_write(M.MBIST_CONTROL, data)
        assert model.ahb_read(M.MBIST_STATUS) == 0 and model.ahb_read(M.MBIST_FAIL) == 0

    model.ahb_write(M.MBIST_CONTROL, control_word(sram=4, element=2, address=9, bit=3))
    assert model.ahb_read(M.MBIST_STATUS) == M.MBIST_DONE | 1 << 20
    model.ahb_write(M.MBIST_CONTROL, M.MBIST_START)
    assert model.ahb_read(M.MBIST_CONTROL) == 0
    assert model.ahb_read(M.MBIST_STATUS) == 0x6 and model.ahb_read(M.MBIST_FAIL) == 0
    assert model.ahb_read(M.MBIST_STATUS) & M.MBIST_BUSY == 0
    assert model.ahb_read(M.MBIST_FAIL + 4) == 0

    model.reset()
    assert model.ahb_read(M.MBIST_STATUS) == 0 and model.ahb_read(M.MBIST_FAIL) == 0


# An injected bit fails exactly one read of each injected SRAM when its background, element and address name a
# read, and the record takes the lowest such SRAM with the injected fields.
def expected_result(control):
    fields = M.control_fields(control)
    if not control & M.MBIST_INJECT or fields["background"] > 6 or not 1 <= fields["element"] <= 5:
        return M.MBIST_DONE | M.MBIST_PASS, 0
    srams = list(range(9)) if control & M.MBIST_ALL else [fields["sram"]] if fields["sram"] <= 8 else []
    if not srams:
        return M.MBIST_DONE | M.MBIST_PASS, 0
    status = M.MBIST_DONE | sum(1 << (16 + sram) for sram in srams)
    record = M.MBIST_VALID | control & 0x3F_FF_77_F0
    if control & M.MBIST_ALL:
        record &= ~0xF0
    return status, record


def test_inject_record():
    rng = random.Random(23)
    controls = [control_word(sram=sram, background=sram % 7, element=1 + sram % 5, address=17 * sram,
                             bit=7 * sram) for sram in range(16)]
    controls += [control_word(sram=sram, every=True, background=6, element=3, address=255, bit=63)
                 for sram in (0, 5, 9, 15)]
    controls += [control_word(sram=1, background=7, element=2), control_word(sram=1, element=0),
                 control_word(sram=1, element=6, address=3), control_word(sram=1, element=7),
                 control_word(sram=3, element=4, bit=5, inject=False)]
    controls += [rng.getrandbits(32) | M.MBIST_START for _ in range(12)]
    model = M.Mvdr()
    for control in controls:
        model.ahb_write(M.MBIST_CONTROL, control)
        assert (model.ahb_read(M.MBIST_STATUS), model.ahb_read(M.MBIST_FAIL)) == expected_result(control)
        assert memory_state(model) == memory_state(M.Mvdr())
    records = [expected_result(control)[1] for control in controls]
    assert {record >> 4 & 0xF for record in records if record} == set(range(9))


def test_march_words():
    patterns = [0, 0xAAAAAAAAAAAAAAAA, 0xCCCCCCCCCCCCCCCC, 0xF0F0F0F0F0F0F0F0, 0xFF00FF00FF00FF00,
                0xFFFF0000FFFF0000, 0xFFFFFFFF00000000]
    assert [M.background_word(background) for background in range(M.BACKGROUNDS)] == patterns
    assert M.march_word(3, 6, 0) == patterns[3] and M.march_word(3, 6, 1) == patterns[3] ^ M.WORD_MASK
    assert M.march_word(3, 7, 0) == patterns[3] ^ M.WORD_MASK and M.march_word(3, 7, 1) == patterns[3]
    operations = sum(len(steps) for _, steps in M.MARCH) * M.WORDS * M.BACKGROUNDS
    assert operations == 17920
    assert [order for order, _ in M.MARCH] == ["up", "up", "up", "down", "down", "up"]


class StuckAtOne(list):
    def __init__(self, words, address, bits):
        super().__init__(words)
        self.address = address
        self.bits = bits

    def __setitem__(self, address, word):
        if address == self.address:
            word |= self.bits
        super().__setitem__(address, word)


def test_stuck_bits_are_recorded():
    model = M.Mvdr()
    model.sram["rn0"] = StuckAtOne(model.sram["rn0"], 6, 1 << 60 | 1 << 12)
    model.sram["ry1"] = StuckAtOne(model.sram["ry1"], 6, 1 << 9)
    model.ahb_write(M.MBIST_CONTROL, M.MBIST_START)
    assert model.ahb_read(M.MBIST_STATUS) == M.MBIST_DONE | 1 << (16 + 3) | 1 << (16 + 6)
    assert model.ahb_read(M.MBIST_FAIL) == M.fail_word(3, 0, 1, 6, 12)


def differing_files(left, right):
    names = sorted(path.name for path in pathlib.Path(left).iterdir() if path.suffix == ".hex")
    other = sorted(path.name for path in pathlib.Path(right).iterdir() if path.suffix == ".hex")
    match, mismatch, errors = filecmp.cmpfiles(left, right, sorted(set(names) | set(other)), shallow=False)
    return mismatch + errors


def test_case_comparison_detects_a_change(tmp_path):
    (tmp_path / "a").mkdir()
    (tmp_path / "b").mkdir()
    (tmp_path / "a" / "x.in.hex").write_text("00\n")
    (tmp_path / "b" / "x.in.hex").write_text("01\n")
    (tmp_path / "a" / "y.in.hex").write_text("00\n")
    assert differing_files(tmp_path / "a", tmp_path / "b") == ["x.in.hex", "y.in.hex"]


def test_committed_cases_are_current(tmp_path):
    G.generate(tmp_path)
    assert differing_files(G.CASES_DIR, tmp_path) == []
