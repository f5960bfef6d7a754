#!/usr/bin/env python3
# Predictor vectors

import argparse
import copy
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from hsa_model.fixed import to_signed  # noqa: E402
from hsa_model.predictor import (  # noqa: E402
    ACCESS,
    HsaPredictor,
    STATE_WORDS,
    WORD_CARRIER_FREQUENCY,
    WORD_CARRIER_PHASE,
    WORD_FREQUENCY_DRIFT,
    WORD_RATE_DRIFT,
    WORD_STAMP,
    WORD_TIMING_PHASE,
    WORD_TIMING_RATE,
    timing_word,
)

WORD_MASK = 0xFFFFFFFF
HALF_SYMBOL = 1 << 31

# Input fields, least significant first
INPUT_FIELDS = (
    ("rst_n", 1),
    ("enable_next", 1),
    ("sample_time", 32),
    ("preload_request", 1),
    ("preload_transmitter", 1),
    ("preload_init", 1),
    ("preload_time", 32),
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
        self.preload_init = 0
        self.preload_time = 0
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
        self.access_start = None
        self.answers = []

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
            "preload_init": self.preload_init,
            "preload_time": self.preload_time,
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
        if self.access is not None and self.access_start is None:
            self.access_start = self.cycle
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
                "preload_init": self.preload_init,
                "preload_time": self.preload_time,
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
                self.preload_init = 0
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
                self.answers.append(self.cycle - self.access_start)
                self.access = None
                self.access_start = None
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
                handle.write("%0256x\n" % word)
        with open(os.path.join(directory, name + ".out.hex"), "w") as handle:
            for word in self.outputs_log:
                handle.write("%020x\n" % word)
        with open(os.path.join(directory, name + ".count"), "w") as handle:
            handle.write("%d\n" % len(self.inputs_log))


def advanced_record(words, frequency_drift, rate_drift, elapsed):
    """Record words advanced over the elapsed samples, with no drift on the taps."""
    def saturated(value):
        return max(-HALF_SYMBOL, min(HALF_SYMBOL - 1, value)) & WORD_MASK

    frequency = to_signed(words[WORD_CARRIER_FREQUENCY], 32)
    rate = to_signed(words[WORD_TIMING_RATE], 32)
    advanced = list(words)
    advanced[WORD_CARRIER_PHASE] = (words[WORD_CARRIER_PHASE] + ((frequency * elapsed) >> 1)) & WORD_MASK
    advanced[WORD_CARRIER_FREQUENCY] = saturated(frequency + ((frequency_drift * elapsed) >> 16))
    advanced[WORD_TIMING_PHASE] = (words[WORD_TIMING_PHASE] + rate * elapsed + (elapsed & 1) * HALF_SYMBOL) & WORD_MASK
    advanced[WORD_TIMING_RATE] = saturated(rate + ((rate_drift * elapsed) >> 16))
    return advanced


def write_record(bench, transmitter, words, frequency_drift, rate_drift, stamp):
    for word in range(STATE_WORDS):
        bench.host(transmitter, word, words[word])
    bench.host(transmitter, WORD_FREQUENCY_DRIFT, frequency_drift)
    bench.host(transmitter, WORD_RATE_DRIFT, rate_drift)
    bench.host(transmitter, WORD_STAMP, stamp)


def read_record(bench, transmitter):
    words = []
    for word in range(STATE_WORDS):
        bench.host(transmitter, word)
        words.append(bench.reads[-1])
    bench.host(transmitter, WORD_STAMP)
    return words, bench.reads[-1]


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

        # Drive preload_time with noise, which only an initialization may read
        bench.preload_time = bench.rng.getrandbits(32)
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


def initialization():
    bench = started_bench(7)
    elapsed_times = (1, 4104, 1000001, 3073, 0x8000_0005, 0, 77777, 2)
    offsets = ((1 << 29) - 1, 1 << 29, -(1 << 29), -(1 << 29) - 1, 0x1234_5678, -0x0BAD_CAFE, 0, 1)
    parities = set()
    for number, elapsed in enumerate(elapsed_times):
        transmitter = number & 1
        quadrant = number & 3
        frequency_drift = to_signed(bench.rng.getrandbits(20), 20)
        rate_drift = to_signed(bench.rng.getrandbits(20), 20)
        words = [bench.rng.getrandbits(32) for _ in range(STATE_WORDS)]
        words[WORD_CARRIER_FREQUENCY] = bench.rng.randrange(-(1 << 28), 1 << 28) & WORD_MASK
        words[WORD_TIMING_RATE] = bench.rng.choice((0x0006_8DB8, -0x0003_4000, 0x7FFF_FFFF, -0x8000_0000,
                                                    bench.rng.randrange(1, 1 << 24))) & WORD_MASK

        # Choose the advanced carrier phase, half of them at a quadrant boundary
        target = ((quadrant << 30) + offsets[number]) & WORD_MASK
        frequency = to_signed(words[WORD_CARRIER_FREQUENCY], 32)
        words[WORD_CARRIER_PHASE] = (target - ((frequency * elapsed) >> 1)) & WORD_MASK

        # Predict for the main path's first sample, away from sample_time
        preload_time = (bench.sample_time + (8 if number % 3 == 0 else -3072 + number)) & WORD_MASK
        write_record(bench, transmitter, words, frequency_drift, rate_drift, preload_time - elapsed)
        expected = advanced_record(words, frequency_drift, rate_drift, elapsed)

        # Initialize, with seeds that must be ignored
        bench.carrier_seed = bench.rng.getrandbits(32)
        bench.timing_seed = bench.rng.getrandbits(32)
        bench.preload_transmitter = transmitter
        bench.preload_init = 1
        bench.preload_time = preload_time
        bench.requests["preload"] = 1
        bench.wait_idle()
        bench.run(4)
        stream = bench.preloads[-1]
        nearest = ((expected[WORD_CARRIER_PHASE] + (1 << 29)) >> 30) & 3
        print("initialization: record %d, %d samples to %08x (sample_time %08x), timing phase %08x rate %08x "
              "to %08x, carrier phase %08x, quadrant %d"
              % (transmitter, elapsed, preload_time, bench.times[-1], words[WORD_TIMING_PHASE],
                 words[WORD_TIMING_RATE], expected[WORD_TIMING_PHASE], expected[WORD_CARRIER_PHASE],
                 bench.predictor.quadrant))
        check("initialization", [word for word, _ in stream] == list(range(STATE_WORDS)),
              "the preload did not send every word in order")
        for word, data in stream:
            check("initialization", data == expected[word],
                  "word %d sent as %08x, advanced record %08x" % (word, data, expected[word]))
        check("initialization", bench.predictor.quadrant == nearest, "quadrant is not the nearest to the carrier phase")
        record, stamp = read_record(bench, transmitter)
        check("initialization", record == expected, "record not advanced in place")
        check("initialization", stamp == preload_time, "stamp %08x, preload_time %08x" % (stamp, preload_time))

        # Preload the same record at sample_time, which advances its timing phase as well
        bench.preload_init = 0
        bench.run(number * 3)
        bench.requests["preload"] = 1
        bench.wait_idle()
        bench.run(4)
        record_after, stamp_after = read_record(bench, transmitter)
        elapsed_after = (stamp_after - stamp) & WORD_MASK
        parities.add(elapsed_after & 1)
        expected_after = advanced_record(record, frequency_drift, rate_drift, elapsed_after)
        data, seed, time = bench.timing_checks[-1]
        print("initialization: then a preload %d samples later, timing phase %08x, sent %08x"
              % (elapsed_after, record_after[WORD_TIMING_PHASE], data))
        check("initialization", record_after == expected_after, "record not advanced by the preload")
        check("initialization", data == timing_word(seed, expected_after[WORD_TIMING_RATE], time & 1),
              "timing word of the preload is not the referred seed")
    check("initialization", parities == {0, 1}, "the preloads after the initializations saw one parity")
    return bench


def access_behind_preload():
    bench = started_bench(8)
    frequency_drift = 0x0_1234
    rate_drift = -0x0_0567
    words = [bench.rng.getrandbits(32) for _ in range(STATE_WORDS)]
    words[WORD_TIMING_RATE] = 0x0006_8DB8
    write_record(bench, 0, words, frequency_drift, rate_drift, bench.sample_time)
    heads = set()
    for head in range(STATE_WORDS):
        record, stamp = read_record(bench, 0)

        # Leave the idle ring with the wanted word at the head
        for word in range(STATE_WORDS):
            trial = copy.deepcopy(bench)
            trial.host(0, word)
            if trial.predictor.head == head:
                break
        bench.host(0, word)

        # Find the word that waits longest behind the preload
        trial = copy.deepcopy(bench)
        trial.requests["preload"] = 1
        trial.access = {"write": 0, "transmitter": 0, "word": 0, "data": 0}
        while trial.predictor.state != ACCESS:
            trial.step()
        target = (trial.predictor.head - 1) % STATE_WORDS

        # Raise the preload and the read together
        accepted = bench.predictor.head
        heads.add(accepted)
        bench.requests["preload"] = 1
        bench.access = {"write": 0, "transmitter": 0, "word": target, "data": 0}
        bench.wait_idle()
        bench.run(4)
        bench.host(0, WORD_STAMP)
        expected = advanced_record(record, frequency_drift, rate_drift, (bench.reads[-1] - stamp) & WORD_MASK)
        print("access_behind_preload: head %d at the acceptance, word %d read %08x after %d cycles"
              % (accepted, target, bench.reads[-2], bench.answers[-2]))
        check("access_behind_preload", bench.reads[-2] == expected[target],
              "read behind the preload gives %08x, advanced word %08x" % (bench.reads[-2], expected[target]))
    check("access_behind_preload", heads == set(range(STATE_WORDS)), "preloads accepted at %d heads only" % len(heads))
    print("access_behind_preload: longest answer behind a preload %d cycles" % max(bench.answers))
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
    "initialization": initialization,
    "access_behind_preload": access_behind_preload,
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
