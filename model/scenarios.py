#!/usr/bin/env python3
import argparse
import multiprocessing
import time

import numpy as np

import float_model as F
import gen_cases as G
import mvdr_model as M
from program import BIN_PROGRAM

LOCAL = (0, 1)


def fixed_config(**fields):
    model = M.Mvdr()
    model.config.__dict__.update(fields)
    return model


def float_config(**fields):
    return F.FloatMvdr(F.Config(**fields))


def fixed_matrix(model, name, index):
    values = model.read_matrix(name, index)
    exponent = model.read_state(index)[4][("RY", "RN", "P").index(name)]
    full = M.matrix_full(values)
    return np.array([[complex(*entry) for entry in row] for row in full]) * 2.0**exponent


def snr_db(reference, error):
    error_power = np.sum(np.abs(error) ** 2)
    if error_power == 0:
        return np.inf
    return 10 * np.log10(np.sum(np.abs(reference) ** 2) / error_power)


class Pair:
    def __init__(self, fields, matrix_rounding="stochastic", h_always=False):
        self.fixed = fixed_config(**fields)
        self.fixed.matrix_rounding = matrix_rounding
        self.floating = float_config(**fields)
        self.floating.h_always = h_always
        self.fixed_out = []
        self.float_out = []
        self.inputs = []

    def step(self, y, index, presence):
        word = G.bin_word(y, index, presence)
        samples, _, _ = M.unpack_in(word)
        left, right, _ = M.unpack_out(self.fixed.process(word))
        self.fixed_out.append((complex(*left), complex(*right)))
        self.float_out.append(self.floating.process([complex(*s) for s in samples], index, presence))
        self.inputs.append([complex(*s) for s in samples])

    def tracking(self, start, stop, side):
        fixed = np.array([out[side] for out in self.fixed_out[start:stop]])
        floating = np.array([out[side] for out in self.float_out[start:stop]])
        return snr_db(floating, fixed - floating)

    def level(self, start, stop, side, which="fixed"):
        outputs = self.fixed_out if which == "fixed" else self.float_out
        return np.mean([abs(out[side]) ** 2 for out in outputs[start:stop]])


def db(x):
    return 10 * np.log10(x)


# O2/L1: far link down at b = 8


def scenario_linkdown(variant):
    rng = np.random.default_rng(201)
    index = 8
    pair = Pair({"lambda_shift": 8})
    phases = ((variant, 1000, "noise"), (variant, 20000, variant), (variant, 2000, "noise"))
    minimum_local = 2**23
    start = 0
    bounds = []
    for _, count, kind in phases:
        for _ in range(count):
            y = G.noise(rng, 900.0)
            if kind == "down":
                y[2:] = 0
            elif kind == "repeat":
                y[3] = y[2]
            elif kind == "zero":
                y[:] = 0
            pair.step(y, index, 0)
            if kind != "noise":
                values = pair.fixed.read_matrix("P", index)
                minimum_local = min(minimum_local, values[0], values[1])
        if kind != "noise":
            exact = pair.floating.state[index].p
            deviation = np.linalg.norm(fixed_matrix(pair.fixed, "P", index) - exact) / np.linalg.norm(exact)
        bounds.append((start, start + count))
        start += count
    down, after = bounds[1], bounds[2]
    rows = [(f"O2/L1 {variant}: tracking during, left/right (dB)",
             f"{pair.tracking(*down, 0):.1f} / {pair.tracking(*down, 1):.1f}"),
            (f"O2/L1 {variant}: tracking in the last 1,000 bins after, left/right (dB)",
             f"{pair.tracking(after[1] - 1000, after[1], 0):.1f} / {pair.tracking(after[1] - 1000, after[1], 1):.1f}"),
            (f"O2/L1 {variant}: smallest P00, P11 mantissa during", f"{minimum_local}"),
            (f"O2/L1 {variant}: relative deviation of P from the float P at the end", f"{deviation:.1e}"),
            (f"O2/L1 {variant}: re-initializations", f"{pair.fixed.events}")]
    return rows


