#!/usr/bin/env python3
# Input stage unit test driver

import argparse
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from hsa_model import channel  # noqa: E402
from hsa_model import input_stage  # noqa: E402

BUILD = os.path.join(ROOT, "build", "input")
SOURCES = [
    "rtl/hsa_pkg.sv",
    "rtl/hsa_cordic.sv",
    "rtl/hsa_fourth_power.sv",
    "rtl/hsa_jump_detector.sv",
    "rtl/hsa_seed_estimator.sv",
    "rtl/hsa_input.sv",
    "tests/unit/input_tb.sv",
]
RECOMMENDED_THRESHOLD = 0x1600
INDEX_SPAN = 1 << 13


def pack(fields):
    value = 0
    for field, width in fields:
        value = (value << width) | (int(field) & ((1 << width) - 1))
    return value


def expect_word(out):
    return pack([
        (out["write_valid"], 8),
        (out["write_word"], 32),
        (out["write_index"], 16),
        (out["sample_time"], 32),
        (out["switch_valid"], 4),
        (out["switch_index"], 16),
        ((out["switch_notice"] << 2) | (out["switch_detected"] << 1) | out["switch_transmitter"], 4),
        (out["seed_valid"], 4),
        (out["carrier_seed"], 32),
        (out["timing_seed"], 32),
        (out["sample_dropped"], 4),
    ])


def stimulus_word(pins, cfg):
    return pack([
        (pins["rst_n"], 1),
        (pins["smp_valid"], 1),
        (pins["smp_i"], 12),
        (pins["smp_q"], 12),
        (cfg["enable"], 1),
        (cfg["gain"], 12),
        (cfg["detect_threshold"], 16),
        (cfg["notice_window"], 16),
        (pins["notice_valid"], 1),
        (pins["notice_transmitter"], 1),
    ])


def transmitters(jump_degrees, at, frequency=3.0e3, timing=(0.3, 0.55)):
    """Two transmitters whose carrier differs by a jump at sample 'at' and whose timing differs."""
    first = channel.Transmitter(carrier_phase=0.1, carrier_frequency=frequency, timing_phase=timing[0])
    second = channel.Transmitter(carrier_phase=0.1 + jump_degrees / 360.0, carrier_frequency=frequency,
                                 timing_phase=timing[1])
    return first, second


def capture(samples, jump_degrees, at, seed, frequency=3.0e3, snr_db=30.0, qam_order=256):
    first, second = transmitters(jump_degrees, at, frequency)
    schedule = [(0, 0), (at, 1)] if at < samples else [(0, 0)]
    return channel.generate([first, second], schedule, samples, qam_order=qam_order,
                            snr_db=snr_db, seed=seed)


def step_capture(samples, jump_degrees, at, seed, frequency=3.0e3):
    """One transmitter whose carrier phase steps at sample 'at'."""
    transmitter = channel.Transmitter(carrier_phase=0.2, carrier_frequency=frequency, timing_phase=0.4,
                                      phase_steps=((at, jump_degrees / 360.0),))
    return channel.generate([transmitter], [(0, 0)], samples, qam_order=256, snr_db=30.0, seed=seed)


