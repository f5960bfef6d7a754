#!/usr/bin/env python3
# Top-level test case generator

import argparse
import pathlib
import sys
import time
from dataclasses import dataclass, replace

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

from hsa_model import channel, host  # noqa: E402
from hsa_model.sizes import EQ_TAPS  # noqa: E402
from hsa_model.top import CouaHsa  # noqa: E402

START_CYCLE = 8
DRAIN_CYCLES = 200
READBACK_CYCLES = 32
POLL_CYCLES = 4
CYCLE_LIMIT = 40000
CURSOR = 1
STATE_WORDS = 2 * EQ_TAPS + 4
WORD_CARRIER_PHASE = 2 * EQ_TAPS
WORD_CARRIER_FREQUENCY = 2 * EQ_TAPS + 1
WORD_TIMING_PHASE = 2 * EQ_TAPS + 2
WORD_TIMING_RATE = 2 * EQ_TAPS + 3
WORD_STAMP = STATE_WORDS
WORD_FREQUENCY_DRIFT = STATE_WORDS + 1
WORD_RATE_DRIFT = STATE_WORDS + 2
SOFT_LEVEL = 128
DRIFT_ONE = 1 << 16
INIT_WAIT = 640
START_INIT_WAIT = 1000
RECORD_LEAD = 600
REINIT_READ = 800
RESUME_CYCLES = 900
ACQUISITION_SYMBOLS = 256
STALE_SAMPLES = 3_000_000_000
COUNTERS = tuple(range(0x20, 0x28))
TAKEOVER_DONE = host.COUNTER_BASE + host.COUNTER_NAMES.index("takeover_done")
CHUNK_WORDS = 128
PIPELINE_CYCLES = 8217
FLAG_ERASURE = 1
FLAG_LOCK = 4
FLAG_TAKEOVER = 8
FIT_OFFSETS = range(-16, 257)
FIT_WORDS = 100
GAP_SHIFT = 24
RECORD_WORDS = STATE_WORDS + 3
FINAL_RESPONSES = 3 + len(COUNTERS) + 2 * RECORD_WORDS

# Loop and lock settings for each QAM order
SETTINGS = {
    256: {"carrier_kp": 6, "carrier_ki": 12, "timing_kp": 14, "timing_ki": 22, "lms": 8, "lock": 4096},
    64: {"carrier_kp": 4, "carrier_ki": 10, "timing_kp": 14, "timing_ki": 22, "lms": 6, "lock": 4096},
    16: {"carrier_kp": 2, "carrier_ki": 8, "timing_kp": 14, "timing_ki": 22, "lms": 4, "lock": 4096},
    4: {"carrier_kp": 0, "carrier_ki": 6, "timing_kp": 14, "timing_ki": 22, "lms": 2, "lock": 700},
}


# Far end and records of a case that is checked against the far end's own symbols
@dataclass
class Start:
    registers: tuple
    cursor: int

    # Far end's carrier phase at the records' stamp
    carrier_phase: int
    carrier_frequency: int = 0
    records: tuple = (0,)
    initialization: str = "disabled"
    written: int = 0
    notices: tuple = ()

    # Far end's timing phase word at the records' stamp
    timing_phase: int = 0

    # Written samples before one WRITE disables the block and initializes the last record's transmitter
    restart: int = 0

    # Read the initialized record's stamp once its preload is done, before the main path starts
    stamp_read: bool = False


@dataclass
class Case:
    name: str
    seed: int
    samples: int
    transmitters: tuple
    switches: tuple = ()
    notices: tuple = ()
    qam_order: int = 256
    snr_db: float = 40.0
    adc_level: float = 0.0
    path_level: float = 0.0
    detect_threshold: int = 0x1400
    notice_window: int = 2048
    reset_sample: int = 0
    reset_length: int = 0
    stale_record: int = -1
    throughput_sample: int = 0
    align_switches: bool = True
    jump: float = 0.125
    hit: tuple = ()
    late: tuple = ()
    start_rate: float = 0.0
    poll: tuple = ()
    program_delay: int = 0
    retune: tuple = ()
    start: Start = None
    cycle_limit: int = CYCLE_LIMIT
    pause: tuple = ()


@dataclass
class Probes:
    offsets: tuple = ()
    written: int = 0



# Far-end settings
def far_end(rng, frequency, ppm, echo):
    first = echo * np.exp(2j * np.pi * rng.uniform())
    second = 0.3 * echo * np.exp(2j * np.pi * rng.uniform())
    return channel.Transmitter(
        carrier_phase=float(rng.uniform()),
        carrier_frequency=frequency,
        timing_phase=float(rng.uniform()),
        rate_offset_ppm=ppm,
        echoes=((0.0, 1.0 + 0.0j), (1.0, complex(first)), (2.0, complex(second))),
    )


