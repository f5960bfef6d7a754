#!/usr/bin/env python3
# Switch control vectors

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from hsa_model.control import HsaSwitchControl, INDEX_MASK  # noqa: E402
from hsa_model.predictor import HsaPredictor, STATE_WORDS  # noqa: E402

BUFFER_LATENCY = 4
DETECT_LATENCY = 128
SEED_SAMPLES = 256
START_AFTER_FIRST = 8
LATE_FILL = 3080
INIT_LEAD = 1024
BUFFER_SAMPLES = 4096
WORD_MASK = 0xFFFFFFFF
INPUT_DEPTH = 3
LANDED_AFTER_FALL = 4

# Input fields, least significant first
INPUT_FIELDS = (
    ("rst_n", 1),
    ("enable", 1),
    ("init_request", 1),
    ("init_transmitter", 1),
    ("write_valid", 1),
    ("switch_valid", 1),
    ("switch_index", 13),
    ("switch_notice", 1),
    ("switch_detected", 1),
    ("switch_transmitter", 1),
    ("seed_valid", 1),
    ("buffered_valid", 1),
    ("buffered_index", 13),
    ("shadow_lock", 1),
    ("main_lock", 1),
    ("main_symbol_valid", 1),
    ("record_request", 1),
    ("preload_done", 1),
    ("save_done", 1),
    ("sample_done", 1),
    ("quadrant", 2),
    ("sample_time", 32),
)

OUTPUT_FIELDS = (
    ("enable_shadow_next", 1),
    ("enable_main_next", 1),
    ("enable_buffer_next", 1),
    ("enable_predictor_next", 1),
    ("main_input_enable", 1),
    ("main_erase", 1),
    ("switch_takeover", 1),
    ("preload_request", 1),
    ("preload_transmitter", 1),
    ("save_request", 1),
    ("save_transmitter", 1),
    ("sample_request", 1),
    ("status_pending", 1),
    ("status_transmitter", 1),
    ("status_filled", 1),
    ("status_shadow_on", 1),
    ("status_switch_index", 13),
    ("event_ignored", 1),
    ("takeover_done", 1),
    ("takeover_failed", 1),
    ("takeover_cancelled", 1),
    ("init_takeover", 1),
    ("preload_init", 1),
    ("start_time", 32),
)


def pack(values, fields):
    word = 0
    shift = 0
    for name, width in fields:
        word |= (int(values.get(name, 0)) & ((1 << width) - 1)) << shift
        shift += width
    return word