class Run:
    """Drive the model one cycle at a time and keep the vectors."""

    def __init__(self, cfg):
        self.model = input_stage.HsaInput()
        self.cfg = dict(cfg)
        self.stimulus = []
        self.expect = []
        self.events = []
        self.seeds = []
        self.cycle = 0

    def step(self, smp_valid=0, smp_i=0, smp_q=0, notice_valid=0, notice_transmitter=0, rst_n=1):
        pins = {"rst_n": rst_n, "smp_valid": smp_valid, "smp_i": smp_i & 0xFFF, "smp_q": smp_q & 0xFFF,
                "notice_valid": notice_valid, "notice_transmitter": notice_transmitter}
        if not rst_n:
            self.model.reset()
        out = self.model.comb({})
        self.stimulus.append(stimulus_word(pins, self.cfg))
        self.expect.append(expect_word(out))
        if out["switch_valid"]:
            self.events.append((self.cycle, out["sample_time"], out["switch_index"], out["switch_notice"],
                                out["switch_detected"], out["switch_transmitter"]))
        if out["seed_valid"]:
            self.seeds.append((self.cycle, out["carrier_seed"], out["timing_seed"]))
        if rst_n:
            self.model.clock(dict(pins, cfg=self.cfg))
        self.cycle += 1

    def samples(self, samples_i, samples_q, notices=None):
        notices = notices or {}
        for number in range(len(samples_i)):
            notice = notices.get(number)
            self.step(1, int(samples_i[number]), int(samples_q[number]),
                      notice_valid=int(notice is not None), notice_transmitter=notice or 0)
            self.step(0)

    def write(self, name):
        directory = os.path.join(BUILD, name)
        os.makedirs(directory, exist_ok=True)
        with open(os.path.join(directory, "stimulus.hex"), "w") as handle:
            handle.writelines(f"{word:019x}\n" for word in self.stimulus)
        with open(os.path.join(directory, "expect.hex"), "w") as handle:
            handle.writelines(f"{word:046x}\n" for word in self.expect)
        return directory


def base_config(threshold=RECOMMENDED_THRESHOLD, window=1024, gain=1024):
    return {"enable": 1, "gain": gain, "detect_threshold": threshold, "notice_window": window}


def case_detection():
    # A 30 degree jump with new timing, found by the detector alone, then seeds
    signal = capture(16000, 30.0, 9000, seed=71)
    run = Run(base_config())
    for _ in range(20):
        run.step(rst_n=0)
    run.samples(signal.samples_i, signal.samples_q)
    return run, {"detections": 1, "seeds": 1}


def case_notices():
    # A notice ahead of a jump merges with it, a later notice without a jump falls back
    signal = capture(18000, -25.0, 9000, seed=72)
    run = Run(base_config(window=2048))
    for _ in range(20):
        run.step(rst_n=0)
    run.samples(signal.samples_i, signal.samples_q, notices={8700: 1, 14000: 0})
    run.step(0, notice_valid=1, notice_transmitter=1)
    return run, {"merged": 1, "fallback": 1, "seeds": 2}


def case_rules():
    # Spacing violations, enable, clipping gain, short windows and resets in traffic
    rng = np.random.default_rng(73)
    signal = capture(9000, 0.0, 10 ** 9, seed=73)
    run = Run(base_config(window=0, gain=4095))
    for _ in range(20):
        run.step(rst_n=0)
    number = 0
    while number < len(signal.samples_i):
        spacing = int(rng.choice([1, 2, 2, 2, 3, 5]))
        notice = int(rng.random() < 0.004)
        run.step(1, int(signal.samples_i[number]), int(signal.samples_q[number]),
                 notice_valid=notice, notice_transmitter=int(rng.integers(2)))
        for _ in range(spacing - 1):
            run.step(int(rng.random() < 0.05), int(rng.integers(4096)), int(rng.integers(4096)))
        number += 1
        if number == 3000:
            run.cfg["enable"] = 0
        if number == 3200:
            run.cfg["enable"] = 1
            run.cfg["gain"] = 700
        if number in (5000, 7000):
            for _ in range(int(rng.integers(16, 24))):
                run.step(1, 5, 5, rst_n=0)
            run.step(1, 100, -100)
            run.step(1, 200, -200)
    return run, {"fallback": 3}


CASES = {
    "detection": case_detection,
    "notices": case_notices,
    "rules": case_rules,
}


