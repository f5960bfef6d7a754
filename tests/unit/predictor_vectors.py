#!/usr/bin/env python3
# Predictor vectors

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from hsa_model.fixed import to_signed  # noqa: E402
from hsa_model.predictor import (  # noqa: E402
    HsaPredictor,
    STATE_WORDS,
    WORD_CARRIER_FREQUENCY,
    WORD_CARRIER_PHASE,
    WORD_FREQUENCY_DRIFT,
    WORD_STAMP,
    WORD_TIMING_PHASE,
    WORD_TIMING_RATE,
    timing_word,
)

WORD_MASK = 0xFFFFFFFF

# Input fields, least significant first
INPUT_FIELDS = (
    ("rst_n", 1),
    ("enable_next", 1),
    ("sample_time", 32),
    ("preload_request", 1),
    ("preload_transmitter", 1),
    ("carrier_seed", 32),
    ("timing_seed", 32),
    ("save_request", 1),
    ("save_transmitter", 1),
    ("sample_request", 1),
    ("access_request", 1),
    ("access_write", 1),
    ("access_transmitter", 1),
    ("access_word", 5),
    ("access_data", 32),
    ("main_state", 32 * STATE_WORDS),
)

OUTPUT_FIELDS = (
    ("preload_valid", 1),
    ("preload_word", 5),
    ("preload_data", 32),
    ("preload_done", 1),
    ("save_done", 1),
    ("sample_done", 1),
    ("record_ack", 1),
    ("record_read_data", 32),
    ("quadrant", 2),
)


def pack(values, fields):
    word = 0
    shift = 0
    for name, width in fields:
        word |= (int(values.get(name, 0)) & ((1 << width) - 1)) << shift
        shift += width
    return word


