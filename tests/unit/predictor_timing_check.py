#!/usr/bin/env python3
# Preload timing check on the models

import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from hsa_model import channel  # noqa: E402
from hsa_model.buffer import HsaBuffer  # noqa: E402
from hsa_model.host import HsaHost  # noqa: E402
from hsa_model.input_stage import HsaInput  # noqa: E402
from hsa_model.path import HsaPath  # noqa: E402
from hsa_model.predictor import (  # noqa: E402
    HsaPredictor,
    STATE_WORDS,
    WORD_TIMING_PHASE,
    WORD_TIMING_RATE,
    timing_word,
)

SWAP_SAMPLE = 3000
NOTICE_SAMPLE = 3020
SAMPLE_COUNT = 4400
LIMIT = 0.1
KICK_SAMPLES = 4
KICK_STEPS = 2
TURN = float(1 << 32)


def base_config():
    cfg = HsaHost().config()
    cfg.update({"enable": 1, "qam_order": 3, "notice_window": 0, "detect_threshold": 0xFFFF})
    return cfg


def incoming_transmitter(rng):
    return channel.Transmitter(
        carrier_phase=float(rng.uniform()),
        carrier_frequency=float(rng.uniform(-10.0e3, 10.0e3)),
        timing_phase=float(rng.uniform()),
        rate_offset_ppm=float(rng.choice([-1.0, 1.0]) * rng.uniform(50.0, 200.0)),
    )


def symbol_error(phase_word, truth):
    """Distance of a Q0.32 timing phase from the true phase, in symbols."""
    return (phase_word / TURN - truth + 0.5) % 1.0 - 0.5


