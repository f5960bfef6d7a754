#!/usr/bin/env python3
# Path unit bench driver
import argparse
import math
import pathlib
import random
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from hsa_model import channel  # noqa: E402
from hsa_model.path import EQ_TAPS, HsaPath, state_words  # noqa: E402

BUILD = ROOT / "build" / "path"
SOURCES = [
    "rtl/hsa_pkg.sv",
    "rtl/hsa_sine_table.sv",
    "rtl/hsa_derotator.sv",
    "rtl/hsa_equalizer.sv",
    "rtl/hsa_slicer.sv",
    "rtl/hsa_carrier_loop.sv",
    "rtl/hsa_farrow.sv",
    "rtl/hsa_gardner.sv",
    "rtl/hsa_path.sv",
    "tests/unit/path_tb.sv",
]
QAM_INDEX = {4: 0, 16: 1, 64: 2, 256: 3}
WORDS = state_words(EQ_TAPS)
ALL_WORDS = (1 << WORDS) - 1


def level_backoff(order, level):
    """Back-off that puts a QAM level at the given soft value in the 12-bit samples."""
    axis_rms = math.sqrt(channel.mean_symbol_energy(order) / 2.0)
    return 20.0 * math.log10(channel.FULL_SCALE / (level * axis_rms))


def sample_word(sample_i, sample_q, count):
    return ((sample_i & 0xFFF) << 20) | ((sample_q & 0xFFF) << 8) | (count & 0xF)


class Case:
    def __init__(self, name, order, samples, transmitter, snr_db=32.0, seed=1):
        self.name = name
        self.order = order
        self.samples = samples
        self.transmitter = transmitter
        self.snr_db = snr_db
        self.seed = seed
        self.cfg = {
            "qam_order": QAM_INDEX[order],
            "carrier_kp_shift": 2,
            "carrier_ki_shift": 10,
            "timing_kp_shift": 4,
            "timing_ki_shift": 14,
            "lms_shift": 5,
            "lock_threshold": 3000,
        }
        self.resets = set()
        self.gaps = {}
        self.erase_spans = []
        self.disable_spans = []
        self.sequence_breaks = set()
        self.word_loads = {}
        self.full_loads = set()
        self.marks = set()
        self.level = 128


def build_cases():
    cases = []

    # Acquire from reset with offsets
    tx = channel.Transmitter(carrier_phase=0.02, carrier_frequency=2.0e3, timing_phase=0.3,
                             rate_offset_ppm=50.0)
    cases.append(Case("acquire_16qam", 16, 8000, tx))

    # Track 256-QAM through an echo
    tx = channel.Transmitter(carrier_phase=0.01, carrier_frequency=500.0, timing_phase=0.0,
                             rate_offset_ppm=0.0, echoes=((0.0, 1.0 + 0.0j), (1.0, 0.025 + 0.015j)))
    case = Case("track_256qam", 256, 8000, tx, snr_db=38.0, seed=2)
    case.cfg["carrier_kp_shift"] = 4
    case.cfg["carrier_ki_shift"] = 12
    case.cfg["lms_shift"] = 8
    case.cfg["timing_kp_shift"] = 8
    case.cfg["timing_ki_shift"] = 18
    case.cfg["lock_threshold"] = 2500

    # Rotated corners need headroom, so the samples carry a level of 90 and the cursor
    # tap, loaded before traffic as the host would program it, restores 128.
    case.level = 90
    case.full_loads = {2}
    cases.append(case)

    # Run the far end fast and slow, so symbols come 2, 3, 5 and 6 cycles apart
    tx = channel.Transmitter(carrier_phase=0.2, carrier_frequency=5.0e3, timing_phase=0.0,
                             rate_offset_ppm=200.0)
    case = Case("fast_qpsk", 4, 12000, tx, snr_db=25.0, seed=3)
    case.cfg["carrier_kp_shift"] = 0
    case.cfg["carrier_ki_shift"] = 8
    cases.append(case)
    tx = channel.Transmitter(carrier_phase=0.05, carrier_frequency=-1.0e3, timing_phase=0.2,
                             rate_offset_ppm=-200.0, echoes=((0.0, 1.0 + 0.0j), (1.0, 0.1 - 0.04j)))
    cases.append(Case("slow_64qam", 64, 12000, tx, snr_db=34.0, seed=4))

    # Loads, erasures, pauses, sequence breaks and a reset in mid-traffic
    tx = channel.Transmitter(carrier_phase=0.03, carrier_frequency=1.5e3, timing_phase=0.25,
                             rate_offset_ppm=80.0)
    case = Case("loads_16qam", 16, 10000, tx, seed=5)
    rng = random.Random(5)
    case.gaps = {rng.randrange(100, 9900): rng.choice((1, 2, 5)) for _ in range(60)}
    case.erase_spans = [(3000, 3040), (6100, 6101)]
    case.disable_spans = [(4000, 4100), (6500, 6502)]
    case.sequence_breaks = {1200, 1201, 5005, 7777}
    start = 2 * 2500
    for word in range(WORDS):
        case.word_loads[start + word] = word
    case.word_loads[2 * 5200 + 1] = 2 * EQ_TAPS + 1
    case.word_loads[2 * 8300] = 5
    case.full_loads = {2 * 7000 + 1, 2 * 7001 + 1}
    case.resets = {2 * 9000 + cycle for cycle in range(20)}

    # Takeover marks alone, in an erased span, while disabled, beside a full load and
    # in four cycles running, so that one meets a symbol
    case.marks = {2 * 3500 + 1, 2 * 3020, 2 * 4050, 2 * 7000, 2 * 8000} | {2 * 5500 + cycle for cycle in range(4)}
    cases.append(case)
    return cases