def build_cases():
    rng = np.random.default_rng(20)
    nominal_a = far_end(rng, 4.0e3, 0.0, 0.08)
    nominal_b = far_end(rng, -3.0e3, 0.0, 0.06)
    fast_a = far_end(rng, 2.5e3, 200.0, 0.08)
    fast_b = far_end(rng, -400.0, 150.0, 0.05)
    slow_a = far_end(rng, -2.0e3, -200.0, 0.07)
    slow_b = far_end(rng, 300.0, -150.0, 0.06)
    mixed_a = far_end(rng, 1.5e3, 60.0, 0.06)
    mixed_b = far_end(rng, -500.0, -80.0, 0.08)
    switch = 6000
    cases = [
        Case("workload", 21, 12600,
             (replace(nominal_a, carrier_frequency=300.0), replace(nominal_b, carrier_frequency=-200.0)),
             switches=((switch, 1),), notices=((switch - 100, 1),), throughput_sample=7000),
        Case("offset_fast", 2, 12600, (fast_a, fast_b), switches=((switch, 1),),
             notices=((switch - 100, 1),), qam_order=64, late=(switch + 1000, switch + 3500, 5)),
        Case("offset_slow", 3, 12600, (slow_a, slow_b), switches=((switch, 1),),
             notices=((switch - 100, 1),), qam_order=64, retune=(10000, 24000, 301)),
        Case("notice_early", 4, 12600, (mixed_a, mixed_b), switches=((switch, 1),),
             notices=((switch - 1200, 1),), qam_order=64, poll=(switch + 540, switch + 900)),
        Case("notice_late", 5, 12600, (mixed_a, mixed_b), switches=((switch, 1),),
             notices=((switch + 800, 1),), qam_order=64),
        Case("detect_only", 6, 12600, (mixed_a, fast_b), switches=((switch + 45, 1),),
             align_switches=False, qam_order=64),
        Case("swap_back", 7, 15000, (mixed_a, mixed_b), switches=((switch, 1), (switch + 2000, 0)),
             qam_order=64),
        Case("long_gap", 8, 12600, (nominal_a, slow_b), switches=((switch, 1),),
             notices=((switch - 100, 1),), stale_record=1, qam_order=64, start_rate=0.45,
             poll=(switch + 540, switch + 900)),
        Case("reset_pending", 9, 14600, (nominal_a, nominal_b), switches=((switch, 1),),
             notices=((switch - 100, 1),), reset_sample=switch + 1200, reset_length=16),
        Case("start_shift", 21, 12600,
             (replace(nominal_a, carrier_frequency=300.0), replace(nominal_b, carrier_frequency=-200.0)),
             switches=((switch, 1),), notices=((switch - 100, 1),), program_delay=170),
        Case("false_event", 10, 12600, (mixed_a, replace(mixed_b, carrier_frequency=-30.0e3)),
             hit=(switch, 25.0 / 360.0), qam_order=4, adc_level=400.0, path_level=480.0),
    ]
    cases += start_cases()
    return {case.name: with_levels(case) for case in cases}


# Register settings of the start cases
def start_registers(carrier_loop):
    return ((host.GAIN, 0x400), (host.CARRIER_LOOP, carrier_loop), (host.TIMING_LOOP, 0x0E04), (host.LMS, 0x0A),
            (host.LOCK_THRESHOLD, 0x800), (host.DETECT_THRESHOLD, 0xFFFF), (host.NOTICE_WINDOW, 0))


# Cases held to the far end's own symbols
def start_cases():
    # Start the notices 500 symbols into the main path's stream, and space them by an odd count of samples
    # so that the switch indices alternate between the two samples of a symbol
    notices = tuple((5200 + 4401 * number, 1 - number % 2) for number in range(12))
    return [
        Case("takeover_slip", 31, 59200, (), qam_order=4, snr_db=35.0, adc_level=512.0, path_level=512.0,
             cycle_limit=122000,
             start=Start(start_registers(0x0600), 0x1000_0000, 0, records=(0, 1), notices=notices)),
        Case("init_frequency", 32, 10900, (), qam_order=16, snr_db=32.0, adc_level=256.0, path_level=256.0,
             start=Start(start_registers(0x0802), 0x2000_0000, 0x0E38_E38E, carrier_frequency=0x0004_0000)),
        Case("init_phase", 33, 10200, (), qam_order=16, snr_db=32.0, adc_level=256.0, path_level=256.0,
             start=Start(start_registers(0x0802), 0x2000_0000, 0x1999_999A, initialization="filling",
                         written=800)),

        # Initialize after more than 3,080 written samples, where the main path's first sample moves on
        Case("init_late", 36, 10600, (), qam_order=16, snr_db=32.0, adc_level=256.0, path_level=256.0,
             start=Start(start_registers(0x0802), 0x2000_0000, 0x1999_999A, carrier_frequency=0x0002_0000,
                         initialization="filling", written=3400, timing_phase=0x4000_0000, stamp_read=True)),
        Case("init_quadrant", 34, 1300, (), qam_order=16, snr_db=32.0, adc_level=256.0, path_level=256.0,
             start=Start(start_registers(0x0802), 0x2000_0000, 0x238E_38E4, carrier_frequency=859000,
                         initialization="stopped", written=500)),
        Case("init_disable", 35, 14600, (), qam_order=4, snr_db=32.0, adc_level=512.0, path_level=512.0,
             start=Start(start_registers(0x0600), 0x1000_0000, 0x1C71_C71C, carrier_frequency=0x0004_0000,
                         records=(0, 1), timing_phase=0x5555_5555, restart=6750)),
    ]


# Soft units per constellation level at the ADC and after the gain trim
LEVELS = {256: (60.0, 72.0), 64: (84.0, 104.0), 16: (90.0, 112.0), 4: (96.0, 120.0)}


def with_levels(case):
    adc_level, path_level = LEVELS[case.qam_order]
    return replace(case, adc_level=case.adc_level or adc_level, path_level=case.path_level or path_level)


# Equalizer taps that invert the echoes
def equalizer_taps(echoes, gain):
    response = np.zeros(4, dtype=complex)
    for delay, value in echoes:
        response[int(round(delay))] += value
    length = EQ_TAPS + len(response) - 1
    matrix = np.zeros((length, EQ_TAPS), dtype=complex)
    for tap in range(EQ_TAPS):
        matrix[tap:tap + len(response), tap] = response
    target = np.zeros(length, dtype=complex)
    target[CURSOR] = gain
    taps, *_ = np.linalg.lstsq(matrix, target, rcond=None)
    return taps