# O3: talker ahead, then a pause with a noise source at 90 degrees


def scenario_pause():
    rows = []
    index = 20
    results = {}
    for label, h_always in (("kept h", False), ("h from v every bin", True)):
        rng = np.random.default_rng(202)
        pair = Pair({}, h_always=h_always)
        changed = 0
        for n in range(6000):
            y = G.noise(rng, 300.0)
            if n < 3000:
                y = y + G.transfer(index, 0.0) * G.noise(rng, 3000.0, 1)[0]
                presence = 230
            else:
                y = y + G.transfer(index, 90.0) * G.noise(rng, 2500.0, 1)[0]
                presence = 20
            before = pair.fixed.sram["s0"][2 * index + 1], pair.fixed.sram["s1"][2 * index + 1]
            pair.step(y, index, presence)
            after = pair.fixed.sram["s0"][2 * index + 1], pair.fixed.sram["s1"][2 * index + 1]
            if presence < 128 and (before[0] ^ after[0] or (before[1] ^ after[1]) & 0xFFFFFFFF):
                changed += 1
        reference = np.mean([abs(x[0]) ** 2 for x in pair.inputs[5000:6000]])
        results[label] = (db(pair.level(5000, 6000, 0, "fixed") / reference),
                          db(pair.level(5000, 6000, 0, "float") / reference),
                          pair.tracking(3000, 6000, 0), changed)
    fixed, floating, tracking, changed = results["kept h"]
    rows.append(("O3: left output over input at microphone 0 in the last 1,000 pause bins, fixed/float (dB)",
                 f"{fixed:.1f} / {floating:.1f}"))
    rows.append(("O3: the same with h taken from v in every bin, float (dB)",
                 f"{results['h from v every bin'][1]:.1f}"))
    rows.append(("O3: tracking in the pause, left (dB)", f"{tracking:.1f}"))
    rows.append(("O3: speech-absent bins that changed h in the state SRAM", f"{changed}"))
    return rows


# O4/L2: coherent target, long silence at a = 4, target again


def scenario_coherent():
    rng = np.random.default_rng(203)
    index = 30
    target = G.transfer(index, 20.0)
    pair = Pair({"alpha_shift": 4})
    ry_exponents = []
    ones = 0
    for n in range(6200):
        if n < 200 or n >= 5200:
            y = target * G.noise(rng, 3000.0, 1)[0] + G.noise(rng, 3000.0 / np.sqrt(10))
            presence = 230
        else:
            y = np.zeros(4)
            presence = 0
        pair.step(y, index, presence)
        v, _, _, _, exponents = pair.fixed.read_state(index)
        ry_exponents.append(exponents[0])
        if 200 <= n < 5200 and v == [(M.ONE16, 0)] * 4:
            ones += 1
    return [("O4/L2: tracking over the first 200 bins, left/right (dB)",
             f"{pair.tracking(0, 200, 0):.1f} / {pair.tracking(0, 200, 1):.1f}"),
            ("O4/L2: Ry exponent, smallest and largest", f"{min(ry_exponents)} / {max(ry_exponents)}"),
            ("O4/L2: silent bins that ended with v replaced by all ones", f"{ones}"),
            ("O4/L2: tracking over the last 500 bins after the silence, left/right (dB)",
             f"{pair.tracking(5700, 6200, 0):.1f} / {pair.tracking(5700, 6200, 1):.1f}"),
            ("O4/L2: re-initializations", f"{pair.fixed.events}")]


# L3: b = 12, one microphone 18 dB down