class Bench:
    """A stand-in for the switch control and host around the predictor, with the gate."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.predictor = HsaPredictor()
        self.cycle = 0
        self.rst_n = 0
        self.gate_flop = 0
        self.sample_time = 0
        self.requests = {"preload": 0, "save": 0, "sample": 0}
        self.preload_transmitter = 0
        self.save_transmitter = 0
        self.carrier_seed = 0
        self.timing_seed = 0
        self.access = None
        self.reads = []
        self.preloads = []
        self.stream = []
        self.state = [0] * STATE_WORDS
        self.inputs_log = []
        self.outputs_log = []
        self.done = {"preload": 0, "save": 0, "sample": 0, "access": 0}
        self.irregular = False
        self.last_count = 0
        self.times = []
        self.timing_checks = []

    def main_state_at(self, slopes, bases):
        time = self.sample_time - 4096
        self.state = [(bases[w] + int(slopes[w] * time)) & WORD_MASK for w in range(STATE_WORDS)]

    def step(self):
        out = self.predictor.comb({})
        enable_next = int(any(self.requests.values()) or (self.access is not None))
        access = self.access or {}
        inputs = {
            "rst_n": self.rst_n,
            "enable_next": enable_next,
            "sample_time": self.sample_time,
            "preload_request": self.requests["preload"],
            "preload_transmitter": self.preload_transmitter,
            "carrier_seed": self.carrier_seed,
            "timing_seed": self.timing_seed,
            "save_request": self.requests["save"],
            "save_transmitter": self.save_transmitter,
            "sample_request": self.requests["sample"],
            "access_request": int(self.access is not None),
            "access_write": access.get("write", 0),
            "access_transmitter": access.get("transmitter", 0),
            "access_word": access.get("word", 0),
            "access_data": access.get("data", 0),
        }
        main_state = 0
        for w in range(STATE_WORDS):
            main_state |= self.state[w] << (32 * w)
        inputs["main_state"] = main_state
        if not self.rst_n:
            self.predictor.reset()
            out = self.predictor.comb({})
        self.inputs_log.append(pack(inputs, INPUT_FIELDS))
        self.outputs_log.append(pack(out, OUTPUT_FIELDS))

        self.times.append(self.sample_time)
        if out["preload_valid"]:
            self.stream.append((out["preload_word"], out["preload_data"]))
            if out["preload_word"] == WORD_TIMING_PHASE and self.cycle >= 4:
                self.timing_checks.append((out["preload_data"], self.timing_seed, self.times[self.cycle - 4]))

        # Gated edge at the end of this cycle
        clocked = self.gate_flop
        self.gate_flop = enable_next if self.rst_n else 0
        if self.rst_n and clocked:
            self.predictor.clock({
                "sample_time": self.sample_time,
                "preload_request": self.requests["preload"],
                "preload_transmitter": self.preload_transmitter,
                "carrier_seed": self.carrier_seed,
                "timing_seed": self.timing_seed,
                "save_request": self.requests["save"],
                "save_transmitter": self.save_transmitter,
                "sample_request": self.requests["sample"],
                "main_state": self.state,
                "record_access": {
                    "request": int(self.access is not None),
                    "write": access.get("write", 0),
                    "transmitter": access.get("transmitter", 0),
                    "word": access.get("word", 0),
                    "data": access.get("data", 0),
                },
            })

        # Drop each level at the edge after its answer
        if self.rst_n:
            if out["preload_done"] and self.requests["preload"]:
                self.requests["preload"] = 0
                self.done["preload"] += 1
                self.preloads.append(list(self.stream))
                self.stream = []
            if out["save_done"] and self.requests["save"]:
                self.requests["save"] = 0
                self.done["save"] += 1
            if out["sample_done"] and self.requests["sample"]:
                self.requests["sample"] = 0
                self.done["sample"] += 1
            if out["record_ack"] and self.access is not None:
                if not self.access.get("write", 0):
                    self.reads.append(out["record_read_data"])
                self.access = None
                self.done["access"] += 1
        # Count a sample every other cycle, or at random at least two cycles apart
        if self.irregular:
            count = self.cycle - self.last_count >= 2 and self.rng.random() < 0.4
        else:
            count = self.cycle % 2 == 1
        if count:
            self.sample_time = (self.sample_time + 1) & WORD_MASK
            self.last_count = self.cycle
        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def wait_idle(self, limit=2000):
        for _ in range(limit):
            if not any(self.requests.values()) and self.access is None:
                return
            self.step()
        raise SystemExit("predictor_vectors: a request was never answered")

    def host(self, transmitter, word, data=None):
        self.access = {
            "write": int(data is not None),
            "transmitter": transmitter,
            "word": word,
            "data": (data or 0) & WORD_MASK,
        }
        self.wait_idle()
        self.run(3)

    def write(self, directory, name):
        os.makedirs(directory, exist_ok=True)
        with open(os.path.join(directory, name + ".in.hex"), "w") as handle:
            for word in self.inputs_log:
                handle.write("%0200x\n" % word)
        with open(os.path.join(directory, name + ".out.hex"), "w") as handle:
            for word in self.outputs_log:
                handle.write("%020x\n" % word)
        with open(os.path.join(directory, name + ".count"), "w") as handle:
            handle.write("%d\n" % len(self.inputs_log))


def started_bench(seed=1):
    bench = Bench(seed)
    bench.run(4)
    bench.rst_n = 1
    bench.run(4)
    return bench


def check(name, condition, message):
    if not condition:
        raise SystemExit("%s: %s" % (name, message))


# Scenarios
def host_access():
    bench = started_bench()
    values = {}
    for transmitter in (0, 1):
        for word in range(32):
            data = bench.rng.getrandbits(32)
            bench.host(transmitter, word, data)
            values[(transmitter, word)] = data
    for transmitter in (0, 1):
        for word in range(32):
            bench.host(transmitter, word)
            data = values[(transmitter, word)]
            if word == WORD_FREQUENCY_DRIFT or word == WORD_FREQUENCY_DRIFT + 1:
                data = to_signed(data, 20) & WORD_MASK
            elif word > WORD_FREQUENCY_DRIFT + 1:
                data = 0
            check("host_access", bench.reads[-1] == data, "word %d of record %d reads back wrong" % (word, transmitter))
    print("host_access: %d writes and %d reads checked" % (64, len(bench.reads)))
    return bench


def drift_and_preload():
    bench = started_bench(2)
    slopes = [bench.rng.uniform(-3.0, 3.0) for _ in range(STATE_WORDS)]
    slopes[WORD_CARRIER_FREQUENCY] = 0.02
    bases = [bench.rng.getrandbits(28) for _ in range(STATE_WORDS)]
    bench.save_transmitter = 0

    # Drift samples every 1,024 samples, skipping the idle time between them
    start = 8192
    for interval in range(400):
        bench.sample_time = start + 1024 * interval
        bench.main_state_at(slopes, bases)
        bench.requests["sample"] = 1
        bench.wait_idle()
        bench.run(4)
    measured = bench.predictor.drift_of(0, 0) / 65536.0
    print("drift_and_preload: tap word 0 drift %.4f LSB per sample, true %.4f" % (measured, slopes[0]))
    check("drift_and_preload", abs(measured - slopes[0]) < 0.01, "drift estimate off")

    # A save and a drift sample asked together
    bench.main_state_at(slopes, bases)
    bench.requests["sample"] = 1
    bench.requests["save"] = 1
    bench.wait_idle()
    saved_time = bench.sample_time

    # Preload after a standby, with a host read arriving during it
    bench.sample_time += 1000000
    bench.run(4)
    bench.carrier_seed = 0x0ABC_0000
    bench.timing_seed = 0x4000_0000
    bench.preload_transmitter = 0
    bench.requests["preload"] = 1
    bench.run(40)
    bench.access = {"write": 0, "transmitter": 0, "word": WORD_STAMP, "data": 0}
    bench.wait_idle()
    bench.run(4)
    preload = dict(bench.preloads[-1])
    check("drift_and_preload", len(bench.preloads[-1]) == STATE_WORDS, "preload did not send every word")
    elapsed = bench.predictor.stamp[0] - (saved_time - 4096)
    expected = bases[0] + slopes[0] * bench.predictor.stamp[0]
    got = to_signed(preload[0], 32)
    print("drift_and_preload: tap word 0 predicted %d, linear value %d, after %d samples" % (got, int(expected), elapsed))
    check("drift_and_preload", abs(got - expected) < 0.02 * elapsed + 64, "prediction off the linear value")
    check("drift_and_preload", (preload[WORD_TIMING_PHASE] - 0x4000_0000) & 0x7FFFFFFF == (448 * preload[WORD_TIMING_RATE]) & 0x7FFFFFFF,
          "timing phase is not the advanced seed")
    carrier = (0x0ABC_0000 + 224 * preload[WORD_CARRIER_FREQUENCY]) & WORD_MASK
    check("drift_and_preload", (preload[WORD_CARRIER_PHASE] - carrier) & 0x3FFFFFFF == 0,
          "carrier phase is not the seed advanced by 224 symbols")
    check("drift_and_preload", bench.reads[-1] == bench.predictor.stamp[0], "stamp read during the preload")
    return bench


def quadrant_and_saturation():
    bench = started_bench(3)
    for quadrant in range(4):
        phase = (quadrant << 30) + 0x0300_0000
        bench.host(1, WORD_CARRIER_PHASE, phase)
        bench.host(1, WORD_CARRIER_FREQUENCY, 0)
        bench.host(1, WORD_FREQUENCY_DRIFT, 0x7FFFF)
        bench.host(1, WORD_FREQUENCY_DRIFT + 1, 0x80000)
        bench.host(1, WORD_TIMING_RATE, 0x8000_0100)
        bench.host(1, 5, 0x7FFF_FF00)
        bench.host(1, WORD_STAMP, bench.sample_time - (1 << 31))
        bench.carrier_seed = 0xF000_0000 + quadrant
        bench.preload_transmitter = 1
        bench.requests["preload"] = 1
        bench.wait_idle()
        bench.run(4)
        preload = dict(bench.preloads[-1])
        got = bench.predictor.quadrant
        print("quadrant_and_saturation: phase %08x seed %08x gives quadrant %d, carrier word %08x" % (phase, bench.carrier_seed, got, preload[WORD_CARRIER_PHASE]))
        check("quadrant_and_saturation", got == quadrant, "wrong quadrant")
        check("quadrant_and_saturation", preload[WORD_CARRIER_FREQUENCY] == 0x7FFF_FFFF, "frequency did not saturate high")
        check("quadrant_and_saturation", preload[WORD_TIMING_RATE] == 0x8000_0000, "rate did not saturate low")
        bench.host(1, WORD_STAMP, bench.sample_time - (1 << 31))
    return bench


def phase_advance():
    bench = started_bench(4)
    bench.host(0, WORD_CARRIER_PHASE, 0)
    bench.host(0, WORD_CARRIER_FREQUENCY, 0x0100_0000)
    bench.host(0, WORD_STAMP, 0)
    bench.run(1000)
    bench.carrier_seed = 0
    bench.requests["preload"] = 1
    bench.wait_idle()
    bench.run(4)
    elapsed = bench.predictor.stamp[0]
    advanced = bench.predictor.record_word(0, WORD_CARRIER_PHASE)
    expected = (0x0100_0000 * elapsed // 2) & WORD_MASK
    print("phase_advance: phase after %d samples %08x, expected %08x, quadrant %d" % (elapsed, advanced, expected, bench.predictor.quadrant))
    check("phase_advance", advanced == expected, "carrier phase advance wrong")
    seed = (224 * 0x0100_0000) & WORD_MASK
    quadrant = ((expected - seed + (1 << 29)) >> 30) & 3
    preload = dict(bench.preloads[-1])
    check("phase_advance", bench.predictor.quadrant == quadrant, "quadrant does not follow the advanced phase")
    check("phase_advance", preload[WORD_CARRIER_PHASE] == (seed + (quadrant << 30)) & WORD_MASK,
          "carrier word is not the advanced seed in the chosen quadrant")
    return bench


def timing_parity():
    bench = started_bench(6)
    rates = (0x0006_8DB8, -0x0003_4000, 0x7FFF_FFFF, 0)
    for number in range(16):
        bench.irregular = number >= 8
        rate = rates[number % len(rates)] & WORD_MASK
        bench.host(0, WORD_TIMING_RATE, rate)
        bench.run(number % 5)
        bench.timing_seed = bench.rng.getrandbits(32)
        bench.requests["preload"] = 1
        bench.wait_idle()
        bench.run(4)
        data, seed, time = bench.timing_checks[-1]
        expected = timing_word(seed, dict(bench.preloads[-1])[WORD_TIMING_RATE], time & 1)
        print("timing_parity: rate %08x, seed %08x, next shadow sample %d, timing word %08x, expected %08x"
              % (rate, seed, time, data, expected))
        check("timing_parity", data == expected, "timing word does not follow the sample parity")
    odd = sum(time & 1 for _, _, time in bench.timing_checks)
    print("timing_parity: %d odd and %d even next samples" % (odd, len(bench.timing_checks) - odd))
    check("timing_parity", 0 < odd < len(bench.timing_checks), "only one parity seen")
    return bench


def reset_midway():
    bench = started_bench(5)
    bench.host(0, 4, 0x1234_5678)
    bench.requests["preload"] = 1
    bench.run(200)
    bench.rst_n = 0
    bench.requests["preload"] = 0
    bench.run(4)
    bench.rst_n = 1
    bench.host(0, 4)
    bench.host(0, 2)
    print("reset_midway: words 4 and 2 read %08x and %08x after the reset" % (bench.reads[-2], bench.reads[-1]))
    check("reset_midway", bench.reads[-2] == 0 and bench.reads[-1] == 0x4000_0000, "reset values wrong")
    return bench


SCENARIOS = {
    "host_access": host_access,
    "drift_and_preload": drift_and_preload,
    "quadrant_and_saturation": quadrant_and_saturation,
    "phase_advance": phase_advance,
    "timing_parity": timing_parity,
    "reset_midway": reset_midway,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/predictor/vectors")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    for name in args.cases or list(SCENARIOS):
        bench = SCENARIOS[name]()
        bench.write(args.out, name)
        print("%s: %d cycles, %s" % (name, len(bench.inputs_log), ", ".join("%s %d" % item for item in sorted(bench.done.items()))))


if __name__ == "__main__":
    main()
