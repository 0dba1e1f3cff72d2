#!/usr/bin/env python3
import argparse
import copy
import pathlib

import numpy as np

import mvdr_model as M

CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
SPEED_OF_SOUND = 343.0
BIN_WIDTH_HZ = 12000.0 / 128
MIC_POSITIONS = np.array([(0.006, 0.075), (-0.006, 0.075), (0.006, -0.075), (-0.006, -0.075)])


def config0(threshold=128, alpha_shift=4, lambda_shift=10, eta=51, ref_left=0, ref_right=2, omni=0):
    return (threshold | alpha_shift << 8 | lambda_shift << 12 | eta << 16
            | ref_left << 24 | ref_right << 26 | omni << 28)


# signals


def transfer(index, angle_deg):
    frequency = (index + 0.5) * BIN_WIDTH_HZ
    direction = np.array([np.cos(np.radians(angle_deg)), np.sin(np.radians(angle_deg))])
    delay = -(MIC_POSITIONS @ direction) / SPEED_OF_SOUND
    shadow = 1 - 0.4 * np.maximum(0, -np.sign(MIC_POSITIONS[:, 1]) * direction[1])
    return shadow * np.exp(-2j * np.pi * frequency * delay)


def noise(rng, level, count=4):
    return level * (rng.standard_normal(count) + 1j * rng.standard_normal(count)) / np.sqrt(2)


def quantize(y):
    parts = np.clip(np.round(np.concatenate([y.real, y.imag])), -32768, 32767).astype(int)
    return [(int(parts[m]), int(parts[m + 4])) for m in range(4)]


def bin_word(y, index, presence):
    return M.pack_in(quantize(np.asarray(y, dtype=complex)), index, int(presence))


def presence_value(rng, speech):
    return int(rng.integers(170, 256)) if speech else int(rng.integers(0, 90))


def frame_bins(rng, frames, speech_share, noise_level=600.0, speech_level=3000.0, angle=0.0):
    words = []
    for _ in range(frames):
        for index in range(128):
            level = noise_level / np.sqrt(1 + index / 16)
            speech = rng.random() < speech_share
            y = noise(rng, level)
            if speech:
                y = y + transfer(index, angle) * noise(rng, speech_level, 1)[0]
            words.append(bin_word(y, index, presence_value(rng, speech)))
    return words


# cases


def case_workload():
    rng = np.random.default_rng(101)
    return frame_bins(rng, 4, 0.5), []


def case_absent():
    rng = np.random.default_rng(102)
    words = []
    for _ in range(2):
        for index in range(128):
            words.append(bin_word(noise(rng, 800.0), index, rng.integers(0, 128)))
    return words, []


def case_config():
    rng = np.random.default_rng(103)
    writes = [(0, M.CONFIG1, 6),
              (0, M.CONFIG0, config0(160, 5, 9, 77, 1, 3))]
    words = []
    for index in range(16):
        speech = index % 3 != 0
        y = noise(rng, 700.0) + speech * transfer(index, 30.0) * noise(rng, 2500.0, 1)[0]
        presence = 160 + int(rng.integers(-20, 21))
        words.append(bin_word(y, index, presence))
    return words, writes


def case_repeat():
    rng = np.random.default_rng(104)
    order = [3, 3, 3, 3, 3, 7, 7, 0, 0, 9, 9, 9, 12, 4, 4, 100, 100, 101, 127, 127,
             5, 5, 5, 5, 6, 6, 3, 3, 64, 64, 65, 66, 66, 66, 66, 66, 1, 2, 1, 2,
             11, 11, 11, 11, 11, 11, 8, 8]
    words = []
    for index in order:
        speech = rng.random() < 0.5
        y = noise(rng, 600.0) + speech * transfer(index, -20.0) * noise(rng, 3000.0, 1)[0]
        words.append(bin_word(y, index, presence_value(rng, speech)))
    return words, []


STREAM_FIRST = 56
STREAM_LAST = 80
STREAM_CONFIG = config0(threshold=200, eta=128)


def case_stream():
    rng = np.random.default_rng(105)
    words = []
    for index in range(128):
        speech = rng.random() < 0.5
        y = noise(rng, 600.0) + speech * transfer(index, 45.0) * noise(rng, 3000.0, 1)[0]
        if STREAM_FIRST <= index <= STREAM_LAST:
            presence = int(rng.integers(140, 190))
        else:
            presence = presence_value(rng, speech)
        words.append(bin_word(y, index, presence))
    return words, [(64, M.CONFIG0, STREAM_CONFIG)]