def word(value):
    return int(np.floor(value + 0.5)) & 0xFFFFFFFF


def far_end_time(transmitter, sample):
    return sample / transmitter.symbol_period() - transmitter.timing_phase


def carrier_turns(transmitter, sample):
    turns = transmitter.carrier_phase + transmitter.carrier_frequency * sample / channel.SAMPLE_RATE
    for start, step in transmitter.phase_steps:
        if sample >= start:
            turns += step
    return turns


# Transmitter record as the host programs it
def record(case, far, stamp_sample, stamp, stale):
    words = [0] * (STATE_WORDS + 3)
    taps = equalizer_taps(far.echoes, SOFT_LEVEL / case.path_level)
    for tap in range(EQ_TAPS):
        words[2 * tap] = word(taps[tap].real * 2 ** 30)
        words[2 * tap + 1] = word(taps[tap].imag * 2 ** 30)
    frequency = far.carrier_frequency * far.symbol_period() / channel.SAMPLE_RATE * 2 ** 32
    rate = 2 ** 31 * far.rate_offset_ppm * 1.0e-6
    words[WORD_CARRIER_PHASE] = word((carrier_turns(far, stamp_sample) % 1.0) * 2 ** 32)
    words[WORD_CARRIER_FREQUENCY] = word(frequency)
    words[WORD_TIMING_PHASE] = word((far_end_time(far, stamp_sample) % 1.0) * 2 ** 32)
    words[WORD_TIMING_RATE] = word(rate)
    words[WORD_STAMP] = stamp & 0xFFFFFFFF

    # Age the record, with drift rates that bring it to the present values
    if stale:
        frequency_drift = 24
        rate_drift = -6
        words[WORD_STAMP] = (stamp - STALE_SAMPLES) & 0xFFFFFFFF
        words[WORD_CARRIER_FREQUENCY] = word(frequency - frequency_drift * STALE_SAMPLES / DRIFT_ONE)
        words[WORD_TIMING_RATE] = word(rate - rate_drift * STALE_SAMPLES / DRIFT_ONE)
        words[WORD_FREQUENCY_DRIFT] = frequency_drift & 0xFFFFF
        words[WORD_RATE_DRIFT] = rate_drift & 0xFFFFF
        words[WORD_CARRIER_PHASE] = word(np.random.default_rng(case.seed).uniform() * 2 ** 32)
    return words


@dataclass
class HostWord:
    earliest: int
    data: int
    hold: bool = False
    pause: int = 0


def write(earliest, address, data):
    return [HostWord(earliest, value) for value in host.write_packet(address, data)]


