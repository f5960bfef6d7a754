#!/usr/bin/env python3
"""Check hsa_farrow and hsa_gardner against the front-end model, cycle by cycle."""

import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from hsa_model import channel  # noqa: E402
from hsa_model.front_end import KICK_LIMIT, FrontEnd, nco_step, signed32  # noqa: E402

BUILD = os.path.join(ROOT, "build", "front_end")
SOURCES = ["rtl/hsa_pkg.sv", "rtl/hsa_farrow.sv", "rtl/hsa_gardner.sv", "tests/unit/front_end_tb.sv"]
HALF_SYMBOL = 1 << 31
KICK_STEPS = 4
IDLE = {"rst_n": 1, "sample_valid": 0, "sample_erase": 0, "load_any": 0,
        "load_phase_enable": 0, "load_rate_enable": 0, "kp": 4, "ki": 14,
        "sample_i": 0, "sample_q": 0, "load_phase": 0, "load_rate": 0}


def rate_word(ppm):
    return round(2 ** 31 * ppm * 1.0e-6) & 0xFFFFFFFF


def pack_stimulus(line):
    fields = [(line["rst_n"], 1), (line["sample_valid"], 1), (line["sample_erase"], 1),
              (line["load_any"], 1), (line["load_phase_enable"], 1), (line["load_rate_enable"], 1),
              (line["kp"], 5), (line["ki"], 5), (line["sample_i"], 12), (line["sample_q"], 12),
              (line["load_phase"], 32), (line["load_rate"], 32)]
    return pack(fields, 26)


def pack_expected(out):
    fields = [(0, 1), (out["step_valid"], 1), (out["step_count"], 2), (out["step_fraction"], 10),
              (out["step_on_time"], 1), (out["interpolant_valid"], 1), (out["interpolant_i"], 12),
              (out["interpolant_q"], 12), (out["interpolant_erase"], 1), (out["interpolant_on_time"], 1),
              (out["symbol_valid"], 1), (out["symbol_i"], 12), (out["symbol_q"], 12),
              (out["symbol_erase"], 1), (out["timing_phase"], 32), (out["timing_rate"], 32),
              (out["windback_timing_phase"], 32)]
    return pack(fields, 41)


def pack(fields, digits):
    word = 0
    for value, bits in fields:
        word = (word << bits) | (int(value) & ((1 << bits) - 1))
    return f"{word:0{digits}x}"


def model_inputs(line):
    inputs = {name: line[name] for name in ("sample_valid", "sample_erase", "load_any",
                                            "load_phase_enable", "load_rate_enable",
                                            "load_phase", "load_rate")}
    inputs["sample_i"] = line["sample_i"]
    inputs["sample_q"] = line["sample_q"]
    inputs["cfg"] = {"timing_kp_shift": line["kp"], "timing_ki_shift": line["ki"]}
    return inputs


class Recorder:
    """Run the model over a list of stimulus lines and gather figures."""

    def __init__(self):
        self.front_end = FrontEnd()
        self.outputs = []
        self.last_symbol = None
        self.spacing = None
        self.steps = {0: 0, 1: 0, 2: 0}
        self.saturated = 0
        self.queue_peak = 0
        self.clean_symbols = []

    def run(self, lines):
        for cycle, line in enumerate(lines):
            if not line["rst_n"]:
                self.front_end.reset()
            inputs = model_inputs(line)
            out = self.front_end.comb(inputs)
            self.outputs.append(out)
            if out["step_valid"]:
                self.steps[out["step_count"]] += 1
            if out["interpolant_valid"] and abs(out["interpolant_i"]) in (2047, 2048):
                self.saturated += 1
            if out["symbol_valid"]:
                if self.last_symbol is not None:
                    gap = cycle - self.last_symbol
                    self.spacing = gap if self.spacing is None else min(self.spacing, gap)
                self.last_symbol = cycle
                if not out["symbol_erase"]:
                    self.clean_symbols.append(complex(out["symbol_i"], out["symbol_q"]))
            if line["rst_n"]:
                self.front_end.clock(inputs)
                self.queue_peak = max(self.queue_peak, len(self.front_end.farrow.queue))


def reset_lines(count):
    return [dict(IDLE, rst_n=0) for _ in range(count)]