def run_case(seed, wait):
    """Swap to a new transmitter, seed after a notice, preload and compare the loaded phase.

    wait delays the predictor's acceptance by that many cycles, as a host record access
    in progress would.
    """
    rng = np.random.default_rng(seed)
    outgoing = channel.Transmitter(timing_phase=float(rng.uniform()), carrier_phase=float(rng.uniform()))
    incoming = incoming_transmitter(rng)
    capture = channel.generate((outgoing, incoming), ((0, 0), (SWAP_SAMPLE, 1)), SAMPLE_COUNT,
                               qam_order=256, snr_db=30.0, seed=seed)
    rate = int(round(2.0 ** 31 * incoming.rate_offset_ppm * 1.0e-6))

    cfg = base_config()
    stage = HsaInput()
    buffer = HsaBuffer()
    shadow = HsaPath()
    predictor = HsaPredictor()

    # Program the incoming record with the true rate and no drift
    predictor.entry(1, WORD_TIMING_RATE)[0] = rate & 0xFFFFFFFF
    predictor.stamp[1] = 0

    request = 0
    request_at = None
    predictor_gate = 0
    shadow_gate = 0
    first_seed_index = None
    measured_seed = None
    load_cycle = None
    sent_word = None
    result = None
    cycle = 0
    for number in range(SAMPLE_COUNT):
        for slot in (0, 1):
            pins = {"cfg": cfg, "smp_valid": int(slot == 0),
                    "smp_i": int(capture.samples_i[number]) & 0xFFF,
                    "smp_q": int(capture.samples_q[number]) & 0xFFF,
                    "notice_valid": int(slot == 0 and number == NOTICE_SAMPLE),
                    "notice_transmitter": 1}
            staged = stage.comb({})
            buffered = buffer.comb({})
            preload = predictor.comb({})

            # Note the seed window and the seeds
            if staged["switch_valid"] and measured_seed is None:
                first_seed_index = None
            if first_seed_index is None and staged["write_valid"] and stage.seed_active:
                first_seed_index = staged["sample_time"]
            if staged["seed_valid"] and request_at is None:
                measured_seed = staged["timing_seed"]
                request_at = cycle + 1 + wait

            # Stand-in for the switch control's preload level
            if request_at is not None and cycle == request_at and load_cycle is None:
                request = 1

            # Shadow path loads
            load_enable = 0
            if preload["preload_valid"]:
                load_enable = 1 << preload["preload_word"]
                if preload["preload_word"] == WORD_TIMING_PHASE:
                    load_cycle = cycle
                    sent_word = preload["preload_data"]
            path_inputs = {"cfg": cfg, "in_valid": buffered["live_valid"],
                           "in_word": buffered["live_word"] or 0,
                           "in_index": buffered["live_index"] or 0,
                           "in_enable": 1, "in_erase": 0,
                           "load_enable": load_enable,
                           "load_state": [preload["preload_data"]] * STATE_WORDS}

            # Phase that steps the first sample at or after the load. The load keeps the
            # stored phase and leaves the change as kick, so add the kick still pending.
            if load_cycle is not None and result is None and buffered["live_valid"]:
                result = {"index": buffered["live_index"], "presented": cycle, "kicks": []}
            if result is not None and "phase" not in result and cycle == result["presented"] + 1:
                stored = shadow.comb(path_inputs)["state"][WORD_TIMING_PHASE]
                result["phase"] = (stored + shadow.front_end.gardner.kick) & 0xFFFFFFFF

            # Kick left after each step, seen when the next sample arrives
            if result is not None and cycle > result["presented"] and buffered["live_valid"] \
                    and len(result["kicks"]) < KICK_SAMPLES:
                result["kicks"].append(shadow.front_end.gardner.kick)

            # Edges, with each gate one cycle behind its enable
            if predictor_gate:
                predictor.clock({"sample_time": staged["sample_time"], "preload_request": request,
                                 "preload_transmitter": 1, "carrier_seed": staged["carrier_seed"],
                                 "timing_seed": staged["timing_seed"], "main_state": [0] * STATE_WORDS})
            if shadow_gate:
                shadow.clock(path_inputs)
            buffer.clock(staged)
            stage.clock(pins)
            predictor_gate = request
            shadow_gate = shadow_gate or request
            if preload["preload_done"]:
                request = 0
            cycle += 1

    if result is None or "phase" not in result:
        raise SystemExit("predictor_timing_check: seed %d, the preload never reached the shadow path" % seed)

    # True far-end time at the sample, in symbols
    index = result["index"]
    truth = (index / incoming.symbol_period() - incoming.timing_phase) % 1.0
    centre = first_seed_index + 127.5
    return {
        "seed": seed,
        "ppm": incoming.rate_offset_ppm,
        "index": index,
        "odd": index & 1,
        "age": index - centre,
        "word_error": symbol_error(sent_word, truth),
        "loaded_error": symbol_error(result["phase"], truth),
        "unchanged_error": symbol_error(measured_seed, truth),
        "load_to_sample": result["presented"] - load_cycle,
        "kick_steps": next((step + 1 for step, kick in enumerate(result["kicks"]) if kick == 0), None),
        "parity_right": sent_word == timing_word(measured_seed, rate & 0xFFFFFFFF, index & 1),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", type=int, default=16)
    args = parser.parse_args()

    print("predictor_timing_check: 256-QAM at 30 dB, swap at sample %d, notice at %d, window 0"
          % (SWAP_SAMPLE, NOTICE_SAMPLE))
    results = []
    for number in range(args.cases):
        outcome = run_case(500 + number, number % 4)
        outcome["seed"] = 500 + number
        results.append(outcome)
        print("predictor_timing_check: seed %d, %+6.1f ppm, first sample %d (%s), %.1f samples after the "
              "seed centre, error %+.4f symbol (seed unchanged %+.4f)"
              % (outcome["seed"], outcome["ppm"], outcome["index"], "odd" if outcome["odd"] else "even",
                 outcome["age"], outcome["loaded_error"], outcome["unchanged_error"]))

    passed = True
    for parity, name in ((0, "even"), (1, "odd")):
        chosen = [item for item in results if item["odd"] == parity]
        if not chosen:
            print("predictor_timing_check: no case started on an %s sample" % name)
            passed = False
            continue
        worst = max(abs(item["loaded_error"]) for item in chosen)
        unchanged = max(abs(item["unchanged_error"]) for item in chosen)
        print("predictor_timing_check: %d %s cases, worst error %.4f symbol, %.4f with the seed unchanged"
              % (len(chosen), name, worst, unchanged))
        passed &= worst < LIMIT
    # Check that the half symbol follows the parity of the sample that the load meets
    right = sum(1 for item in results if item["parity_right"])
    print("predictor_timing_check: half-symbol bit right for %d of %d first samples" % (right, len(results)))
    passed &= right == len(results)
    passed &= all(item["word_error"] == item["loaded_error"] for item in results)
    passed &= all(item["load_to_sample"] in (0, 1) for item in results)

    # Check that the kick of the load is spent at a quarter symbol per step
    steps = [item["kick_steps"] for item in results]
    if None in steps:
        print("predictor_timing_check: a kick was not spent within %d steps" % KICK_SAMPLES)
        passed = False
    else:
        print("predictor_timing_check: kick of the load spent in %d to %d steps" % (min(steps), max(steps)))
        passed &= max(steps) <= KICK_STEPS
    ages = [item["age"] for item in results]
    print("predictor_timing_check: seed age at the first sample %.1f to %.1f samples" % (min(ages), max(ages)))
    print("predictor_timing_check: %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