# Registers, both records, initialization and enable
def program(case, transmitters, first_cycle, initial, offset):
    settings = SETTINGS[case.qam_order]
    order = channel.QAM_ORDERS.index(case.qam_order)
    gain = int(round(1024 * case.path_level / case.adc_level))
    words = []
    words += write(first_cycle, host.GAIN, gain)
    words += write(first_cycle, host.DETECT_THRESHOLD, case.detect_threshold)
    words += write(first_cycle, host.NOTICE_WINDOW, case.notice_window)
    words += write(first_cycle, host.CARRIER_LOOP, settings["carrier_kp"] | settings["carrier_ki"] << 8)
    words += write(first_cycle, host.TIMING_LOOP, settings["timing_kp"] | settings["timing_ki"] << 8)
    words += write(first_cycle, host.LMS, settings["lms"])
    words += write(first_cycle, host.LOCK_THRESHOLD, settings["lock"])

    # Load both records, stamped at the first sample of this pass
    stamp_sample = max(0, first_cycle // 2)
    for number in (0, 1):
        values = record(case, transmitters[number], stamp_sample, stamp_sample - offset,
                        case.stale_record == number and first_cycle == 0)
        if case.start_rate and number == initial:
            values[WORD_TIMING_RATE] = word(2 ** 31 * case.start_rate)
        for index, value in enumerate(values):
            words += write(first_cycle, host.RECORD_ADDRESS, index | number << 8)
            words += write(first_cycle, host.RECORD_DATA, value)

    # Start from the record, then enable
    words += write(first_cycle, host.CONTROL, order << 4 | initial << 8 | 1 << 9)
    words += [HostWord(first_cycle, value, pause=INIT_WAIT) for value in host.write_packet(host.CONTROL, order << 4 | 1)]
    return words


def host_schedule(case, transmitters, probes):
    if case.start:
        return start_schedule(case, probes)
    offsets = list(probes.offsets) + [0, 0]
    cycles = sample_cycles(case)
    words = [replace(item, earliest=item.earliest + case.program_delay)
             for item in program(case, transmitters, 0, 0, offsets[0])]

    # Notices at their samples
    timed = []
    for sample, transmitter in case.notices:
        timed.append(HostWord(cycles[sample], host.notice_packet(transmitter)[0]))

    # Rewrite the carrier-loop gains and the LMS step in mid-traffic, at every phase of the symbol
    if case.retune:
        first, last, spacing = case.retune
        settings = SETTINGS[case.qam_order]
        for number, cycle in enumerate(range(first, last, spacing)):
            change = 1 - number % 2
            gains = (settings["carrier_kp"] + change) | (settings["carrier_ki"] + change) << 8
            timed += write(cycle, host.CARRIER_LOOP, gains)
            timed += write(cycle + spacing // 2, host.LMS, settings["lms"] + change)
    words += sorted(timed, key=lambda item: item.earliest)

    # Read status through the preload, where the quadrant changes once
    if case.poll:
        first, last = case.poll
        for cycle in range(cycles[first], cycles[last], POLL_CYCLES):
            words.append(HostWord(cycle, host.read_packet(host.STATUS)[0]))

    # Read status in the first cycle after a reset, then program again
    if case.reset_sample:
        reset_cycle = cycles[case.reset_sample]
        release = reset_cycle + case.reset_length
        words = [item for item in words if item.earliest < reset_cycle]
        words.append(HostWord(release, host.read_packet(host.STATUS)[0], hold=True))
        words += program(case, transmitters, release + 1, on_air(case, case.reset_sample), offsets[1])

    return words + final_reads(cycles[-1] + 20)


# Read status, counters and every word of both records at the end
def final_reads(end):
    words = []
    for address in (host.STATUS, host.MAIN_FREQUENCY, host.MAIN_TIMING_RATE) + COUNTERS:
        words.append(HostWord(end, host.read_packet(address)[0]))
    for number in (0, 1):
        for index in range(RECORD_WORDS):
            words += write(end, host.RECORD_ADDRESS, index | number << 8)
            words.append(HostWord(end, host.read_packet(host.RECORD_DATA)[0]))
    return words


# Registers, records and initialization of a start case, at its written samples
def start_schedule(case, probes):
    start = case.start
    cycles = sample_cycles(case)
    offset = probes.offsets[0] if probes.offsets else 0
    order = channel.QAM_ORDERS.index(case.qam_order) << 4
    words = []
    for address, value in start.registers:
        words += write(0, address, value)

    # Write the far end's state into the records
    records = []
    for number in start.records:
        for index, value in enumerate(exact_record(case, probes)):
            records += write(0, host.RECORD_ADDRESS, index | number << 8)
            records += write(0, host.RECORD_DATA, value)

    # Initialize from the first record written
    request = order | start.records[0] << 8 | 1 << 9

    # Initialize before the first enable, and enable well after the initialization is done
    if start.initialization == "disabled":
        words += records + write(0, host.CONTROL, request)
        header, data = host.write_packet(host.CONTROL, order | 1)
        words += [HostWord(0, header, pause=START_INIT_WAIT), HostWord(0, data)]

    # Initialize while the buffer fills
    if start.initialization == "filling":
        at = cycles[offset + start.written]
        words += write(0, host.CONTROL, order | 1)
        words += [replace(item, earliest=at) for item in records]
        words += write(at, host.CONTROL, request | 1)
        if start.stamp_read:
            words += write(at + REINIT_READ, host.RECORD_ADDRESS, WORD_STAMP | start.records[0] << 8)
            words.append(HostWord(at + REINIT_READ, host.read_packet(host.RECORD_DATA)[0]))

    # Stop after a few samples, then initialize with no seed
    if start.initialization == "stopped":
        words += write(0, host.CONTROL, order | 1)
        words += write(cycles[offset + start.written], host.CONTROL, order)
        words += records + write(0, host.CONTROL, request)

    # Notices at their written samples
    for sample, transmitter in start.notices:
        words.append(HostWord(cycles[offset + sample], host.notice_packet(transmitter)[0]))
    if start.restart:
        words += restart_words(case, probes, cycles[offset + start.restart - 1])
    return words + final_reads(cycles[-1] + 20)


# Disable and initialize in one WRITE whose data word is taken with the last sample, then read
# the count and the record's stamp and enable again before the samples resume
def restart_words(case, probes, disable):
    transmitter = case.start.records[-1]
    order = channel.QAM_ORDERS.index(case.qam_order) << 4
    words = []
    for index, value in enumerate(exact_record(case, probes)):
        words += write(disable - RECORD_LEAD, host.RECORD_ADDRESS, index | transmitter << 8)
        words += write(disable - RECORD_LEAD, host.RECORD_DATA, value)
    header, data = host.write_packet(host.CONTROL, order | transmitter << 8 | 1 << 9)
    words += [HostWord(disable - 1, header), HostWord(disable, data)]
    words.append(HostWord(disable + REINIT_READ, host.read_packet(TAKEOVER_DONE)[0]))
    words += write(disable + REINIT_READ, host.RECORD_ADDRESS, WORD_STAMP | transmitter << 8)
    words.append(HostWord(disable + REINIT_READ, host.read_packet(host.RECORD_DATA)[0]))
    words += write(disable + REINIT_READ, host.CONTROL, order | 1)
    return words


# Extra cycles before each sample: one for a late sample, or the length of a pause
def sample_gaps(case):
    gaps = np.zeros(case.samples, dtype=int)
    if case.late:
        first, last, every = case.late
        gaps[first:last:every] = 1
    if case.pause:
        sample, cycles = case.pause
        gaps[sample] = cycles
    return gaps


# Cycle of each sample after the start
def sample_cycles(case):
    return [int(cycle) for cycle in 2 * np.arange(case.samples) + np.cumsum(sample_gaps(case))]


def on_air(case, sample):
    transmitter = 0
    for start, number in case.switches:
        if sample >= start:
            transmitter = number
    return transmitter


# Stamp of a start case's records: the first written sample, the sample of a filling
# initialization, or the count of samples written before a stop
def start_stamp(case, probes):
    if case.start.initialization == "stopped":
        return probes.written
    if case.start.initialization == "filling":
        return case.start.written
    return 0


# Far end whose state at the stamp is the start case's record
def exact_far_end(case, probes):
    start = case.start
    offset = probes.offsets[0] if probes.offsets else 0
    turns_per_sample = to_signed(start.carrier_frequency) / 2 ** 33
    phase = start.carrier_phase / 2 ** 32 - turns_per_sample * (start_stamp(case, probes) + offset)

    # Delay the far end's symbols by the part of a symbol that its timing phase word lacks
    late = (-start.timing_phase / 2 ** 32) % 1.0
    far = channel.Transmitter(carrier_phase=phase % 1.0,
                              carrier_frequency=turns_per_sample * channel.SAMPLE_RATE,
                              timing_phase=offset / channel.SAMPLES_PER_SYMBOL + late)
    return (far, far)


def to_signed(value):
    return value - 2 ** 32 if value & 0x80000000 else value


def exact_record(case, probes):
    start = case.start
    stamp = start_stamp(case, probes)
    words = [0] * RECORD_WORDS
    words[2 * CURSOR] = start.cursor
    words[WORD_CARRIER_PHASE] = start.carrier_phase
    words[WORD_CARRIER_FREQUENCY] = start.carrier_frequency

    # Put half a symbol in the timing phase at an odd stamp, because symbols are on time at even samples
    words[WORD_TIMING_PHASE] = (start.timing_phase + ((stamp & 1) << 31)) & 0xFFFFFFFF
    words[WORD_STAMP] = stamp & 0xFFFFFFFF
    return words


# Far end of each transmitter, whose records hold its exact state at their stamps
def place_far_end(case, probes):
    if case.start:
        return exact_far_end(case, probes)
    transmitters = list(case.transmitters)
    if case.hit:
        transmitters[0] = replace(transmitters[0], phase_steps=(case.hit,))

    # Give each switch a carrier jump that the fourth-power detector can see, and keep the
    # transmitter on air at the start as it is, so that a swap back leaves the first jump alone
    pinned = {on_air(case, 0)}
    outgoing = 0
    for sample, incoming in case.switches:
        if incoming not in pinned:
            far = transmitters[incoming]
            wanted = carrier_turns(transmitters[outgoing], sample) + case.jump
            correction = (wanted - carrier_turns(far, sample)) % 0.25
            transmitters[incoming] = replace(far, carrier_phase=(far.carrier_phase + correction) % 1.0)
            pinned.add(incoming)
        outgoing = incoming
    return transmitters


def jumps(case, transmitters):
    """Carrier jump of each switch, in degrees modulo a quarter turn."""
    result = []
    outgoing = 0
    for sample, incoming in case.switches:
        step = carrier_turns(transmitters[incoming], sample) - carrier_turns(transmitters[outgoing], sample)
        result.append(round((step % 0.25) * 360.0, 1))
        outgoing = incoming
    return result


# Move the switches so that the first one starts a detector block, and pause the samples after a restart
def effective(case, probes):
    if case.start and case.start.restart:
        offset = probes.offsets[0] if probes.offsets else 0
        case = replace(case, pause=(offset + case.start.restart, RESUME_CYCLES))
    if not case.align_switches or not probes.offsets:
        return case
    offset = probes.offsets[0]
    first = case.switches[0][0] if case.switches else offset
    shift = offset + 128 * round((first - offset) / 128) - first
    switches = tuple((sample + shift, transmitter) for sample, transmitter in case.switches)
    notices = tuple((sample + shift, transmitter) for sample, transmitter in case.notices)
    return replace(case, switches=switches, notices=notices)


def capture_for(case, transmitters):
    schedule = [(0, 0)] + [(start, transmitter) for start, transmitter in case.switches]
    axis_rms = np.sqrt(channel.mean_symbol_energy(case.qam_order) / 2.0)
    backoff = -20.0 * np.log10(case.adc_level * axis_rms / channel.FULL_SCALE)
    return channel.generate(transmitters, schedule, case.samples, qam_order=case.qam_order,
                            snr_db=case.snr_db, backoff_db=backoff, seed=case.seed)


@dataclass
class Run:
    host_words: list
    responses: list
    fec_words: list
    fifo_writes: list
    events: list
    cycles: int
    probes: Probes
    reset_cycle: int = 0
    disables: tuple = ()


# Find the sample behind a written word from its I and Q
def source_sample(arrivals, cycle, word_value, capture, gain, latency):
    if len(latency) >= 16:
        return arrivals.get(cycle - max(set(latency), key=latency.count))
    written_i = soft(word_value >> 20 & 0xFFF)
    written_q = soft(word_value >> 8 & 0xFFF)
    matches = []
    for delay in range(1, 12):
        sample = arrivals.get(cycle - delay)
        if sample is None:
            continue
        expected_i = max(-2048, min(2047, capture.samples_i[sample] * gain))
        expected_q = max(-2048, min(2047, capture.samples_q[sample] * gain))
        if abs(expected_i - written_i) <= 2 and abs(expected_q - written_q) <= 2:
            matches.append((delay, sample))
    if len(matches) == 1:
        latency.append(matches[0][0])
        return matches[0][1]
    return None


# Run the model cycle by cycle as the bench drives the pins
def simulate(case, capture, words):
    top = CouaHsa()
    if not top.complete:
        raise SystemExit(f"missing unit models: {', '.join(top.missing)}")
    cycles = sample_cycles(case)
    schedule = {int(cycle): sample for sample, cycle in enumerate(cycles)}
    total = int(cycles[-1]) + 1 + DRAIN_CYCLES + READBACK_CYCLES * 2 * RECORD_WORDS
    reset_start = int(cycles[case.reset_sample]) if case.reset_sample else None
    queue = list(words)
    pending = None
    pending_cycle = 0
    last_accept = -1
    pause_until = -1
    accepted = []
    responses = []
    events = []
    written = {}
    offsets = []
    arrivals = {}
    unresolved = {}
    latency = []
    gain = case.path_level / case.adc_level
    need_offset = True
    presented = -1
    enabled = 0
    disables = []

    # Let the reset synchronizers release before the start cycle
    for _ in range(START_CYCLE):
        top.cycle(rst_dsp_n=1, rst_fec_n=1)
    for relative in range(total):
        pins = {}
        if reset_start is not None and reset_start <= relative < reset_start + case.reset_length:
            pins["rst_dsp_n"] = 0
            need_offset = True

        # Present the samples on their schedule
        if relative in schedule:
            presented = schedule[relative]
            pins.update(smp_valid=1, smp_i=int(capture.samples_i[presented]) & 0xFFF,
                        smp_q=int(capture.samples_q[presented]) & 0xFFF)

        # Present the next host word once it is due
        if pending is None and queue:
            candidate = queue[0]
            if relative >= max(candidate.earliest, last_accept + 1, pause_until):
                if candidate.pause and pause_until < 0:
                    pause_until = relative + candidate.pause
                else:
                    pending = queue.pop(0)
                    pending_cycle = relative
                    pause_until = -1
        if pending is not None:
            pins.update(host_cmd_valid=1, host_cmd_data=pending.data)

        outputs = top.cycle(**pins)
        nets = top.nets

        # Record the handshakes
        if pending is not None and outputs["host_cmd_ready"]:
            accepted.append((pending_cycle if pending.hold else relative, pending.data))
            last_accept = relative
            pending = None
        if outputs["host_rsp_valid"]:
            responses.append(outputs["host_rsp_data"])

        # Map buffer indices to samples
        if pins.get("smp_valid"):
            arrivals[relative] = presented
        if nets.get("write_valid"):
            sample = source_sample(arrivals, relative, nets["write_word"], capture, gain, latency)
            index = nets["write_index"] & 0x1FFF
            written[index] = sample
            for detail in unresolved.pop(index, []):
                detail["sample"] = sample
            if need_offset:
                offsets.append(sample - nets.get("sample_time", 0))
                need_offset = False

        # Note the writes in the cycles after each disable
        enable = nets.get("cfg", {}).get("enable", 0)
        if enabled and not enable:
            disables.append([relative])
        if nets.get("write_valid") and disables and relative - disables[-1][0] <= 3:
            disables[-1].append(relative)
        enabled = enable

        # Note the switch sequence
        for name in ("switch_valid", "seed_valid", "takeover", "preload_done", "save_done",
                     "takeover_done", "takeover_failed", "takeover_cancelled", "event_ignored"):
            if nets.get(name):
                detail = {}
                if name == "switch_valid":
                    index = nets["switch_index"] & 0x1FFF
                    detail = {"sample": None, "notice": nets.get("switch_notice"),
                              "detected": nets.get("switch_detected")}
                    if index in written and 0 <= presented - written[index] < 4096:
                        detail["sample"] = written[index]
                    else:
                        unresolved.setdefault(index, []).append(detail)
                if name == "takeover" and nets.get("main_input_enable"):
                    detail = {"sample": written.get((nets["buffered_index"] or 0) & 0x1FFF),
                              "quadrant": nets.get("quadrant")}
                events.append((relative, name, detail))
    if top.fifo:
        raise RuntimeError(f"{len(top.fifo)} words still crossing at the end of the run")
    if queue or pending is not None:
        raise RuntimeError("host words left over at the end of the run")
    fifo_writes = [cycle - START_CYCLE for cycle in top.fifo_writes]
    probes = Probes(tuple(offsets), nets.get("sample_time", 0))
    disable_writes = tuple((fall, tuple(cycle - fall for cycle in writes)) for fall, *writes in disables)
    return Run(accepted, responses, top.fec_words, fifo_writes, events, total, probes,
               reset_start or 0, disable_writes)


# Compare the main path's symbols with the far end's
def soft(value):
    return value - 4096 if value & 0x800 else value


def decode(words):
    soft_i = np.array([soft(value >> 20 & 0xFFF) for value in words], dtype=int)
    soft_q = np.array([soft(value >> 8 & 0xFFF) for value in words], dtype=int)
    flags = np.array([value & 0xFF for value in words], dtype=int)
    return soft_i, soft_q, flags


def decide(values, order):
    limit = int(np.sqrt(order)) - 1
    return np.clip(2 * np.floor_divide(values, 2 * SOFT_LEVEL) + 1, -limit, limit)


def erased_spans(erased):
    spans = []
    start = None
    for index, flag in enumerate(list(erased) + [0]):
        if flag and start is None:
            start = index
        elif not flag and start is not None:
            spans.append((start, index))
            start = None
    return spans


def evaluate(case, capture, run):
    soft_i, soft_q, flags = decode(run.fec_words)
    erased = flags & FLAG_ERASURE
    decisions = decide(soft_i, case.qam_order) + 1j * decide(soft_q, case.qam_order)
    truth = capture.symbol_i + 1j * capture.symbol_q
    switch = case.switches[0][0] if case.switches else case.samples

    # Place every word at its main-path sample from its FIFO write cycle
    positions = (np.array(run.fifo_writes) - PIPELINE_CYCLES) / 2.0
    restarts = [0]
    if case.reset_sample:
        restarts.append(first_word_after(run, 2 * case.reset_sample))
    acquiring = np.zeros(len(decisions), dtype=bool)
    for restart in restarts:
        acquiring[restart:restart + ACQUISITION_SYMBOLS] = True

    # Align each chunk of unerased words with the far end's symbols
    wrong = np.zeros(len(decisions), dtype=bool)
    rotation_of = np.full(len(decisions), -1)
    transmitter_of = np.full(len(decisions), -1)
    lag_of = np.zeros(len(decisions), dtype=int)
    guess = None
    for start in range(0, len(decisions), CHUNK_WORDS):
        words = np.arange(start, min(start + CHUNK_WORDS, len(decisions)))
        words = words[erased[words] == 0]
        if len(words) == 0:
            continue
        matches = -1
        if guess is not None:
            matches, lag, rotation = align_words(decisions, truth, words, guess)
        if matches < 0.9 * len(words):
            matches, lag, rotation = align_words(decisions, truth, words, None)
        if matches < 0.5 * len(words):
            wrong[words] = True
            continue
        guess = lag
        indices = words + lag
        wrong[words] = (decisions[words] * (1j ** rotation)) != truth[indices]
        rotation_of[words] = rotation
        lag_of[words] = lag
        transmitter_of[words] = capture.symbol_transmitter[indices]

    # Symbol errors before and after the switch, leaving out the acquisition
    report = {"words": len(decisions), "erased": int(np.count_nonzero(erased)), "periods": []}
    switch = case.switches[0][0] if case.switches else case.hit[0] if case.hit else case.samples
    for label, inside in (("before the switch", positions < switch), ("after the switch", positions >= switch)):
        inside = inside & (erased == 0)
        report["periods"].append({
            "label": label,
            "symbols": int(np.count_nonzero(inside)),
            "errors": int(np.count_nonzero(wrong & inside)),
            "errors_after_acquisition": int(np.count_nonzero(wrong & inside & ~acquiring)),
            "ser": float(np.mean(wrong[inside])) if np.any(inside) else float("nan"),
            "quadrants": sorted(int(value) for value in np.unique(rotation_of[inside]) if value >= 0),
            "transmitters": sorted(int(value) for value in np.unique(transmitter_of[inside]) if value >= 0),
        })
    report["spans"] = [(first, last, last - first) for first, last in erased_spans(erased)]
    report["events"] = run.events

    # Throughput and latency of the sustained run
    if case.throughput_sample:
        candidates = np.nonzero((positions >= case.throughput_sample) & (transmitter_of >= 0))[0]
        if len(candidates):
            word_index = int(candidates[0])
            sample = int(np.floor(capture.symbol_centre[word_index + lag_of[word_index]]))
            last = len(run.fifo_writes) - 1
            first = word_index - 1000
            report["throughput"] = {
                "sample": sample,
                "word": word_index,
                "latency_cycles": run.fifo_writes[word_index] - 2 * sample,
                "cycles_per_symbol": (run.fifo_writes[last] - run.fifo_writes[first]) / (last - first),
            }
    return report


def align_words(decisions, truth, words, guess):
    best = (-1, 0, 0)
    lags = range(-words[0], len(truth) - words[0]) if guess is None else range(guess - 8, guess + 9)
    limit = len(truth) - 1
    for rotation in range(4):
        turned = decisions[words] * (1j ** rotation)
        for lag in lags:
            indices = words + lag
            if indices[0] < 0 or indices[-1] > limit:
                continue
            matches = np.count_nonzero(turned == truth[indices])
            if matches > best[0]:
                best = (matches, lag, rotation)
    return best


def first_word_after(run, cycle):
    for index, written in enumerate(run.fifo_writes):
        if written >= cycle:
            return index
    return len(run.fifo_writes)


# Case files in the bench's format
def write_case(case, capture, run, report, directory):
    directory.mkdir(parents=True, exist_ok=True)
    gaps = sample_gaps(case)
    digits = 10 if case.pause else 7 if case.late else 6
    with open(directory / "samples.hex", "w") as handle:
        for sample_i, sample_q, gap in zip(capture.samples_i, capture.samples_q, gaps):
            value = int(gap) << GAP_SHIFT | (int(sample_i) & 0xFFF) << 12 | int(sample_q) & 0xFFF
            handle.write(f"{value:0{digits}x}\n")
    with open(directory / "host.hex", "w") as handle:
        for cycle, data in run.host_words:
            handle.write(f"{cycle & 0xFFFFFFFF:08x}{data:08x}\n")
    with open(directory / "expect_fec.hex", "w") as handle:
        handle.writelines(f"{value:08x}\n" for value in run.fec_words)
    with open(directory / "expect_rsp.hex", "w") as handle:
        handle.writelines(f"{value:08x}\n" for value in run.responses)
    throughput = report.get("throughput", {})
    counts = [
        len(capture.samples_i),
        len(run.host_words),
        len(run.fec_words),
        len(run.responses),
        START_CYCLE,
        START_CYCLE + run.cycles,
        run.reset_cycle,
        case.reset_length if case.reset_sample else 0,
        throughput.get("sample", 0),
        throughput.get("word", 0),
    ]
    if case.start:
        counts += write_truth(case, capture, directory)
    with open(directory / "counts.hex", "w") as handle:
        handle.writelines(f"{value:08x}\n" for value in counts)
    resets = directory / "resets.hex"
    if case.reset_sample:
        resets.write_text(f"{run.reset_cycle:08x}{1:01x}{case.reset_length:07x}\n")
    elif resets.exists():
        resets.unlink()


# Far end's symbols from its symbol 0, on time at written sample 0
def write_truth(case, capture, directory):
    numbers = capture.symbol_number
    keep = numbers >= 0
    if not np.array_equal(numbers[keep], np.arange(np.count_nonzero(keep))):
        raise RuntimeError(f"{case.name}: the far end's symbols are not one run from symbol 0")
    with open(directory / "truth.hex", "w") as handle:
        for symbol_i, symbol_q in zip(capture.symbol_i[keep], capture.symbol_q[keep]):
            handle.write(f"{int(symbol_i) & 0xFF:02x}{int(symbol_q) & 0xFF:02x}\n")
    return [int(np.count_nonzero(keep)), int(np.sqrt(case.qam_order)) - 1]


def generate(case, verbose=True):
    probes = Probes()
    for attempt in range(4):
        current = effective(case, probes)
        transmitters = place_far_end(current, probes)
        capture = capture_for(current, transmitters)
        words = host_schedule(current, transmitters, probes)
        run = simulate(current, capture, words)
        if run.probes == probes:
            return current, capture, run
        if verbose:
            print(f"  {case.name}: stamp offsets {list(run.probes.offsets)}, {run.probes.written} samples written, "
                  f"writing the records again")
        probes = run.probes
    raise RuntimeError(f"{case.name}: the stamps do not settle")


# Far end's symbol behind each clean word, between takeover flags
def truth_summary(case, capture, run):
    soft_i, soft_q, flags = decode(run.fec_words)
    decisions = decide(soft_i, case.qam_order) + 1j * decide(soft_q, case.qam_order)
    keep = capture.symbol_number >= 0
    truth = capture.symbol_i[keep] + 1j * capture.symbol_q[keep]
    clean = np.nonzero((flags & FLAG_ERASURE) == 0)[0]
    flagged = [int(index) for index in np.nonzero(flags & FLAG_TAKEOVER)[0]] + [len(flags)]
    lines = []
    offsets = []
    for first, last in zip(flagged, flagged[1:]):
        words = clean[(clean >= first) & (clean < last)]
        if len(words) == 0:
            continue

        # Fit the first clean words at any offset, since a restart skips what the buffer held
        fitted = words[:FIT_WORDS]
        reach = range(max(FIT_OFFSETS[0], -int(fitted[0])), len(truth) - int(fitted[-1]))
        counts = {offset: int(np.count_nonzero(decisions[fitted] == truth[fitted + offset])) for offset in reach}
        best = max(counts, key=counts.get)
        offsets.append(best)
        inside = words[words + best < len(truth)]
        wrong = int(np.count_nonzero(decisions[inside] != truth[inside + best]))
        lines.append(f"    words {first} to {last - 1}: far-end symbol = count + {best}, "
                     f"{wrong} of {len(inside)} wrong")
    moved = sum(1 for before, after in zip(offsets, offsets[1:]) if before != after)
    locked = np.nonzero(flags & FLAG_LOCK)[0]
    lines.append(f"    {moved} takeovers move the stream, first locked word "
                 f"{int(locked[0]) if len(locked) else None}")
    if len(run.responses) >= FINAL_RESPONSES:
        status = run.responses[-FINAL_RESPONSES]
        lines.append(f"    STATUS at the end {status:08x}, quadrant {status >> 4 & 3}")
    return "\n".join(lines)


# Hold a restart to a sample written two cycles after the disable, and to every sample after the pause
def check_restart(case, run):
    offset = run.probes.offsets[0]
    cycle, writes = run.disables[-1]
    print(f"    enable falls in cycle {cycle}, samples written {list(writes)} cycles later, "
          f"{run.probes.written} of {case.samples - offset} samples written")
    print(f"    TAKEOVER_DONE {run.responses[0]} and the record's stamp {run.responses[1]} after "
          f"{case.start.restart} samples written")
    if 2 not in writes:
        raise SystemExit(f"{case.name}: no sample is written in the third cycle after the disable")
    if run.probes.written != case.samples - offset:
        raise SystemExit(f"{case.name}: samples after the pause are not all written")


def summary(case, report):
    lines = []
    for period in report["periods"]:
        lines.append(f"    {period['label']}: {period['symbols']} symbols from transmitter "
                     f"{period['transmitters']}, quadrant {period['quadrants']}, {period['errors']} errors "
                     f"({period['errors_after_acquisition']} after acquisition), SER {period['ser']:.2e}")
    for first, last, length in report["spans"]:
        lines.append(f"    erased: words {first} to {last - 1} ({length})")
    for cycle, name, detail in report["events"]:
        lines.append(f"    cycle {cycle}: {name} {detail if detail else ''}")
    if "throughput" in report:
        figures = report["throughput"]
        lines.append(f"    sample {figures['sample']} reaches the FIFO in word {figures['word']} after "
                     f"{figures['latency_cycles']} cycles, {figures['cycles_per_symbol']:.3f} cycles per symbol")
    return "\n".join(lines)


def main():
    cases = build_cases()
    parser = argparse.ArgumentParser(description="Write the top-level test cases from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--output", type=pathlib.Path, default=HERE)
    arguments = parser.parse_args()
    names = arguments.names or list(cases)
    for name in names:
        case = cases[name]
        began = time.time()
        print(f"{name}: {case.samples} samples, {case.qam_order}-QAM")
        case, capture, run = generate(case)
        if run.cycles + START_CYCLE > case.cycle_limit:
            raise SystemExit(f"{name}: {run.cycles} cycles is over the limit")
        report = evaluate(case, capture, run)
        print(f"  switches {list(case.switches)}, carrier jumps {jumps(case, capture.transmitters)} degrees, "
              f"notices {list(case.notices)}")
        write_case(case, capture, run, report, arguments.output / name)
        print(summary(case, report))
        if case.start:
            print(truth_summary(case, capture, run))
        if case.start and case.start.restart:
            check_restart(case, run)
        print(f"  {name}: {len(run.fec_words)} FEC words, {len(run.responses)} responses, "
              f"{run.cycles} cycles, {time.time() - began:.1f} s")


if __name__ == "__main__":
    main()
