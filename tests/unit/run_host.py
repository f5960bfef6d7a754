#!/usr/bin/env python3
# Host unit test driver

import argparse
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from hsa_model import host as hm  # noqa: E402

COUNT_NAMES = (
    "sample_dropped",
    "symbol_dropped",
    "event_ignored",
    "takeover_done",
    "takeover_failed",
    "takeover_cancelled",
    "sequence_error",
)
PRESET_VALUE = 0xFFFFFFFD


def pack(fields):
    value = 0
    for field, width in fields:
        value = (value << width) | (field & ((1 << width) - 1))
    return value


def pack_status(status):
    return pack([
        (status["main_lock"], 1),
        (status["shadow_lock"], 1),
        (status["takeover_pending"], 1),
        (status["active_transmitter"], 1),
        (status["quadrant"], 2),
        (status["buffer_filled"], 1),
        (status["shadow_on"], 1),
        (status["switch_index"], 13),
        (status["main_frequency"], 32),
        (status["main_timing_rate"], 32),
    ])


def pack_config(cfg):
    return pack([
        (cfg["enable"], 1),
        (cfg["qam_order"], 2),
        (cfg["gain"], 12),
        (cfg["detect_threshold"], 16),
        (cfg["notice_window"], 16),
        (cfg["carrier_kp_shift"], 5),
        (cfg["carrier_ki_shift"], 5),
        (cfg["timing_kp_shift"], 5),
        (cfg["timing_ki_shift"], 5),
        (cfg["lms_shift"], 5),
        (cfg["lock_threshold"], 16),
        (cfg["init_request"], 1),
        (cfg["init_transmitter"], 1),
    ])


def pack_record(record):
    return pack([
        (record["request"], 1),
        (record["write"], 1),
        (record["transmitter"], 1),
        (record["word"], 5),
        (record["data"], 32),
    ])


# Packet programme
def packet_list(rng):
    packets = []
    writable = [hm.CONTROL, hm.GAIN, hm.DETECT_THRESHOLD, hm.NOTICE_WINDOW, hm.CARRIER_LOOP,
                hm.TIMING_LOOP, hm.LMS, hm.LOCK_THRESHOLD, hm.RECORD_ADDRESS]
    readable = writable + [hm.COUNTER_CLEAR, hm.STATUS, hm.MAIN_FREQUENCY, hm.MAIN_TIMING_RATE] + \
        [hm.COUNTER_BASE + number for number in range(8)]
    read_only = [hm.STATUS, hm.MAIN_FREQUENCY, hm.MAIN_TIMING_RATE] + [hm.COUNTER_BASE + number for number in range(8)]
    unknown = [address for address in range(256) if address not in readable and address != hm.RECORD_DATA]

    # Read every register at reset
    for address in readable:
        packets.append(("read", hm.read_packet(address)))

    for _ in range(600):
        kind = rng.choices(
            ["write", "read", "notice", "malformed", "read_only", "unknown_write", "unknown_read",
             "record_write", "record_read", "clear", "init", "preset"],
            [20, 20, 6, 8, 3, 3, 3, 5, 5, 3, 2, 1])[0]
        if kind == "write":
            address = rng.choice(writable)
            packets.append((kind, hm.write_packet(address, rng.getrandbits(32))))
            packets.append(("read", hm.read_packet(address)))
        elif kind == "read":
            packets.append((kind, hm.read_packet(rng.choice(readable))))
        elif kind == "notice":
            packets.append((kind, hm.notice_packet(rng.getrandbits(1))))
        elif kind == "malformed":
            choice = rng.randrange(5)
            if choice == 0:
                word = hm.header(rng.choice([0x0] + list(range(0x4, 0x10))), rng.getrandbits(8), rng.getrandbits(20))
            elif choice == 1:
                word = hm.header(hm.OPCODE_WRITE, rng.choice(writable), 1 << rng.randrange(20))
            elif choice == 2:
                word = hm.header(hm.OPCODE_READ, rng.choice(readable), 1 << rng.randrange(20))
            elif choice == 3:
                word = hm.header(hm.OPCODE_NOTICE, 1 << rng.randrange(1, 8))
            else:
                word = hm.header(hm.OPCODE_NOTICE, rng.getrandbits(1), 1 << rng.randrange(20))
            packets.append((kind, [word]))
        elif kind == "read_only":
            packets.append((kind, hm.write_packet(rng.choice(read_only), rng.getrandbits(32))))
        elif kind == "unknown_write":
            packets.append((kind, hm.write_packet(rng.choice(unknown), rng.getrandbits(32))))
        elif kind == "unknown_read":
            packets.append((kind, hm.read_packet(rng.choice(unknown))))
        elif kind == "record_write":
            packets.append(("write", hm.write_packet(hm.RECORD_ADDRESS, rng.getrandbits(32))))
            packets.append((kind, hm.write_packet(hm.RECORD_DATA, rng.getrandbits(32))))
        elif kind == "record_read":
            packets.append((kind, hm.read_packet(hm.RECORD_DATA)))
            packets.append((kind, hm.read_packet(hm.RECORD_DATA)))
        elif kind == "clear":
            packets.append((kind, hm.write_packet(hm.COUNTER_CLEAR, rng.getrandbits(32))))
        elif kind == "init":
            packets.append((kind, hm.write_packet(hm.CONTROL, rng.getrandbits(32) | 0x200)))
        else:
            packets.append((kind, []))
            packets.append(("read", hm.read_packet(hm.COUNTER_BASE + rng.randrange(8))))
    return packets