def current_state(model, cfg, bus):
    idle = {"cfg": cfg, "in_valid": 0, "in_word": 0, "in_index": 0, "in_enable": 0,
            "in_erase": 0, "load_enable": 0, "load_state": [0] * WORDS}
    return list(model.comb(idle)[bus])


def perturbed(words, rng):
    """A predicted state near the present one: small tap, frequency and rate errors, any phase."""
    spread = [1 << 22] * (2 * EQ_TAPS) + [1 << 31, 1 << 16, 1 << 28, 1 << 14]
    return [(word + rng.randrange(-limit, limit)) & 0xFFFFFFFF for word, limit in zip(words, spread)]


def schedule_samples(case):
    """Cycle of every sample: two cycles apart, with the case's extra gaps."""
    cycles = []
    cycle = 8
    for index in range(case.samples):
        cycles.append(cycle)
        cycle += 2 + case.gaps.get(index, 0)
    return cycles, cycle + 40


def write_case(case):
    print(f"path_test: generating {case.name}", flush=True)
    capture = channel.generate([case.transmitter], [(0, 0)], case.samples, qam_order=case.order,
                               snr_db=case.snr_db, backoff_db=level_backoff(case.order, case.level),
                               seed=case.seed)
    sample_cycles, total = schedule_samples(case)
    at_cycle = {cycle: index for index, cycle in enumerate(sample_cycles)}
    rng = random.Random(case.seed)
    model = HsaPath(EQ_TAPS)
    directory = BUILD / "cases" / case.name
    directory.mkdir(parents=True, exist_ok=True)
    cfg = case.cfg
    stimulus = [" ".join(f"{value:x}" for value in (
        cfg["qam_order"], cfg["carrier_kp_shift"], cfg["carrier_ki_shift"], cfg["timing_kp_shift"],
        cfg["timing_ki_shift"], cfg["lms_shift"], cfg["lock_threshold"], total))]
    expected = []
    sequence = 0
    summary = {"symbols": 0, "erased": 0, "locked_cycles": 0, "flagged": 0, "faults": []}
    flag_expected = 0
    previous_enable = 1
    erased_after_enable = None
    for cycle in range(total):
        reset = cycle in case.resets
        index = at_cycle.get(cycle)
        valid = index is not None
        word = 0
        erase = 0
        if valid:
            count = sequence + (3 if index in case.sequence_breaks else 0)
            word = sample_word(int(capture.samples_i[index]), int(capture.samples_q[index]), count)
            sequence = count + 1
            erase = int(any(first <= index < last for first, last in case.erase_spans))
        enable = int(not any(2 * first <= cycle < 2 * last for first, last in case.disable_spans))
        load_enable = 0
        load_state = [0] * WORDS
        if cycle in case.word_loads:
            load_enable = 1 << case.word_loads[cycle]
            load_state = perturbed(current_state(model, cfg, "state"), rng)
        if cycle in case.full_loads:
            load_enable = ALL_WORDS
            load_state = current_state(model, cfg, "windback_state")
            if cycle < 8:
                load_state[2] = round(128.0 / case.level * (1 << 30))
        mark = int(cycle in case.marks)
        inputs = {
            "cfg": cfg,
            "in_valid": int(valid),
            "in_word": word,
            "in_index": 0,
            "in_enable": enable,
            "in_erase": erase,
            "load_enable": load_enable,
            "load_state": load_state,
            "mark_takeover": mark,
        }
        line = f"{int(reset):x} {int(valid):x} {enable:x} {erase:x} {word:08x} {load_enable:x} {mark:x}"
        if load_enable:
            line += "\n" + " ".join(f"{value & 0xFFFFFFFF:08x}" for value in load_state)
        stimulus.append(line)

        # The model holds its reset state in every cycle of a reset
        if reset:
            model.reset()
        outputs = model.comb(inputs)
        fields = [outputs["symbol_valid"], outputs["symbol_i"] & 0xFFF, outputs["symbol_q"] & 0xFFF,
                  outputs["symbol_erasure"], outputs["symbol_takeover"], outputs["lock"],
                  outputs["sequence_error"]]
        fields += outputs["state"] + outputs["windback_state"]
        expected.append(" ".join(f"{value:x}" for value in fields))
        if outputs["symbol_valid"]:
            summary["symbols"] += 1
            summary["erased"] += outputs["symbol_erasure"]

        # Flag the first clean symbol after a mark or a load of every word
        clean = outputs["symbol_valid"] and not outputs["symbol_erasure"]
        if reset:
            flag_expected = 0
        elif clean and outputs["symbol_takeover"] != flag_expected:
            summary["faults"].append(f"takeover flag {outputs['symbol_takeover']} in cycle {cycle}, "
                                     f"expected {flag_expected}")
        summary["flagged"] += outputs["symbol_takeover"]
        if not reset:
            if mark or load_enable == ALL_WORDS:
                flag_expected = 1
            elif clean:
                flag_expected = 0

        # Check the disable rule on the model, which the RTL must then match
        if not reset:
            back = model.back_end
            if previous_enable and not enable and not (back.skid or any(back.stage)):
                summary["faults"].append(f"no symbol in flight at the disable in cycle {cycle}")
            if not enable and outputs["symbol_valid"]:
                summary["faults"].append(f"symbol while disabled in cycle {cycle}")
            if enable and not previous_enable:
                erased_after_enable = 0
            if erased_after_enable is not None and outputs["symbol_valid"]:
                if outputs["symbol_erasure"]:
                    erased_after_enable += 1
                else:
                    print(f"path_test: {case.name} {erased_after_enable} symbols erased after the enable "
                          f"before cycle {cycle}", flush=True)
                    if erased_after_enable < EQ_TAPS:
                        summary["faults"].append(
                            f"clean symbol in cycle {cycle} after {erased_after_enable} erased ones")
                    erased_after_enable = None
            previous_enable = enable
        summary["locked_cycles"] += outputs["lock"]
        if not reset:
            model.clock(inputs)

    (directory / "stimulus.txt").write_text("\n".join(stimulus) + "\n")
    (directory / "expected.txt").write_text("\n".join(expected) + "\n")
    print(f"path_test: {case.name} model gives {summary['symbols']} symbols, "
          f"{summary['erased']} erased, {summary['flagged']} with the takeover flag, "
          f"lock in {summary['locked_cycles']} of {total} cycles", flush=True)
    return summary