def scenario_rounding(rounding):
    rng = np.random.default_rng(204)
    index = 40
    gains = np.array([1.0, 1.0, 10 ** (-18 / 20), 1.0])
    pair = Pair({"lambda_shift": 12}, matrix_rounding=rounding)
    ratios = []
    inverse_errors = []
    for n in range(50000):
        pair.step(gains * G.noise(rng, 1500.0), index, 0)
        if n >= 40000 and n % 100 == 0:
            rn = fixed_matrix(pair.fixed, "RN", index)
            p = fixed_matrix(pair.fixed, "P", index)
            state = pair.floating.state[index]
            ratios.append(rn[2, 2].real / state.rn[2, 2].real)
            inverse_errors.append(np.linalg.norm(p @ state.rn - np.eye(4)))
    return [(f"L3 {rounding}: Rn22 fixed over float, mean of the last 10,000 bins (dB)",
             f"{db(np.mean(ratios)):+.2f}"),
            (f"L3 {rounding}: norm of P Rn - I, mean of the last 10,000 bins",
             f"{np.mean(inverse_errors):.4f}"),
            (f"L3 {rounding}: tracking over the last 10,000 bins, left/right (dB)",
             f"{pair.tracking(40000, 50000, 0):.1f} / {pair.tracking(40000, 50000, 1):.1f}")]


# case 1: noise only after reset


def scenario_rightear(eta):
    rng = np.random.default_rng(205)
    pair = Pair({"eta": eta})
    for _ in range(20):
        for index in range(128):
            pair.step(G.noise(rng, 1000.0), index, 30)
    fixed = db(pair.level(0, 2560, 0) / pair.level(0, 2560, 1))
    floating = db(pair.level(0, 2560, 0, "float") / pair.level(0, 2560, 1, "float"))
    return [(f"case 1, ETA {eta}: left over right output level, fixed/float (dB)",
             f"{fixed:+.2f} / {floating:+.2f}")]


# case 2: long link loss with a falling noise level


def scenario_linkloss():
    rng = np.random.default_rng(206)
    index = 60
    pair = Pair({"lambda_shift": 12, "ref_right": 1})
    loud = np.sqrt(2**13 * 64)
    minimum_local = 2**23
    ratios = {}
    for n in range(65000):
        level = loud if n < 30000 or n >= 60000 else loud / 10
        y = G.noise(rng, level)
        if n < 60000:
            y[2:] = 0
        pair.step(y, index, 0)
        if n < 60000:
            values = pair.fixed.read_matrix("P", index)
            minimum_local = min(minimum_local, values[0], values[1])
        if n in (29999, 59999, 64999):
            p = fixed_matrix(pair.fixed, "P", index)
            exact = np.linalg.inv(pair.floating.state[index].rn)
            ratios[n] = db(p[0, 0].real / exact[0, 0].real)
    return [("case 2: P00 fixed over float Rn^-1 at the end of loud / quiet / link back (dB)",
             " / ".join(f"{ratios[n]:+.2f}" for n in (29999, 59999, 64999))),
            ("case 2: smallest P00, P11 mantissa while the link is down", f"{minimum_local}"),
            ("case 2: tracking in the quiet part, left/right (dB)",
             f"{pair.tracking(50000, 60000, 0):.1f} / {pair.tracking(50000, 60000, 1):.1f}"),
            ("case 2: output level in the quiet part, left (dB over 1 LSB squared)",
             f"{db(pair.level(50000, 60000, 0)):.1f}"),
            ("case 2: re-initializations", f"{pair.fixed.events}")]


# case 3: left reference on the dead far pair