def generate(seed, directory):
    rng = random.Random(seed)
    model = hm.HsaHost()
    packets = packet_list(rng)
    stimulus = []
    expect = []

    words = []
    for kind, packet in packets:
        if kind == "preset":
            words.append(("preset", None))
        for word in packet:
            words.append((kind, word))

    status = {"main_lock": 0, "shadow_lock": 0, "takeover_pending": 0, "active_transmitter": 0,
              "quadrant": 0, "buffer_filled": 0, "shadow_on": 0, "switch_index": 0,
              "main_frequency": 0, "main_timing_rate": 0}
    reset_cycles = 4
    resets_left = [400, 1500]
    position = 0
    offered = 0
    ack_wait = None
    rsp_ready_low = 0
    event_rate = 0.05
    cycle = 0
    responses = 0
    stats = {"malformed": 0, "notices": 0, "record": 0, "back_pressure": 0, "resets": 0,
             "saturated": 0, "clear_at_saturation": 0}

    while position < len(words) or model.rsp_valid or model.record_request or reset_cycles:
        outputs = model.comb({})

        # Reset, at start and twice in mid-traffic
        rst_n = 1
        if reset_cycles:
            rst_n = 0
            reset_cycles -= 1
        elif resets_left and cycle >= resets_left[0]:
            resets_left.pop(0)
            reset_cycles = rng.randrange(1, 6)
            rst_n = 0
            reset_cycles -= 1
            stats["resets"] += 1

        # Status drifts now and then
        if rng.random() < 0.05:
            for name, width in (("main_lock", 1), ("shadow_lock", 1), ("takeover_pending", 1),
                                ("active_transmitter", 1), ("quadrant", 2), ("buffer_filled", 1),
                                ("shadow_on", 1), ("switch_index", 13), ("main_frequency", 32),
                                ("main_timing_rate", 32)):
                if rng.random() < 0.3:
                    status[name] = rng.getrandbits(width)

        # Event pulses, in bursts
        if rng.random() < 0.01:
            event_rate = rng.choice([0.0, 0.05, 0.5, 1.0])
        counts = {name: int(rng.random() < event_rate) for name in COUNT_NAMES}

        # Response back-pressure in stretches
        if rsp_ready_low == 0 and rng.random() < 0.05:
            rsp_ready_low = rng.randrange(1, 12)
        rsp_ready = 0 if rsp_ready_low else 1
        if rsp_ready_low:
            rsp_ready_low -= 1
            if outputs["host_rsp_valid"]:
                stats["back_pressure"] += 1

        # Predictor answers after a few cycles
        record_ack = 0
        record_read_data = rng.getrandbits(32)
        if outputs["record_access"]["request"]:
            if ack_wait is None:
                ack_wait = rng.randrange(0, 6)
            if ack_wait == 0:
                record_ack = 1
                ack_wait = None
                stats["record"] += 1
            else:
                ack_wait -= 1
        else:
            ack_wait = None

        # Command words, with gaps
        preset = 0
        cmd_valid = 0
        cmd_data = rng.getrandbits(32)
        if position < len(words) and words[position][0] == "preset":
            preset = 1
            position += 1
        elif position < len(words) and (offered or rng.random() < 0.7):
            cmd_valid = 1
            offered = 1
            cmd_data = words[position][1]
        if cmd_valid and outputs["host_cmd_ready"]:
            if words[position][0] in ("malformed", "read_only", "unknown_write", "unknown_read"):
                stats["malformed"] += 1
            if words[position][0] == "notice":
                stats["notices"] += 1
            position += 1
            offered = 0
        if outputs["host_rsp_valid"] and rsp_ready:
            responses += 1

        stimulus.append(pack([
            (rst_n, 1), (preset, 1), (cmd_valid, 1), (cmd_data, 32), (rsp_ready, 1),
            (record_ack, 1), (record_read_data, 32), (pack_status(status), 85),
            (pack([(counts[name], 1) for name in COUNT_NAMES]), 7),
        ]))
        expect.append(pack([
            (outputs["host_cmd_ready"], 1), (outputs["host_rsp_valid"], 1),
            (outputs["host_rsp_data"], 32), (pack_config(outputs["cfg"]), 90),
            (outputs["notice_valid"], 1), (outputs["notice_transmitter"], 1),
            (pack_record(outputs["record_access"]), 40),
        ]))

        # Note saturated counters and clears that meet them
        if any(value == hm.COUNTER_MAX for value in model.counters):
            stats["saturated"] += 1
            if cmd_valid and outputs["host_cmd_ready"] and model.expect_data and model.write_address == hm.COUNTER_CLEAR:
                stats["clear_at_saturation"] += 1

        # Model edge
        if not rst_n:
            model.reset()
        else:
            if preset:
                model.counters = [PRESET_VALUE] * len(model.counters)
            model.clock({
                "host_cmd_valid": cmd_valid,
                "host_cmd_data": cmd_data,
                "host_rsp_ready": rsp_ready,
                "status": status,
                "main_frequency": status["main_frequency"],
                "main_timing_rate": status["main_timing_rate"],
                "counts": counts,
                "record_ack": record_ack,
                "record_read_data": record_read_data,
            })
        cycle += 1

    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "stimulus.hex"), "w") as handle:
        handle.writelines("%041x\n" % line for line in stimulus)
    with open(os.path.join(directory, "expect.hex"), "w") as handle:
        handle.writelines("%042x\n" % line for line in expect)
    print("host vectors: seed %d, %d cycles, %d responses, %d malformed, %d notices, %d record acks, "
          "%d back-pressure cycles, %d resets, %d cycles with a saturated counter, %d clears at saturation"
          % (seed, cycle, responses, stats["malformed"], stats["notices"], stats["record"],
             stats["back_pressure"], stats["resets"], stats["saturated"], stats["clear_at_saturation"]))
    return cycle


