#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import gen_cases as G  # noqa: E402
import mvdr_model as M  # noqa: E402


# inputs of the long scenarios of model/scenarios.py, drawn in the same order from the same seeds


# microphones kept while the far link is down or silent; a repeated link copies microphone 2 to 3
LINK_GAINS = {"noise": (1, 1, 1, 1), "down": (1, 1, 0, 0), "repeat": (1, 1, 1, 0), "zero": (0, 0, 0, 0)}


def linkdown(variant):
    rng = np.random.default_rng(201)
    for kind, count in (("noise", 1000), (variant, 20000), ("noise", 2000)):
        for _ in range(count):
            y = G.noise(rng, 900.0) * np.array(LINK_GAINS[kind])
            y[3] += (kind == "repeat") * y[2]
            yield y, 8, 0


def pause():
    rng = np.random.default_rng(202)
    for n in range(6000):
        y = G.noise(rng, 300.0)
        angle, level, presence = (0.0, 3000.0, 230) if n < 3000 else (90.0, 2500.0, 20)
        yield y + G.transfer(20, angle) * G.noise(rng, level, 1)[0], 20, presence


def coherent():
    rng = np.random.default_rng(203)
    target = G.transfer(30, 20.0)
    for n in range(6200):
        if n < 200 or n >= 5200:
            y = target * G.noise(rng, 3000.0, 1)[0] + G.noise(rng, 3000.0 / np.sqrt(10))
            yield y, 30, 230
        else:
            yield np.zeros(4), 30, 0


def rounding():
    rng = np.random.default_rng(204)
    gains = np.array([1.0, 1.0, 10 ** (-18 / 20), 1.0])
    for _ in range(50000):
        yield gains * G.noise(rng, 1500.0), 40, 0


def rightear():
    rng = np.random.default_rng(205)
    for _ in range(20):
        for index in range(128):
            yield G.noise(rng, 1000.0), index, 30


def linkloss():
    rng = np.random.default_rng(206)
    loud = np.sqrt(2**13 * 64)
    for n in range(65000):
        y = G.noise(rng, loud if n < 30000 or n >= 60000 else loud / 10)
        if n < 60000:
            y[2:] = 0
        yield y, 60, 0


def deadref():
    rng = np.random.default_rng(207)
    target = G.transfer(50, 10.0)
    for n in range(3000):
        speech = (n // 100) % 2 == 1
        y = G.noise(rng, 500.0) + speech * target * G.noise(rng, 3000.0, 1)[0]
        y[2:] = 0
        yield y, 50, 230 if speech else 20


# name: (inputs, CONFIG0 fields); the workload scenario draws its frames as the bench cases do
SCENARIOS = {
    "workload": (lambda: G.frame_bins(np.random.default_rng(208), 20, 0.5), {}),
    "linkdown-down": (lambda: linkdown("down"), {"lambda_shift": 8}),
    "linkdown-repeat": (lambda: linkdown("repeat"), {"lambda_shift": 8}),
    "linkdown-zero": (lambda: linkdown("zero"), {"lambda_shift": 8}),
    "pause": (pause, {}),
    "coherent": (coherent, {"alpha_shift": 4}),
    "rounding": (rounding, {"lambda_shift": 12}),
    "rightear-51": (rightear, {"eta": 51}),
    "rightear-0": (rightear, {"eta": 0}),
    "linkloss": (linkloss, {"lambda_shift": 12, "ref_right": 1}),
    "deadref": (deadref, {"ref_left": 2, "ref_right": 0}),
}


def scenario(name):
    inputs, fields = SCENARIOS[name]
    words = [item if isinstance(item, int) else G.bin_word(*item) for item in inputs()]
    return words, [(0, M.CONFIG0, G.config0(**fields))]


# the bench cases, with the memory test of case mbist and the CONFIG0 sets of case omni written as the bench does
def bench_case(name):
    words, writes = G.CASES[name]()
    if name == "mbist":
        writes = G.with_memory_test(writes)
    if name == "omni":
        step = len(words) // len(G.OMNI_SETS)
        writes = [(step * number, M.CONFIG0, value) for number, value in enumerate(G.OMNI_SETS)]
    return words, writes


def stimulus(name):
    if name.startswith("case-"):
        return bench_case(name[len("case-"):])
    return scenario(name)


def names():
    return list(SCENARIOS) + [f"case-{name}" for name in G.CASES]


def write(directory, name):
    words, writes = stimulus(name)
    (directory / f"{name}.bins.hex").write_text(G.hex_lines(words, 36))
    (directory / f"{name}.writes.hex").write_text(G.cfg_lines(sorted(writes, key=lambda write: write[0])))
    return len(words)


def main():
    parser = argparse.ArgumentParser(description="input bins and register writes of the lockstep runs")
    parser.add_argument("--out", required=True)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    directory = pathlib.Path(args.out)
    directory.mkdir(parents=True, exist_ok=True)
    for name in args.names or names():
        print(f"{name} {write(directory, name)}")


if __name__ == "__main__":
    main()