def traffic(samples_i, samples_q, gaps, rng=None, erase_rate=0.0, kp=4, ki=14):
    """Yield stimulus lines for the samples with the given cycle gaps."""
    lines = []
    for number, gap in enumerate(gaps):
        erase = int(rng is not None and rng.random() < erase_rate)
        lines.append(dict(IDLE, sample_valid=1, sample_i=int(samples_i[number]),
                          sample_q=int(samples_q[number]), sample_erase=erase, kp=kp, ki=ki))
        lines.extend(dict(IDLE, kp=kp, ki=ki) for _ in range(gap - 1))
    return lines


def load_line(phase=None, rate=None, kp=4, ki=14):
    line = dict(IDLE, load_any=1, kp=kp, ki=ki)
    if phase is not None:
        line["load_phase_enable"] = 1
        line["load_phase"] = phase
    if rate is not None:
        line["load_rate_enable"] = 1
        line["load_rate"] = rate
    return line


def case_lock(ppm, samples, seed):
    # Pull in from rate 0 at the nominal cadence
    capture = channel.generate([channel.Transmitter(timing_phase=0.37, rate_offset_ppm=ppm)],
                               [(0, 0)], samples, qam_order=256, snr_db=35.0, seed=seed)
    lines = reset_lines(4)
    lines += traffic(capture.samples_i, capture.samples_q, [2] * samples)
    return lines, capture.scale, []