def build_bench():
    print("path_test: building the Verilator bench", flush=True)
    (BUILD / "obj").mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-UNUSEDSIGNAL",
               "-Wno-UNUSEDPARAM", "--top-module", "path_tb", "-Mdir", str(BUILD / "obj"),
               "-o", "path_tb"] + [str(ROOT / source) for source in SOURCES]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        raise SystemExit("path_test: the bench did not build")


def run_case(case):
    print(f"path_test: running {case.name}", flush=True)
    result = subprocess.run([str(BUILD / "obj" / "path_tb"), f"+case={case.name}"], cwd=ROOT,
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    for line in output.splitlines():
        if line.startswith("path_tb:"):
            print("  " + line)
    passed = result.returncode == 0 and f"path_tb: PASS {case.name}" in output
    latency = re.search(r"latency (\d+) to (\d+) cycles over (\d+)", output)
    return passed, latency


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", action="append", help="run only these cases")
    arguments = parser.parse_args()
    cases = [case for case in build_cases() if not arguments.case or case.name in arguments.case]
    build_bench()
    passed = 0
    failed = 0
    latencies = []
    for case in cases:
        summary = write_case(case)
        ok, latency = run_case(case)

        # Every case must lock and give clean symbols, or the comparison proves little
        if summary["locked_cycles"] == 0 or summary["symbols"] <= summary["erased"]:
            print(f"path_test: {case.name} never locks in the model")
            ok = False
        if case.marks and summary["flagged"] == 0:
            print(f"path_test: {case.name} flags no symbol after its takeover marks")
            ok = False
        for fault in summary["faults"]:
            print(f"path_test: {case.name} {fault}")
            ok = False
        if latency:
            latencies.append((int(latency.group(1)), int(latency.group(2))))
        if ok:
            passed += 1
        else:
            failed += 1
    if latencies:
        low = min(value[0] for value in latencies)
        high = max(value[1] for value in latencies)
        print(f"path_test: carrier loop latency on the RTL {low} to {high} cycles (limit 13)")
        if high > 13:
            print("path_test: carrier loop latency over the limit")
            failed += 1
    else:
        print("path_test: carrier loop latency was not measured")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