def documented_resets():
    """Reset value of each register in the register map of doc/interface.rst."""
    with open(os.path.join(ROOT, "doc", "interface.rst")) as handle:
        text = handle.read()
    rows = re.findall(r"\* - (0x[0-9A-F]{2})\n\s+- ``(\w+)``\n\s+- \w+\n\s+- (\S+)", text)
    return {int(address, 16): (name, value) for address, name, value in rows}


def check_resets():
    # Hold the model's reset values to the register map
    documented = documented_resets()
    failures = 0
    for address, value in sorted(hm.CONFIG_RESET.items()):
        name, text = documented.get(address, ("unknown", "missing"))
        expected = int(text.replace("_", ""), 16) if text.startswith("0x") else None
        state = "matches" if expected == value else "differs from"
        print("host: reset value of %s 0x%08X %s the register map" % (name, value, state))
        failures += expected != value
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "infra", "host"))
    arguments = parser.parse_args()

    # Compile the bench once
    os.makedirs(arguments.build, exist_ok=True)
    image = os.path.join(arguments.build, "host_tb.vvp")
    sources = [os.path.join(ROOT, path) for path in
               ("rtl/hsa_pkg.sv", "rtl/hsa_host.sv", "tests/unit/host_tb.sv")]
    print("compiling host bench")
    subprocess.run(["iverilog", "-g2012", "-o", image] + sources, check=True,
                   stderr=subprocess.DEVNULL)

    # Run each seed against its vectors
    failures = check_resets()
    for seed in arguments.seeds:
        directory = os.path.join(arguments.build, "seed%d" % seed)
        cycles = generate(seed, directory)
        result = subprocess.run(["vvp", "-n", image, "+vectors=" + directory, "+cycles=%d" % cycles],
                                capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0 or "PASS host" not in result.stdout.splitlines():
            failures += 1
    print("host: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