def check_events(name, run, wanted):
    detections = sum(1 for event in run.events if event[4] and not event[3])
    merged = sum(1 for event in run.events if event[4] and event[3])
    fallback = sum(1 for event in run.events if event[3] and not event[4])
    found = {"detections": detections, "merged": merged, "fallback": fallback, "seeds": len(run.seeds)}
    print(f"{name}: model events {found}")
    for event in run.events:
        print(f"{name}:   switch at cycle {event[0]}, sample {event[1]}, index {event[2]}, "
              f"notice {event[3]}, detected {event[4]}, transmitter {event[5]}")
    for cycle, carrier, timing in run.seeds:
        print(f"{name}:   seeds at cycle {cycle}: carrier {carrier:08x} timing {timing:08x}")
    missing = [key for key, count in wanted.items() if found[key] < count]
    if missing:
        print(f"FAIL {name}: the model shows too few {', '.join(missing)}")
        return False
    return True


def simulate(names):
    os.makedirs(BUILD, exist_ok=True)
    binary = os.path.join(BUILD, "input_tb.vvp")
    print("input: compiling the bench with Icarus")
    subprocess.run(["iverilog", "-g2012", "-o", binary] + [os.path.join(ROOT, path) for path in SOURCES],
                   check=True)
    passed = True
    for name in names:
        print(f"input: case {name}, running the model")
        run, wanted = CASES[name]()
        passed &= check_events(name, run, wanted)
        directory = run.write(name)
        print(f"input: case {name}, {run.cycle} cycles in the RTL")
        result = subprocess.run(["vvp", "-n", binary, f"+vectors={directory}", f"+cycles={run.cycle}"],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        passed &= f"PASS input" in result.stdout
    return passed


def detect_events(samples_i, samples_q, threshold):
    """Detections of the model on one capture, as (decision sample, switch index)."""
    run_model = input_stage.HsaInput()
    cfg = base_config(threshold=threshold)
    found = []
    for number in range(len(samples_i)):
        for valid in (1, 0):
            run_model.clock({"cfg": cfg, "smp_valid": valid, "smp_i": int(samples_i[number]) & 0xFFF,
                             "smp_q": int(samples_q[number]) & 0xFFF})
            if run_model.switch_valid and run_model.switch_detected:
                found.append((run_model.count, run_model.switch_index))
    return found


def detector_statistics(threshold, quiet_runs, jump_runs, quiet_samples=60000):
    print(f"detector: threshold {threshold:#06x}, 256-QAM at 30 dB SNR")
    false_count = 0
    for seed, frequency in quiet_runs:
        signal = capture(quiet_samples, 0.0, 10 ** 9, seed=seed, frequency=frequency)
        found = detect_events(signal.samples_i, signal.samples_q, threshold)
        false_count += len(found)
        print(f"detector: no jump, carrier offset {frequency / 1e3:+.0f} kHz, seed {seed}: "
              f"{len(found)} detections in {quiet_samples} samples")
    misses = 0
    latencies = []
    errors = []
    for seed, jump, at, kind in jump_runs:
        if kind == "switch":
            signal = capture(at + 4000, jump, at, seed=seed)
        else:
            signal = step_capture(at + 4000, jump, at, seed=seed)
        found = [event for event in detect_events(signal.samples_i, signal.samples_q, threshold)
                 if event[0] > at - 1000]
        if not found:
            misses += 1
            print(f"detector: {kind} {jump:+.0f} degrees at {at}: missed")
            continue
        decision, index = found[0]
        error = (index - at + INDEX_SPAN // 2) % INDEX_SPAN - INDEX_SPAN // 2
        latencies.append(decision - at)
        errors.append(error)
        print(f"detector: {kind} {jump:+.0f} degrees at {at}: decision {decision - at} samples later, "
              f"index error {error:+d}")
    total = quiet_samples * len(quiet_runs)
    print(f"detector: {false_count} false detections in {total} samples without a jump")
    print(f"detector: {len(jump_runs) - misses} of {len(jump_runs)} jumps found")
    if latencies:
        print(f"detector: latency {min(latencies)} to {max(latencies)} samples, "
              f"mean {np.mean(latencies):.0f}")
        print(f"detector: index error {min(errors):+d} to {max(errors):+d} samples, "
              f"mean absolute {np.mean(np.abs(errors)):.0f}")
    return false_count == 0 and misses == 0


def switch_capture(samples, jump_degrees, at, seed, qam_order, snr_db, ppm):
    """A swap between transmitters at opposite rate offsets, with a carrier jump at the swap."""
    turned = (300.0 + 200.0) * at / channel.SAMPLE_RATE
    first = channel.Transmitter(carrier_phase=0.1, carrier_frequency=300.0, timing_phase=0.3,
                                rate_offset_ppm=ppm)
    second = channel.Transmitter(carrier_phase=0.1 + turned + jump_degrees / 360.0, carrier_frequency=-200.0,
                                 timing_phase=0.55, rate_offset_ppm=-ppm)
    return channel.generate([first, second], [(0, 0), (at, 1)], samples, qam_order=qam_order,
                            snr_db=snr_db, seed=seed)


def index_job(job):
    seed, qam_order, snr_db, ppm, jump, at, threshold = job
    signal = switch_capture(at + 4000, jump, at, seed, qam_order, snr_db, ppm)
    found = [event for event in detect_events(signal.samples_i, signal.samples_q, threshold)
             if event[0] > at - 1000]
    if not found:
        return job, None
    index = found[0][1]
    return job, (index - at + INDEX_SPAN // 2) % INDEX_SPAN - INDEX_SPAN // 2


def index_statistics(threshold):
    from multiprocessing import Pool
    jobs = []
    number = 0
    for qam_order in (64, 256):
        for snr_db in (40.0, 30.0):
            for ppm in (200.0, -200.0):
                for jump in (25.0, -35.0, 55.0):
                    jobs.append((400 + number, qam_order, snr_db, ppm, jump, 12000 + 37 * number, threshold))
                    number += 1
    print(f"index: threshold {threshold:#06x}, {len(jobs)} switches")
    errors = []
    with Pool(3) as pool:
        for job, error in pool.imap(index_job, jobs):
            seed, qam_order, snr_db, ppm, jump, at, _ = job
            text = "missed" if error is None else f"index error {error:+d}"
            print(f"index: {qam_order}-QAM {snr_db:.0f} dB {ppm:+.0f} ppm jump {jump:+.0f} at {at}: {text}")
            if error is not None:
                errors.append(error)
    if errors:
        print(f"index: {len(errors)} of {len(jobs)} found, error {min(errors):+d} to {max(errors):+d}, "
              f"mean absolute {np.mean(np.abs(errors)):.0f}")
        print(f"index: sorted errors {sorted(errors)}")
    return len(errors) == len(jobs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("bench", "detector", "index"), nargs="?", default="bench")
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    parser.add_argument("--threshold", type=lambda text: int(text, 0), default=RECOMMENDED_THRESHOLD)
    args = parser.parse_args()
    if args.mode == "bench":
        passed = simulate(args.case or list(CASES))
        print("PASS input unit" if passed else "FAIL input unit")
    elif args.mode == "index":
        passed = index_statistics(args.threshold)
        print("PASS input index" if passed else "FAIL input index")
    else:
        quiet = [(100 + number, frequency) for number, frequency in
                 enumerate((0.0, 2.0e3, -5.0e3, 10.0e3, -15.0e3))]
        angles = (20, -20, 25, -25, 30, -30, 40, -40, 20, -20, 60, -60)
        jumps = [(200 + number, jump, 12000 + 41 * number, "switch") for number, jump in enumerate(angles)]
        jumps += [(300 + number, jump, 12000 + 53 * number, "step") for number, jump in enumerate(angles)]
        passed = detector_statistics(args.threshold, quiet, jumps)
        print("PASS input detector" if passed else "FAIL input detector")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