def case_linkdown():
    rng = np.random.default_rng(106)
    index = 8
    words = []
    for segment, count in (("noise", 100), ("down", 400), ("noise", 100), ("repeat", 100),
                           ("zero", 50), ("noise", 50)):
        for _ in range(count):
            y = noise(rng, 900.0)
            if segment == "down":
                y[2:] = 0
            elif segment == "repeat":
                y[3] = y[2]
            elif segment == "zero":
                y[:] = 0
            words.append(bin_word(y, index, rng.integers(0, 100)))
    return words, [(0, M.CONFIG0, config0(lambda_shift=8))]


def case_pause():
    rng = np.random.default_rng(107)
    index = 20
    words = []
    for n in range(400):
        y = noise(rng, 300.0)
        if n < 200:
            y = y + transfer(index, 0.0) * noise(rng, 3000.0, 1)[0]
            presence = rng.integers(200, 256)
        else:
            y = y + transfer(index, 90.0) * noise(rng, 2500.0, 1)[0]
            presence = rng.integers(0, 60)
        words.append(bin_word(y, index, presence))
    return words, []


def case_coherent():
    rng = np.random.default_rng(108)
    index = 30
    target = transfer(index, 20.0)
    words = []
    for n in range(600):
        if n < 200 or n >= 500:
            y = target * noise(rng, 3000.0, 1)[0] + noise(rng, 3000.0 / np.sqrt(10))
            presence = rng.integers(200, 256)
        else:
            y = np.zeros(4)
            presence = 0
        words.append(bin_word(y, index, presence))
    return words, [(0, M.CONFIG0, config0(alpha_shift=4))]


def case_rounding():
    rng = np.random.default_rng(109)
    index = 40
    gains = np.array([1.0, 1.0, 10 ** (-18 / 20), 1.0])
    words = [bin_word(gains * noise(rng, 1500.0), index, rng.integers(0, 100)) for _ in range(600)]
    return words, [(0, M.CONFIG0, config0(lambda_shift=12))]


def case_rightear():
    rng = np.random.default_rng(110)
    words = []
    for _ in range(2):
        for index in range(128):
            words.append(bin_word(noise(rng, 1000.0), index, rng.integers(0, 100)))
    return words, []