class World:
    """The block around the switch control: samples, buffer, input stage, predictor."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.control = HsaSwitchControl()
        self.predictor = HsaPredictor()
        self.cycle = 0
        self.rst_n = 0
        self.enable = 0
        self.shadow_lock = 1
        self.main_lock = 1
        self.samples_on = 1
        self.writes = 0
        self.write_cycle_parity = 0
        self.enabled_cycles = 0
        self.buffer_pipe = []
        self.symbol_phase = 0
        self.events = {}
        self.seeds = set()
        self.inits = {}
        self.resets = set()
        self.enables = {}
        self.locks = {}
        self.record_starts = set()
        self.record_request = 0
        self.init_fills = {}
        self.period = 0
        self.fill = 0
        self.init_driven = None
        self.start_expected = START_AFTER_FIRST
        self.main_started = False
        self.starts = []
        self.first_writes = []
        self.gate_flop = 0
        self.main_state = [self.rng.getrandbits(32) for _ in range(STATE_WORDS)]
        self.write_delay = 0
        self.flight = []
        self.fall = None
        self.init_request = None
        self.last_preload_init = 0
        self.inputs_log = []
        self.outputs_log = []
        self.tally = {}

    # Schedule helpers, in live samples
    def switch_at(self, sample, notice, detected, transmitter, latency=DETECT_LATENCY, index=None):
        write = sample + latency
        self.events[write] = {
            "switch_index": (sample if index is None else index) & INDEX_MASK,
            "switch_notice": notice,
            "switch_detected": detected,
            "switch_transmitter": transmitter,
        }
        self.seeds.add(write + SEED_SAMPLES)

    def note(self, name):
        self.tally[name] = self.tally.get(name, 0) + 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def step(self):
        cycle = self.cycle
        if cycle in self.resets:
            self.rst_n = 0
        elif cycle - 1 in self.resets and cycle not in self.resets:
            self.rst_n = 1
        if cycle in self.enables:
            self.period += int(self.enables[cycle] and not self.enable)
            if self.enable and not self.enables[cycle]:
                self.fall = cycle
            self.enable = self.enables[cycle]
        if cycle in self.locks:
            self.shadow_lock, self.main_lock = self.locks[cycle]

        # Samples every second cycle while enabled
        write_valid = 0
        accepted = self.rst_n and self.enable and self.samples_on and self.enabled_cycles >= 1 and cycle % 2 == 0
        if not self.write_delay:
            write_valid = int(accepted)
        self.enabled_cycles = self.enabled_cycles + 1 if (self.enable and self.rst_n) else 0

        # Keep accepted samples on their way through the input stage, which still writes them after a disable
        if not self.rst_n:
            self.flight = []
        if self.write_delay:
            if self.flight and self.flight[0] == cycle:
                self.flight.pop(0)
                write_valid = 1
            if accepted:
                self.flight.append(cycle + self.write_delay)

        # Buffer read-back, a fixed latency after the write
        buffered_valid = 0
        buffered_index = 0
        if self.buffer_pipe and self.buffer_pipe[0][0] == cycle:
            _, buffered_index = self.buffer_pipe.pop(0)
            buffered_valid = 1

        # Input stage events, keyed by write count
        event = None
        seed_valid = 0
        if write_valid:
            event = self.events.get(self.writes)
            seed_valid = int(self.writes in self.seeds)

        inputs = {
            "rst_n": self.rst_n,
            "cfg": {
                "enable": self.enable,
                "init_request": 0,
                "init_transmitter": 0,
            },
            "write_valid": write_valid,
            "sample_time": self.writes,
            "switch_valid": int(event is not None),
            "seed_valid": seed_valid,
            "buffered_valid": buffered_valid,
            "buffered_index": buffered_index,
            "shadow_lock": self.shadow_lock,
            "main_lock": self.main_lock,
            "record_request": self.record_request,
        }
        if event:
            inputs.update(event)
        if cycle in self.inits:
            inputs["cfg"]["init_request"] = 1
            inputs["cfg"]["init_transmitter"] = self.inits[cycle]
            self.init_request = (cycle, self.enable)

        # Ask for an initialization once the fill of an enable period reaches a count
        if self.enable and self.rst_n and (self.period, self.fill) in self.init_fills:
            inputs["cfg"]["init_request"] = 1
            inputs["cfg"]["init_transmitter"] = self.init_fills.pop((self.period, self.fill))
            self.init_request = (cycle, self.enable)

        # Main path symbols every fourth cycle once filled
        control_now = self.control.comb(inputs)
        symbol = int(self.rst_n and control_now["main_input_enable"] and cycle % 4 == 1)
        inputs["main_symbol_valid"] = symbol

        # Predictor outputs
        predictor_out = self.predictor.comb({})
        inputs["preload_done"] = predictor_out["preload_done"]
        inputs["save_done"] = predictor_out["save_done"]
        inputs["sample_done"] = predictor_out["sample_done"]
        inputs["quadrant"] = predictor_out["quadrant"]

        if not self.rst_n:
            self.control.reset()
            self.predictor.reset()
        outputs = self.control.comb(inputs)

        flat = dict(inputs)
        flat.update(inputs["cfg"])
        self.inputs_log.append(pack(flat, INPUT_FIELDS))
        self.outputs_log.append(pack(outputs, OUTPUT_FIELDS))
        for name in ("switch_takeover", "init_takeover", "main_erase", "event_ignored", "takeover_done",
                     "takeover_failed", "takeover_cancelled"):
            if outputs[name]:
                self.note(name)
        for name in ("preload_request", "save_request", "sample_request"):
            if outputs[name] and not getattr(self, "last_" + name, 0):
                self.note(name)
            setattr(self, "last_" + name, outputs[name])
        if predictor_out["save_done"]:
            self.note("save_done")
            self.last_save_done = cycle
        if outputs["switch_takeover"] or outputs["init_takeover"]:
            self.last_takeover = cycle
        self.check_start(cycle, inputs, outputs)
        self.check_preload(cycle, outputs)

        # Host record access, held until its acknowledge
        record_ack = predictor_out["record_ack"]
        next_record = self.record_request
        if self.record_request and record_ack:
            next_record = 0
            self.note("record_ack")
        if cycle in self.record_starts:
            next_record = 1

        # Predictor region, clocked at the end of the cycle after its enable
        predictor_clocked = self.gate_flop
        self.gate_flop = outputs["enable_predictor_next"]
        if self.rst_n:
            if predictor_clocked:
                self.predictor.clock({
                    "sample_time": self.writes,
                    "preload_request": outputs["preload_request"],
                    "preload_transmitter": outputs["preload_transmitter"],
                    "preload_init": outputs["preload_init"],
                    "preload_time": outputs["start_time"],
                    "carrier_seed": 0x1234_5678,
                    "timing_seed": 0x0800_0000,
                    "save_request": outputs["save_request"],
                    "save_transmitter": outputs["save_transmitter"],
                    "sample_request": outputs["sample_request"],
                    "main_state": self.main_state,
                    "record_access": {
                        "request": self.record_request,
                        "write": 0,
                        "transmitter": 0,
                        "word": 3,
                        "data": 0,
                    },
                })
            self.control.clock(inputs)
            self.record_request = next_record
        else:
            self.gate_flop = 0
            self.record_request = 0

        # Expect the start time of the next cycle, and keep an initialization request for it
        self.start_next()
        self.init_driven = (cycle, self.writes, self.fill) if inputs["cfg"]["init_request"] else None

        if write_valid and self.fill == 0:
            self.first_writes.append(self.writes)
        if write_valid:
            index = self.writes & INDEX_MASK
            self.buffer_pipe.append((cycle + BUFFER_LATENCY, (index - 4096) & INDEX_MASK))
            self.writes += 1
            self.fill += 1
        if not self.rst_n:
            self.writes = 0
            self.buffer_pipe = []
        if not self.rst_n or not self.enable:
            self.fill = 0
        self.cycle += 1

    def start_next(self):
        """start_time after this edge: sample_time + 8 until the first write, then frozen."""
        if not self.rst_n:
            self.start_expected = START_AFTER_FIRST
        elif not self.enable or self.fill == 0:
            self.start_expected = (self.writes + START_AFTER_FIRST) & WORD_MASK

    def check_start(self, cycle, inputs, outputs):
        # Move the start for an initialization accepted late in the fill
        if outputs["preload_init"] and self.init_driven and self.init_driven[0] == cycle - 1:
            _, sample_time, fill = self.init_driven
            if self.enable and fill > LATE_FILL:
                self.start_expected = (sample_time + INIT_LEAD - BUFFER_SAMPLES) & WORD_MASK
                self.note("late_init")
            else:
                self.note("early_init")
        if outputs["start_time"] != self.start_expected:
            raise SystemExit("cycle %d: start_time %08x, expected %08x"
                             % (cycle, outputs["start_time"], self.start_expected))

        # Check that the main path's first buffered sample is the start
        if not self.rst_n or not self.enable:
            self.main_started = False
        elif inputs["buffered_valid"] and outputs["main_input_enable"] and not self.main_started:
            index = inputs["buffered_index"]
            if index != self.start_expected & INDEX_MASK:
                raise SystemExit("cycle %d: the main path starts at sample %d, start_time %08x"
                                 % (cycle, index, self.start_expected))
            self.main_started = True
            self.starts.append((cycle, self.start_expected))
            self.note("main_start")
        elif inputs["buffered_valid"] and not outputs["main_input_enable"] and self.main_started:
            raise SystemExit("cycle %d: main_input_enable fell with the buffer running" % cycle)

    def check_preload(self, cycle, outputs):
        # Expect an initialization's preload request in the cycle after the request, or with
        # enable low from the fourth cycle after the fall, with every accepted sample written
        rising = outputs["preload_init"] and not self.last_preload_init
        self.last_preload_init = outputs["preload_init"]
        if not rising or self.init_request is None:
            return
        request, enabled = self.init_request
        expected = request + 1
        if not enabled and self.fall is not None:
            expected = max(expected, self.fall + LANDED_AFTER_FALL)
        if cycle != expected:
            raise SystemExit("cycle %d: initialization preload requested, expected in cycle %d" % (cycle, expected))
        landed = (self.writes + START_AFTER_FIRST) & WORD_MASK
        if not enabled and (self.flight or outputs["start_time"] != landed):
            raise SystemExit("cycle %d: initialization preload requested at start_time %08x with %d writes done and %d "
                             "on their way" % (cycle, outputs["start_time"], self.writes, len(self.flight)))
        if cycle > request + 1:
            self.note("preload_wait")

    def write(self, directory, name):
        os.makedirs(directory, exist_ok=True)
        with open(os.path.join(directory, name + ".in.hex"), "w") as handle:
            for word in self.inputs_log:
                handle.write("%032x\n" % word)
        with open(os.path.join(directory, name + ".out.hex"), "w") as handle:
            for word in self.outputs_log:
                handle.write("%032x\n" % word)
        with open(os.path.join(directory, name + ".count"), "w") as handle:
            handle.write("%d\n" % len(self.inputs_log))


def started_world(seed=1):
    world = World(seed)
    world.resets = {0, 1, 2, 3}
    world.enables = {8: 1}
    return world


def expect(world, name, counts):
    for key, value in counts.items():
        seen = world.tally.get(key, 0)
        if seen != value:
            raise SystemExit("%s: expected %d %s, model gave %d" % (name, value, key, seen))


# Scenarios
def notice_early():
    world = started_world()
    world.switch_at(6000, notice=1, detected=1, transmitter=1)
    world.run(22000)
    expect(world, "notice_early", {"takeover_done": 1, "switch_takeover": 1, "init_takeover": 0,
                                   "save_request": 1, "event_ignored": 0, "main_start": 1})
    return world


def notice_late():
    world = started_world()
    world.switch_at(6000, notice=0, detected=1, transmitter=0)
    world.switch_at(6400, notice=1, detected=0, transmitter=1, latency=300)
    world.run(22000)
    expect(world, "notice_late", {"takeover_done": 1, "event_ignored": 0, "preload_request": 1})
    return world


def detection_alone():
    world = started_world()
    world.switch_at(6000, notice=0, detected=1, transmitter=0)
    world.switch_at(12000, notice=0, detected=1, transmitter=0)
    world.run(34000)
    expect(world, "detection_alone", {"takeover_done": 2, "preload_request": 2, "main_erase": 2 * (192 + 512)})
    if world.control.active != 0:
        raise SystemExit("detection_alone: second switch should return to transmitter 0")
    return world


def notice_only():
    world = started_world()
    world.switch_at(6000, notice=1, detected=0, transmitter=1)
    world.run(22000)
    expect(world, "notice_only", {"takeover_done": 1, "main_erase": 0})
    return world


def swap_back():
    world = started_world()
    world.switch_at(6000, notice=0, detected=1, transmitter=0)
    world.switch_at(8000, notice=0, detected=1, transmitter=0)
    world.switch_at(8600, notice=0, detected=1, transmitter=0)
    world.run(26000)
    expect(world, "swap_back", {"takeover_cancelled": 1, "switch_takeover": 0, "main_erase": 192 + 2000 + 511,
                                 "event_ignored": 1})
    return world


def failed_takeover():
    world = started_world()
    world.locks = {9000: (0, 1)}
    world.switch_at(6000, notice=1, detected=1, transmitter=1)
    world.run(22000)
    expect(world, "failed_takeover", {"takeover_failed": 1, "switch_takeover": 0, "takeover_done": 0})
    if world.control.active != 0:
        raise SystemExit("failed_takeover: main path should keep transmitter 0")
    return world


def save_before_switch():
    world = started_world()
    world.switch_at(6000, notice=0, detected=1, transmitter=0)
    world.record_starts = {14000, 20100}
    world.run(22000)
    expect(world, "save_before_switch", {"save_done": 1, "takeover_done": 1, "record_ack": 2})
    lead = world.last_takeover - world.last_save_done
    print("save_before_switch: save done %d cycles before the takeover" % lead)
    if lead <= 0:
        raise SystemExit("save_before_switch: the save ended after the takeover")
    return world


def unlocked_save():
    world = started_world()
    world.locks = {9000: (1, 0)}
    world.switch_at(6000, notice=0, detected=1, transmitter=0)
    world.run(22000)
    expect(world, "unlocked_save", {"save_request": 0, "takeover_done": 1, "sample_request": 0})
    return world


def ignored_events():
    world = started_world()
    world.switch_at(1000, notice=0, detected=1, transmitter=0)
    world.switch_at(6000, notice=0, detected=1, transmitter=0, index=6000 - 4500)
    world.switch_at(7000, notice=0, detected=1, transmitter=0)
    world.switch_at(7500, notice=1, detected=0, transmitter=0)
    world.switch_at(7800, notice=1, detected=1, transmitter=1)
    world.run(26000)
    expect(world, "ignored_events", {"event_ignored": 3, "takeover_done": 1})
    return world


def drift_and_disable():
    world = started_world()
    world.switch_at(9000, notice=0, detected=1, transmitter=0)
    world.enables = {8: 1, 20000: 0, 20400: 1}
    world.run(40000)
    expect(world, "drift_and_disable", {"switch_takeover": 0, "init_takeover": 0, "takeover_done": 0,
                                        "takeover_failed": 0, "main_start": 2})
    if world.tally.get("sample_request", 0) < 4:
        raise SystemExit("drift_and_disable: too few drift samples")
    return world


def host_init():
    world = started_world()
    world.enables = {800: 1}
    world.inits = {20: 1, 3000: 0, 12000: 1}
    world.run(14000)
    expect(world, "host_init", {"takeover_done": 2, "init_takeover": 2, "switch_takeover": 0,
                                "preload_request": 2, "early_init": 2, "late_init": 0, "main_start": 1})
    if world.control.active != 0:
        raise SystemExit("host_init: second initialization should select transmitter 0")
    return world


def init_late():
    world = started_world()
    world.init_fills = {(1, 3500): 1, (1, 3900): 0}
    world.run(12000)
    expect(world, "init_late", {"late_init": 2, "init_takeover": 2, "takeover_done": 2, "main_start": 1})
    cycle, start = world.starts[0]
    print("init_late: main path starts at sample %d in cycle %d, %d cycles after the last takeover"
          % (start, cycle, cycle - world.last_takeover))
    if start != world.first_writes[0] + 3900 + INIT_LEAD - BUFFER_SAMPLES or world.last_takeover >= cycle:
        raise SystemExit("init_late: the main path must start 1,024 samples after the second initialization")
    if world.control.active != 0:
        raise SystemExit("init_late: second initialization should select transmitter 0")
    return world


def init_fill_edge():
    world = started_world()
    world.enables = {8: 1, 9400: 0, 9500: 1}

    # A late start after 3,080 samples equals the normal one, so ask one sample either side
    world.init_fills = {(1, LATE_FILL - 1): 1, (2, LATE_FILL + 1): 0}
    world.run(18500)
    expect(world, "init_fill_edge", {"early_init": 1, "late_init": 1, "init_takeover": 2, "main_start": 2})
    print("init_fill_edge: main path starts at samples %d and %d" % (world.starts[0][1], world.starts[1][1]))
    after_first = [start - first for (_, start), first in zip(world.starts, world.first_writes)]
    if after_first != [START_AFTER_FIRST, START_AFTER_FIRST + 1]:
        raise SystemExit("init_fill_edge: starts not at 8 and 9 samples after the first written")
    return world


def init_at_disable():
    world = started_world()
    world.write_delay = INPUT_DEPTH

    # Disable and initialize in one cycle, with the last sample written two cycles and then one cycle later
    world.enables = {8: 1, 9001: 0, 10001: 1, 19000: 0, 20000: 1}
    world.inits = {9001: 1, 19000: 0}
    world.run(30000)
    expect(world, "init_at_disable", {"init_takeover": 2, "takeover_done": 2, "preload_request": 2,
                                      "preload_wait": 2, "main_start": 3})
    if world.control.active != 0:
        raise SystemExit("init_at_disable: second initialization should select transmitter 0")
    return world


def init_after_disable():
    world = started_world()
    world.write_delay = INPUT_DEPTH

    # Initialize one, two and three cycles after a disable whose last sample is written two cycles after it
    world.enables = {8: 1, 9001: 0, 10001: 1, 19001: 0, 20001: 1, 21001: 0, 22001: 1}
    world.inits = {9002: 1, 19003: 0, 21004: 1}
    world.run(31000)
    expect(world, "init_after_disable", {"init_takeover": 3, "takeover_done": 3, "preload_request": 3,
                                         "preload_wait": 2, "main_start": 3})
    return world


def reset_pending():
    world = started_world()
    world.switch_at(6000, notice=0, detected=1, transmitter=0)
    world.resets = {0, 1, 2, 3, 13000, 13001, 13002, 13003}
    world.run(16000)
    expect(world, "reset_pending", {"switch_takeover": 0, "takeover_done": 0, "main_start": 1})
    return world


SCENARIOS = {
    "notice_early": notice_early,
    "notice_late": notice_late,
    "detection_alone": detection_alone,
    "notice_only": notice_only,
    "swap_back": swap_back,
    "failed_takeover": failed_takeover,
    "save_before_switch": save_before_switch,
    "unlocked_save": unlocked_save,
    "ignored_events": ignored_events,
    "drift_and_disable": drift_and_disable,
    "host_init": host_init,
    "init_late": init_late,
    "init_fill_edge": init_fill_edge,
    "init_at_disable": init_at_disable,
    "init_after_disable": init_after_disable,
    "reset_pending": reset_pending,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/control/vectors")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    names = args.cases or list(SCENARIOS)
    for name in names:
        world = SCENARIOS[name]()
        world.write(args.out, name)
        summary = ", ".join("%s %d" % item for item in sorted(world.tally.items()))
        print("%s: %d cycles, %s" % (name, len(world.inputs_log), summary))


if __name__ == "__main__":
    main()