def scenario_deadref():
    rng = np.random.default_rng(207)
    index = 50
    target = G.transfer(index, 10.0)
    pair = Pair({"ref_left": 2, "ref_right": 0})
    indices = set()
    for n in range(3000):
        speech = (n // 100) % 2 == 1
        y = G.noise(rng, 500.0) + speech * target * G.noise(rng, 3000.0, 1)[0]
        y[2:] = 0
        pair.step(y, index, 230 if speech else 20)
        indices.add(pair.fixed.read_state(index)[2])
    return [("case 3: tracking of the local (right) output (dB)", f"{pair.tracking(0, 3000, 1):.1f}"),
            ("case 3: indices m of the largest h entry seen", " ".join(str(m) for m in sorted(indices))),
            ("case 3: re-initializations", f"{pair.fixed.events}")]


# case 4: products per bin


def products(op):
    if op.code == "UPDATE":
        return 10 * (1 + len(op.terms))
    if op.code == "MATVEC":
        return 16
    if op.code == "DOT":
        return 4 + (op.constant is not None)
    if op.code == "SMUL":
        return 1
    if op.code == "LINCOMB":
        return 4 * len(op.terms)
    if op.code == "OUTPUT":
        return 8
    return 0


def scenario_program():
    rows = []
    for label, skip in (("speech-absent", "present"), ("speech-present", "absent")):
        ops = [op for op in BIN_PROGRAM if op.when != skip]
        count = sum(products(op) for op in ops)
        recips = sum(op.code == "RECIP" for op in ops)
        rows.append((f"case 4: {label} bin, ops / complex products / reciprocals",
                     f"{len(ops)} / {count} / {recips}"))
    return rows


def scenario_workload():
    rng = np.random.default_rng(208)
    pair = Pair({})
    for _ in range(20):
        for index in range(128):
            speech = rng.random() < 0.5
            y = G.noise(rng, 600.0 / np.sqrt(1 + index / 16))
            if speech:
                y = y + G.transfer(index, 0.0) * G.noise(rng, 3000.0, 1)[0]
            pair.step(y, index, G.presence_value(rng, speech))
    return [("workload, 20 frames: tracking left/right (dB)",
             f"{pair.tracking(0, 2560, 0):.1f} / {pair.tracking(0, 2560, 1):.1f}")]


# bench cases


def scenario_cases():
    rows = []
    for name, make in G.CASES.items():
        words, writes = make()
        fixed, floating = M.Mvdr(), F.FloatMvdr()
        fixed_out, float_out = [], []
        for number, word in enumerate(words):
            for _, address, data in (write for write in writes if write[0] == number):
                fixed.ahb_write(address, data)
            config = fixed.config
            floating.config = F.Config(config.threshold, config.alpha_shift, config.lambda_shift, config.eta,
                                       config.ref_left, config.ref_right, config.load_shift, config.omni)
            samples, index, presence = M.unpack_in(word)
            left, right, _ = M.unpack_out(fixed.process(word))
            fixed_out.append((complex(*left), complex(*right)))
            float_out.append(floating.process([complex(*s) for s in samples], index, presence))
        fixed_out, float_out = np.array(fixed_out), np.array(float_out)
        figures = [snr_db(float_out[:, side], fixed_out[:, side] - float_out[:, side]) for side in (0, 1)]
        rows.append((f"case file {name}: tracking left / right (dB), re-initializations",
                     f"{figures[0]:.1f} / {figures[1]:.1f}, {fixed.events}"))
    return rows


SCENARIOS = {
    "workload": (scenario_workload,),
    "linkdown-down": (scenario_linkdown, "down"),
    "linkdown-repeat": (scenario_linkdown, "repeat"),
    "linkdown-zero": (scenario_linkdown, "zero"),
    "pause": (scenario_pause,),
    "coherent": (scenario_coherent,),
    "rounding-stochastic": (scenario_rounding, "stochastic"),
    "rounding-nearest": (scenario_rounding, "nearest"),
    "rightear-51": (scenario_rightear, 51),
    "rightear-0": (scenario_rightear, 0),
    "linkloss": (scenario_linkloss,),
    "deadref": (scenario_deadref,),
    "program": (scenario_program,),
    "cases": (scenario_cases,),
}


def run_one(name):
    start = time.time()
    function, *arguments = SCENARIOS[name]
    rows = function(*arguments)
    return name, rows, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="long model scenarios, fixed point against floating point")
    parser.add_argument("names", nargs="*", default=list(SCENARIOS))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    with multiprocessing.Pool(min(args.jobs, 4)) as pool:
        results = dict((name, (rows, seconds)) for name, rows, seconds in pool.imap_unordered(run_one, args.names))
    for name in args.names:
        rows, seconds = results[name]
        for label, figure in rows:
            print(f"{label:100s} {figure}")
        print(f"{'(' + name + f' took {seconds:.0f} s)':100s}")


if __name__ == "__main__":
    main()