def case_deadref():
    rng = np.random.default_rng(111)
    index = 50
    target = transfer(index, 10.0)
    words = []
    for n in range(300):
        speech = (n // 25) % 2 == 1
        y = noise(rng, 500.0) + speech * target * noise(rng, 3000.0, 1)[0]
        y[2:] = 0
        words.append(bin_word(y, index, presence_value(rng, speech)))
    return words, [(0, M.CONFIG0, config0(ref_left=2, ref_right=0))]


def case_linkloss():
    rng = np.random.default_rng(112)
    index = 60
    words = []
    for n in range(600):
        level = 4000.0 if n < 300 else 400.0
        y = noise(rng, level)
        if 50 <= n < 500:
            y[2:] = 0
        words.append(bin_word(y, index, rng.integers(0, 100)))
    return words, [(0, M.CONFIG0, config0(lambda_shift=12))]


def case_reinit():
    rng = np.random.default_rng(113)
    index = 3
    words = []
    for n in range(100):
        y = noise(rng, 8000.0 * np.sqrt(2))
        y[2:] = 0
        words.append(bin_word(y, index, 0))
    return words, [(0, M.CONFIG1, 0), (0, M.CONFIG0, config0(lambda_shift=4))]


# with microphone 3 silent, b = 1 and LOAD_SHIFT 1, P loses its positive definiteness in rounding before a
# diagonal value reaches zero, so a speech-absent bin that is not re-initialized sees h^H P h <= 0 in the
# reciprocal of the weights, which does not check its input
def case_indefinite():
    rng = np.random.default_rng(203)
    index = 9
    words = []
    for _ in range(40):
        y = noise(rng, 16000.0)
        y[3] = 0
        words.append(bin_word(y, index, 200 if rng.random() < 0.3 else 0))
    return words, [(0, M.CONFIG1, 1), (0, M.CONFIG0, config0(lambda_shift=1))]


# Bin 15 of case indefinite takes the reciprocal of a negative h^H P h in a bin that is not re-initialized, and
# the noise 35 dB quieter after it makes the loading index that the bin stores reach P and the outputs.
def case_weights():
    words, writes = case_indefinite()
    rng = np.random.default_rng(125)
    words = words[:16]
    for _ in range(12):
        y = noise(rng, 300.0)
        y[3] = 0
        words.append(bin_word(y, 9, 0))
    return words, writes


def case_range():
    rng = np.random.default_rng(114)
    writes = [(0, M.CONFIG1, 31), (0, M.CONFIG0, config0(alpha_shift=0, lambda_shift=0)),
              (16, M.CONFIG1, 0), (16, M.CONFIG0, config0(alpha_shift=15, lambda_shift=15))]
    words = []
    for n in range(32):
        speech = rng.random() < 0.5
        y = noise(rng, 700.0) + speech * transfer(n % 16, -40.0) * noise(rng, 3000.0, 1)[0]
        words.append(bin_word(y, n % 16, presence_value(rng, speech)))
    return words, writes


# ETA from 193 up leaves 256 - ETA below 64, which no other case reaches
CUEMIX_ETAS = (200, 255, 0, 193, 254, 1, 240, 252, 16, 224, 248, 128)


def case_cuemix():
    rng = np.random.default_rng(116)
    writes = []
    words = []
    for segment, eta in enumerate(CUEMIX_ETAS):
        writes.append((len(words), M.CONFIG0, config0(eta=eta, ref_left=segment % 2, ref_right=2 + segment % 2)))
        for n in range(8):
            index = n % 4
            speech = n % 2 == 0
            y = noise(rng, 700.0) + speech * transfer(index, 35.0) * noise(rng, 3000.0, 1)[0]
            words.append(bin_word(y, index, presence_value(rng, speech)))
    return words, writes


# ETA with its leading one at each bit in turn, which sets every step of the exponent's normalization
ETASTEPS_ETAS = (1, 3, 6, 13, 27, 45, 100, 129)


def case_etasteps():
    rng = np.random.default_rng(119)
    writes = []
    words = []
    for segment, eta in enumerate(ETASTEPS_ETAS):
        writes.append((len(words), M.CONFIG0, config0(eta=eta, ref_left=segment % 2, ref_right=3 - segment % 2)))
        for n in range(8):
            index = 4 + n % 4
            speech = n % 2 == 1
            y = noise(rng, 700.0) + speech * transfer(index, -25.0) * noise(rng, 3000.0, 1)[0]
            words.append(bin_word(y, index, presence_value(rng, speech)))
    return words, writes


# Only ETA, OMNI and the references change between these sets, and none of them reaches Ry, Rn, P, v, h or the
# LFSR, so a bin's output depends only on the set that it starts with. Set 0 is the reset value, and set 3
# (OMNI 0 with the ETA of set 2) is never written by the bench, so a core that uses it has mixed two sets.
# The other sets have references of their own, so that a bin which takes OMNI from one set and the other
# fields from the next gives an output of neither.
OMNI_SETS = (
    config0(),
    config0(eta=10, ref_left=1, ref_right=3, omni=1),
    config0(eta=200, omni=1),
    config0(eta=200),
    config0(eta=0, ref_left=2, ref_right=1, omni=1),
    config0(eta=128, ref_left=3, ref_right=0),
    config0(eta=255, ref_left=1, ref_right=0, omni=1),
    config0(eta=255, ref_left=2, ref_right=3),
)
OMNI_BINS = 272


def case_omni():
    rng = np.random.default_rng(117)
    words = frame_bins(rng, 3, 0.5)[:OMNI_BINS]
    # full-scale samples on the reference microphones, which pass unchanged in OMNI
    for number in range(5, OMNI_BINS, 37):
        samples, index, presence = M.unpack_in(words[number])
        extreme = (-32768, 32767) if number % 2 else (32767, -32768)
        samples = [extreme if mic in (0, 3) else sample for mic, sample in enumerate(samples)]
        words[number] = M.pack_in(samples, index, presence)
    return words, []


def case_silence():
    rng = np.random.default_rng(115)
    index = 5
    target = transfer(index, 0.0)
    words = []
    for n in range(80):
        if n < 60:
            words.append(bin_word(np.zeros(4), index, 0 if n % 2 else 200))
        else:
            y = noise(rng, 600.0) + target * noise(rng, 3000.0, 1)[0]
            words.append(bin_word(y, index, 220))
    return words, [(0, M.CONFIG0, config0(alpha_shift=1))]


MBIST_BINS_BEFORE = 256


# Slow forgetting (b = 12) and levels twice the workload's keep the rounded LSBs of Rn and P visible in about
# one output in six after the test, so a rounding sequence restarted by the test changes the expected output.
def case_mbist():
    rng = np.random.default_rng(118)
    words = frame_bins(rng, 4, 0.5, noise_level=1200.0, speech_level=6000.0)
    return words, [(0, M.CONFIG0, config0(lambda_shift=12, eta=16))]


def with_memory_test(writes):
    return list(writes) + [(MBIST_BINS_BEFORE, M.MBIST_CONTROL, M.MBIST_START)]


CASES = {
    "workload": case_workload,
    "absent": case_absent,
    "config": case_config,
    "repeat": case_repeat,
    "stream": case_stream,
    "linkdown": case_linkdown,
    "pause": case_pause,
    "coherent": case_coherent,
    "rounding": case_rounding,
    "rightear": case_rightear,
    "deadref": case_deadref,
    "linkloss": case_linkloss,
    "reinit": case_reinit,
    "indefinite": case_indefinite,
    "weights": case_weights,
    "range": case_range,
    "silence": case_silence,
    "cuemix": case_cuemix,
    "etasteps": case_etasteps,
    "omni": case_omni,
    "mbist": case_mbist,
}


# files


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def cfg_lines(writes):
    lines = [write[0] << 64 | write[1] << 32 | write[2] for write in writes]
    return hex_lines(lines + [2**96 - 1], 24)


def run_case(words, writes):
    model = M.Mvdr()
    outputs = model.run(words, writes)
    return outputs, model.events


def stream_outputs(words, writes):
    (_, address, data), = writes
    results = {}
    model = M.Mvdr()
    prefix = [model.process(word) for word in words[:STREAM_FIRST]]
    for first in range(STREAM_FIRST, STREAM_LAST + 1):
        branch = copy.deepcopy(model)
        branch.ahb_write(address, data)
        results[first] = prefix + [branch.process(word) for word in words[first:]]
        prefix.append(model.process(words[first]))
    return results, branch.events


def set_outputs(words):
    results = []
    for value in OMNI_SETS:
        outputs, events = run_case(words, [(0, M.CONFIG0, value)])
        results.append((outputs, events))
    assert len({events for _, events in results}) == 1
    return [outputs for outputs, _ in results], results[0][1]


def generate(directory):
    directory = pathlib.Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    files = {}
    for name, make in CASES.items():
        words, writes = make()
        files[f"{name}.in.hex"] = hex_lines(words, 36)
        files[f"{name}.cfg.hex"] = cfg_lines(writes)
        if name == "stream":
            candidates, events = stream_outputs(words, writes)
            for first, outputs in candidates.items():
                files[f"{name}.out.{first}.hex"] = hex_lines(outputs, 18)
        elif name == "omni":
            outputs_by_set, events = set_outputs(words)
            files[f"{name}.sets.hex"] = hex_lines(OMNI_SETS, 8)
            for number, outputs in enumerate(outputs_by_set):
                files[f"{name}.out.{number}.hex"] = hex_lines(outputs, 18)
        elif name == "mbist":
            outputs, events = run_case(words, with_memory_test(writes))
            files[f"{name}.out.hex"] = hex_lines(outputs, 18)
            files[f"{name}.test.hex"] = f"{MBIST_BINS_BEFORE:08x}\n"
        else:
            outputs, events = run_case(words, writes)
            files[f"{name}.out.hex"] = hex_lines(outputs, 18)
        files[f"{name}.events.hex"] = f"{events:08x}\n"
    for filename, text in files.items():
        (directory / filename).write_text(text)
    return sorted(files)


def main():
    parser = argparse.ArgumentParser(description="write the test cases of the bench")
    parser.add_argument("--out", default=str(CASES_DIR))
    args = parser.parse_args()
    for filename in generate(args.out):
        print(filename)


if __name__ == "__main__":
    main()