def case_irregular(samples, seed):
    # Random gaps, erased samples, loads, a reset in mid-traffic and gain changes
    rng = np.random.default_rng(seed)
    capture = channel.generate([channel.Transmitter(timing_phase=0.81, rate_offset_ppm=150.0)],
                               [(0, 0)], samples, qam_order=64, snr_db=30.0, seed=seed)
    gaps = rng.choice([2, 2, 2, 3, 4, 7], samples)
    lines = reset_lines(3)
    lines.append(load_line(rate=rate_word(150.0)))
    body = traffic(capture.samples_i, capture.samples_q, gaps, rng, erase_rate=0.01)
    for position in sorted(rng.choice(len(body), 40, replace=False), reverse=True):
        choice = rng.integers(4)
        if choice == 0:
            line = load_line(phase=int(rng.integers(1 << 32)))
        elif choice == 1:
            line = load_line(rate=rate_word(float(rng.uniform(-200.0, 200.0))))
        elif choice == 2:
            line = load_line(phase=int(rng.integers(1 << 32)), rate=rate_word(120.0))
        else:
            line = load_line()
        merged = dict(body[position])
        for name in ("load_any", "load_phase_enable", "load_rate_enable", "load_phase", "load_rate"):
            merged[name] = line[name]
        body[position] = merged
    middle = len(body) // 2
    body[middle:middle] = reset_lines(5)
    for number in range(len(body) * 3 // 4, len(body)):
        body[number]["kp"] = 2
        body[number]["ki"] = 11
    return lines + body, None, []


def case_stress(samples, seed):
    # Full-scale noise and high gains, so steps of 0 and 2 and saturation occur
    rng = np.random.default_rng(seed)
    samples_i = rng.integers(-2048, 2048, samples)
    samples_q = rng.integers(-2048, 2048, samples)
    gaps = rng.choice([2, 2, 3, 5], samples)
    lines = reset_lines(2)
    lines.append(load_line(rate=rate_word(-400.0), kp=0, ki=6))
    lines += traffic(samples_i, samples_q, gaps, rng, erase_rate=0.02, kp=0, ki=6)
    for number in range(len(lines) // 2, len(lines)):
        lines[number]["kp"] = 1
        lines[number]["ki"] = 31
    return lines, None, []


def case_phase_loads(samples, seed):
    # Timing phase loads into a locked path, several while a kick is pending
    rng = np.random.default_rng(seed)
    capture = channel.generate([channel.Transmitter(timing_phase=0.6, rate_offset_ppm=-120.0)],
                               [(0, 0)], samples, qam_order=64, snr_db=35.0, seed=seed)
    gaps = rng.choice([2, 2, 2, 3], samples)
    lines = reset_lines(4)
    lines.append(load_line(rate=rate_word(-120.0)))
    lines += traffic(capture.samples_i, capture.samples_q, gaps)

    # Plan loads near zero, a quarter and half a symbol away, twice with a shift of 401 cycles
    single = [0, 1, -1, 1 << 16, -(1 << 16), KICK_LIMIT, KICK_LIMIT + 1, -KICK_LIMIT, -KICK_LIMIT - 1,
              HALF_SYMBOL - 1, -HALF_SYMBOL, -HALF_SYMBOL + 1, HALF_SYMBOL - 256]

    # Follow a large load with a second one, a load of other words or a rate load
    pairs = [(HALF_SYMBOL - 1, 2, "phase", -HALF_SYMBOL + 1), (-HALF_SYMBOL, 1, "phase", 1 << 12),
             (-HALF_SYMBOL, 3, "phase", HALF_SYMBOL - 1), (HALF_SYMBOL - 1, 2, "other", None),
             (-HALF_SYMBOL + 5, 3, "rate", None), (HALF_SYMBOL - 1, 0, "phase and rate", None)]
    plan = {}
    position = 16000
    for delta in single:
        for offset in (0, 401):
            plan[position + offset] = ("phase", delta)
        position += 802
    for first, spacing, kind, second in pairs:
        for offset in (0, 401):
            plan[position + offset + spacing] = (kind, second if spacing else first)
            if spacing:
                plan[position + offset] = ("phase", first)
        position += 802
    if position >= len(lines):
        raise SystemExit("phase_loads: the capture is too short for the loads")
    planned = sum(kind not in ("other", "rate") for kind, _ in plan.values())
    return lines, None, check_windows(apply_loads(lines, plan), planned)


def apply_loads(lines, plan):
    """Merge the planned loads into the lines and follow the steps after each phase load."""
    front_end = FrontEnd()
    gardner = front_end.gardner
    windows = []
    for number, line in enumerate(lines):
        # Place the load at its distance from the phase that this cycle leaves
        if number in plan:
            kind, delta = plan[number]
            phase = None
            if kind not in ("other", "rate"):
                kick = max(-KICK_LIMIT, min(KICK_LIMIT, gardner.kick))
                stepped = nco_step(gardner.phase, gardner.rate, kick)[1]
                phase_free = stepped if gardner.step_request else gardner.phase
                phase = (phase_free + delta) & 0xFFFFFFFF
            rate = rate_word(-150.0) if kind.endswith("rate") else None
            load = load_line(phase=phase, rate=rate)
            for name in ("load_any", "load_phase_enable", "load_rate_enable", "load_phase", "load_rate"):
                line[name] = load[name]

        # Clock the model, noting the step and any loop update
        window = windows[-1] if windows else None
        following = window is not None and window["steps"] < KICK_STEPS and not window["superseded"]
        stepping = gardner.step_request
        before = gardner.phase
        rate = signed32(gardner.rate)
        updated = gardner.u_valid and not gardner.u_erase and not line["load_any"]
        if not line["rst_n"]:
            front_end.reset()
        else:
            front_end.clock(model_inputs(line))

        # Start a window at each phase load, and follow its steps
        if line["load_phase_enable"]:
            if following:
                window["superseded"] = True
            windows.append({"cycle": number, "load": line["load_phase"], "phase": gardner.phase,
                            "kick": gardner.kick, "stepping": stepping, "steps": 0, "counts": 0,
                            "increments": 0, "updated": False, "superseded": False, "faults": []})
        elif following:
            window["updated"] |= updated
            if stepping:
                increment = (gardner.phase - before) & 0xFFFFFFFF
                window["steps"] += 1
                window["counts"] += gardner.step_count
                window["increments"] += HALF_SYMBOL + rate
                window["after"] = gardner.phase
                if abs(increment - HALF_SYMBOL - rate) > KICK_LIMIT:
                    window["faults"].append(f"step {window['steps']} of {increment:08x} at rate {rate}")
    return windows


def check_windows(windows, planned):
    """Check that the steps after each load spend its kick and count every instant it passes."""
    faults = []
    checked = 0
    for window in windows:
        if window["superseded"]:
            continue
        if window["updated"] or window["steps"] < KICK_STEPS:
            faults.append(f"load in cycle {window['cycle']} not followed over {KICK_STEPS} clean steps")
            continue
        difference = signed32(window["load"] - window["phase"])
        counts = ((window["phase"] & (HALF_SYMBOL - 1)) + window["increments"] + difference) >> 31
        phase = (window["load"] + window["increments"]) & 0xFFFFFFFF
        if window["kick"] != difference:
            faults.append(f"load in cycle {window['cycle']} leaves kick {window['kick']}, difference {difference}")
        if window["counts"] != counts:
            faults.append(f"load in cycle {window['cycle']} counts {window['counts']} instants, expected {counts}")
        if window["after"] != phase:
            faults.append(f"load in cycle {window['cycle']} reaches phase {window['after']:08x}, expected {phase:08x}")
        faults += [f"load in cycle {window['cycle']}: {fault}" for fault in window["faults"]]
        checked += 1
    superseded = sum(window["superseded"] for window in windows)
    stepping = sum(window["stepping"] for window in windows)
    print(f"phase_loads: {len(windows)} phase loads of {planned} planned, {stepping} in a cycle with an NCO step, "
          f"{checked} followed over {KICK_STEPS} steps, {superseded} replaced while their kick was pending",
          flush=True)
    if len(windows) != planned:
        faults.append(f"{len(windows)} phase loads made, {planned} planned")
    if stepping in (0, len(windows)):
        faults.append("the loads all met the same part of the NCO cycle")
    return faults


def error_vector_db(recorder, scale):
    # Compare the last symbols with the nearest 256-QAM points
    symbols = np.array(recorder.clean_symbols[-4000:]) / scale
    nearest = np.clip(2.0 * np.round((symbols.real - 1.0) / 2.0) + 1.0, -15, 15) \
        + 1j * np.clip(2.0 * np.round((symbols.imag - 1.0) / 2.0) + 1.0, -15, 15)
    return 10.0 * np.log10(np.mean(np.abs(symbols - nearest) ** 2) / np.mean(np.abs(nearest) ** 2))


def write_case(name, lines):
    folder = os.path.join(BUILD, name)
    os.makedirs(folder, exist_ok=True)
    recorder = Recorder()
    recorder.run(lines)
    with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
        handle.write("\n".join(pack_stimulus(line) for line in lines) + "\n")
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        handle.write("\n".join(pack_expected(out) for out in recorder.outputs) + "\n")
    with open(os.path.join(folder, "length.hex"), "w") as handle:
        handle.write(f"{len(lines):08x}\n")
    gardner = recorder.front_end.gardner
    print(f"{name}: {len(lines)} cycles, steps of 0/1/2: {recorder.steps[0]}/{recorder.steps[1]}/"
          f"{recorder.steps[2]}, shortest symbol spacing {recorder.spacing} cycles, "
          f"weight queue peak {recorder.queue_peak}, saturated interpolants {recorder.saturated}, "
          f"final rate {signed32(gardner.rate)}", flush=True)
    return folder, recorder


def build():
    print("building the bench with Verilator", flush=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
               "--top-module", "front_end_tb", "--Mdir", os.path.join(BUILD, "obj"), "-j", "2"]
    subprocess.run(command + SOURCES, cwd=ROOT, check=True, stdout=subprocess.DEVNULL)


def simulate(folder):
    binary = os.path.join(BUILD, "obj", "Vfront_end_tb")
    result = subprocess.run([binary, f"+vectors={folder}"], cwd=ROOT, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    for line in lines:
        print("  " + line)
    return result.returncode == 0 and "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines)


def main():
    os.makedirs(BUILD, exist_ok=True)
    cases = [
        ("lock_plus_200ppm", case_lock(200.0, 30000, 3)),
        ("lock_minus_200ppm", case_lock(-200.0, 30000, 4)),
        ("irregular", case_irregular(20000, 5)),
        ("stress", case_stress(12000, 6)),
        ("phase_loads", case_phase_loads(16000, 7)),
    ]
    folders = []
    failed = []
    for name, (lines, scale, faults) in cases:
        folder, recorder = write_case(name, lines)
        folders.append((name, folder))
        if scale is not None:
            print(f"{name}: error vector of the last 4,000 symbols {error_vector_db(recorder, scale):.1f} dB",
                  flush=True)
        for fault in faults:
            print(f"{name}: {fault}")
        if faults:
            failed.append(name)
    build()
    for name, folder in folders:
        print(f"running {name}", flush=True)
        if not simulate(folder):
            failed.append(name)
    if failed:
        print("FRONT END CHECK FAIL: " + ", ".join(failed))
        return 1
    print("FRONT END CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
