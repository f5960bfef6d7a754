# Far end and channel generator

from dataclasses import dataclass, field

import numpy as np

SAMPLE_RATE = 40.0e6
SYMBOL_RATE = 20.0e6
SAMPLES_PER_SYMBOL = 2
FULL_SCALE = 2047
ROLL_OFF = 0.25
PULSE_SPAN = 16
QAM_ORDERS = (4, 16, 64, 256)


@dataclass
class Transmitter:
    carrier_phase: float = 0.0
    carrier_frequency: float = 0.0
    timing_phase: float = 0.0
    rate_offset_ppm: float = 0.0
    echoes: tuple = ((0.0, 1.0 + 0.0j),)
    phase_steps: tuple = ()

    def symbol_period(self):
        return SAMPLES_PER_SYMBOL / (1.0 + 1.0e-6 * self.rate_offset_ppm)

    def centre(self, symbol):
        return (np.asarray(symbol, dtype=float) + self.timing_phase) * self.symbol_period()


@dataclass
class Capture:
    samples_i: np.ndarray
    samples_q: np.ndarray
    symbol_transmitter: np.ndarray
    symbol_number: np.ndarray
    symbol_i: np.ndarray
    symbol_q: np.ndarray
    symbol_centre: np.ndarray
    transmitters: tuple
    schedule: tuple
    qam_order: int
    snr_db: float
    scale: float
    clipped: int
    seed: int
    parameters: dict = field(default_factory=dict)

    def active_transmitter(self, sample):
        active = self.schedule[0][1]
        for start, transmitter in self.schedule:
            if sample >= start:
                active = transmitter
        return active


def qam_levels(order):
    if order not in QAM_ORDERS:
        raise ValueError(f"QAM order {order} not supported")
    side = int(round(np.sqrt(order)))
    return np.arange(-(side - 1), side, 2)


def mean_symbol_energy(order):
    return 2.0 * (order - 1) / 3.0


def raised_cosine(t, roll_off=ROLL_OFF):
    t = np.asarray(t, dtype=float)
    pulse = np.sinc(t)
    denominator = 1.0 - (2.0 * roll_off * t) ** 2
    singular = np.abs(denominator) < 1.0e-9
    safe = np.where(singular, 1.0, denominator)
    pulse = pulse * np.cos(np.pi * roll_off * t) / safe
    limit = (np.pi / 4.0) * np.sinc(1.0 / (2.0 * roll_off))
    pulse = np.where(singular, limit, pulse)
    return np.where(np.abs(t) > PULSE_SPAN, 0.0, pulse)


def root_raised_cosine_taps(roll_off=ROLL_OFF, span=PULSE_SPAN):
    # Sample the root-raised-cosine impulse at two samples per symbol
    t = np.arange(-span * SAMPLES_PER_SYMBOL, span * SAMPLES_PER_SYMBOL + 1) / SAMPLES_PER_SYMBOL
    taps = np.zeros_like(t)
    for n, x in enumerate(t):
        if abs(x) < 1.0e-12:
            taps[n] = 1.0 - roll_off + 4.0 * roll_off / np.pi
        elif abs(abs(4.0 * roll_off * x) - 1.0) < 1.0e-9:
            taps[n] = (roll_off / np.sqrt(2.0)) * (
                (1.0 + 2.0 / np.pi) * np.sin(np.pi / (4.0 * roll_off))
                + (1.0 - 2.0 / np.pi) * np.cos(np.pi / (4.0 * roll_off)))
        else:
            numerator = np.sin(np.pi * x * (1.0 - roll_off)) + 4.0 * roll_off * x * np.cos(np.pi * x * (1.0 + roll_off))
            taps[n] = numerator / (np.pi * x * (1.0 - (4.0 * roll_off * x) ** 2))
    return taps / np.sqrt(np.sum(taps ** 2))


def transmitter_signal(transmitter, symbols_i, symbols_q, first_symbol, sample_count):
    # Evaluate the received pulse train of one transmitter at every sample
    sample = np.arange(sample_count, dtype=float)
    period = transmitter.symbol_period()
    symbols = symbols_i.astype(float) + 1j * symbols_q.astype(float)
    signal = np.zeros(sample_count, dtype=complex)
    for delay, gain in transmitter.echoes:
        position = sample / period - transmitter.timing_phase - delay
        nearest = np.floor(position).astype(int)
        for offset in range(-PULSE_SPAN, PULSE_SPAN + 1):
            symbol = nearest + offset
            index = symbol - first_symbol
            inside = (index >= 0) & (index < len(symbols))
            pulse = raised_cosine(position - symbol)
            signal += gain * np.where(inside, symbols[np.clip(index, 0, len(symbols) - 1)], 0.0) * pulse

    # Rotate by the far-end carrier
    turns = transmitter.carrier_phase + transmitter.carrier_frequency * sample / SAMPLE_RATE
    for start, step in transmitter.phase_steps:
        turns = turns + np.where(sample >= start, step, 0.0)
    return signal * np.exp(2j * np.pi * turns)


def generate(transmitters, schedule, sample_count, qam_order=256, snr_db=35.0,
             backoff_db=12.0, seed=1):
    """Return a Capture of sample_count samples.

    schedule lists (first sample, transmitter) pairs in order, starting at sample 0.
    backoff_db is the distance of the per-axis RMS of the noiseless signal below full scale.
    snr_db is the mean symbol energy over the noise power at the symbol centres.
    """
    rng = np.random.default_rng(seed)
    schedule = tuple((int(start), int(transmitter)) for start, transmitter in schedule)
    if schedule[0][0] != 0:
        raise ValueError("schedule must start at sample 0")
    levels = qam_levels(qam_order)

    # Draw each transmitter's symbols over the whole capture
    signals = []
    symbol_sets = []
    for transmitter in transmitters:
        period = transmitter.symbol_period()
        earliest = int(np.floor(-transmitter.timing_phase)) - 2 * PULSE_SPAN - 4
        latest = int(np.ceil(sample_count / period)) + 2 * PULSE_SPAN + 4
        count = latest - earliest
        symbols_i = rng.choice(levels, count)
        symbols_q = rng.choice(levels, count)
        symbol_sets.append((earliest, symbols_i, symbols_q))
        signals.append(transmitter_signal(transmitter, symbols_i, symbols_q, earliest, sample_count))

    # Switch between transmitters at the scheduled samples
    received = np.zeros(sample_count, dtype=complex)
    boundaries = [start for start, _ in schedule] + [sample_count]
    for number, (start, transmitter) in enumerate(schedule):
        stop = min(boundaries[number + 1], sample_count)
        received[start:stop] = signals[transmitter][start:stop]

    # Add noise shaped by the receive filter
    noise_power = mean_symbol_energy(qam_order) / 10.0 ** (snr_db / 10.0)
    filter_taps = root_raised_cosine_taps()
    white = rng.standard_normal(sample_count + len(filter_taps)) + 1j * rng.standard_normal(sample_count + len(filter_taps))
    white *= np.sqrt(noise_power / 2.0)
    noise = np.convolve(white, filter_taps, mode="valid")[:sample_count]
    received = received + noise

    # Quantize to 12 bits at the chosen back-off
    axis_rms = np.sqrt(mean_symbol_energy(qam_order) / 2.0)
    scale = FULL_SCALE * 10.0 ** (-backoff_db / 20.0) / axis_rms
    real = np.rint(received.real * scale)
    imaginary = np.rint(received.imag * scale)
    clipped = int(np.sum(np.abs(real) > FULL_SCALE) + np.sum(np.abs(imaginary) > FULL_SCALE))
    samples_i = np.clip(real, -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
    samples_q = np.clip(imaginary, -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)

    # Collect the symbols whose centres fall inside each active span
    truth = {name: [] for name in ("transmitter", "number", "i", "q", "centre")}
    for number, (start, transmitter) in enumerate(schedule):
        stop = boundaries[number + 1]
        earliest, symbols_i, symbols_q = symbol_sets[transmitter]
        numbers = np.arange(earliest, earliest + len(symbols_i))
        centres = transmitters[transmitter].centre(numbers)
        inside = (centres >= start) & (centres < stop)
        truth["transmitter"].append(np.full(np.sum(inside), transmitter))
        truth["number"].append(numbers[inside])
        truth["i"].append(symbols_i[inside])
        truth["q"].append(symbols_q[inside])
        truth["centre"].append(centres[inside])
    truth = {name: np.concatenate(parts) for name, parts in truth.items()}

    parameters = {
        "roll_off": ROLL_OFF,
        "backoff_db": backoff_db,
        "noise_power": noise_power,
        "transmitters": [vars(transmitter).copy() for transmitter in transmitters],
    }
    return Capture(samples_i, samples_q, truth["transmitter"], truth["number"],
                   truth["i"], truth["q"], truth["centre"], tuple(transmitters),
                   schedule, qam_order, snr_db, scale, clipped, seed, parameters)
