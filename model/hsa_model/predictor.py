# Predictor model: hsa_predictor

from .fixed import saturate, to_signed

from .sizes import EQ_TAPS  # noqa: E402
STATE_WORDS = 2 * EQ_TAPS + 4
WORD_CARRIER_PHASE = 2 * EQ_TAPS
WORD_CARRIER_FREQUENCY = 2 * EQ_TAPS + 1
WORD_TIMING_PHASE = 2 * EQ_TAPS + 2
WORD_TIMING_RATE = 2 * EQ_TAPS + 3
WORD_STAMP = STATE_WORDS
WORD_FREQUENCY_DRIFT = STATE_WORDS + 1
WORD_RATE_DRIFT = STATE_WORDS + 2

TAP_UNITY = 0x40000000
WORD_MASK = 0xFFFFFFFF
BUFFER_SAMPLES = 4096
DRIFT_BITS = 20
DRIFT_FRACTION = 16
DRIFT_INTERVAL = 1024
DRIFT_TOLERANCE = 8
DRIFT_GAIN_SHIFT = 6
INTERVAL_SHIFT = 10
QUARTER_TURN = 1 << 30
HALF_SYMBOL = 1 << 31
PARITY_DELAY = 3
SEED_AGE_HIGH = 9
SEED_AGE_LOW = 6
CARRIER_AGE_HIGH = SEED_AGE_HIGH - 1
CARRIER_AGE_LOW = SEED_AGE_LOW - 1

# Sequencer states
IDLE = 0
CAPTURE = 1
SEEK = 2
MULTIPLY = 3
HOLD = 4
STREAM = 5
FINISH = 6
ACCESS = 7
DONE = 8

# Operations
SAVE = 0
SAMPLE = 1
PRELOAD = 2
INIT = 3


def has_drift(word):
    return word < 2 * EQ_TAPS or word in (WORD_CARRIER_FREQUENCY, WORD_TIMING_RATE)


def default_ring():
    """Ring entries [value, drift], entry 0 at the head, word i in entry i after reset."""
    ring = [[0, 0] for _ in range(STATE_WORDS)]
    ring[2][0] = TAP_UNITY
    return ring


def drift_update(drift, old, new):
    """One step of the drift estimate from two captures 1,024 samples apart."""
    difference = to_signed(new, 32) - to_signed(old, 32)
    step = saturate(difference << (DRIFT_FRACTION - INTERVAL_SHIFT), DRIFT_BITS)
    return drift + ((step - drift) >> DRIFT_GAIN_SHIFT)


def timing_word(seed, rate, odd):
    """Timing phase of the next sample, from the even-sample seed advanced by 448 samples."""
    advance = (rate << SEED_AGE_HIGH) - (rate << SEED_AGE_LOW)
    return (seed + advance + odd * HALF_SYMBOL) & WORD_MASK


def carrier_word(seed, frequency):
    """Carrier seed advanced by 224 symbols of frequency."""
    return (seed + (frequency << CARRIER_AGE_HIGH) - (frequency << CARRIER_AGE_LOW)) & WORD_MASK


def nearest_quadrant(phase):
    """Quarter turn nearest a carrier phase."""
    return ((phase + (QUARTER_TURN >> 1)) >> 30) & 3


def seed_quadrant(predicted, seed):
    """Quarter turns to add to the seed to come nearest the predicted phase."""
    distance = (predicted - seed) & WORD_MASK
    return ((distance + (QUARTER_TURN >> 1)) >> 30) & 3


def access_target(word):
    """Ring word that a host access waits for, or None for the stamp and unused words."""
    if word < STATE_WORDS:
        return word
    if word == WORD_FREQUENCY_DRIFT:
        return WORD_CARRIER_FREQUENCY
    if word == WORD_RATE_DRIFT:
        return WORD_TIMING_RATE
    return None


class HsaPredictor:
    def __init__(self):
        self.reset()

    def reset(self):
        self.ring = [default_ring(), default_ring()]
        self.head = 0
        self.stamp = [0, 0]
        self.state = IDLE
        self.operation = SAVE
        self.transmitter = 0
        self.word = 0
        self.count = 0
        self.width = DRIFT_BITS
        self.elapsed = 0
        self.drift_ok = 0
        self.product = 0
        self.preload_valid = 0
        self.preload_word = 0
        self.preload_data = 0
        self.preload_done = 0
        self.save_done = 0
        self.sample_done = 0
        self.record_ack = 0
        self.record_read_data = 0
        self.quadrant = 0
        self.parity_history = [0] * PARITY_DELAY

    # Logical views of the rings
    def entry(self, transmitter, word):
        return self.ring[transmitter][(word - self.head) % STATE_WORDS]

    def record_word(self, transmitter, word):
        return self.entry(transmitter, word)[0]

    def drift_of(self, transmitter, word):
        return self.entry(transmitter, word)[1]

    def comb(self, inputs):
        return {
            "preload_valid": self.preload_valid,
            "preload_word": self.preload_word,
            "preload_data": self.preload_data,
            "preload_done": self.preload_done,
            "save_done": self.save_done,
            "sample_done": self.sample_done,
            "record_ack": self.record_ack,
            "record_read_data": self.record_read_data,
            "quadrant": self.quadrant,
        }

    @staticmethod
    def _state_word(inputs, word):
        state = inputs.get("main_state", 0)
        if isinstance(state, (list, tuple)):
            return state[word] & WORD_MASK
        return (state >> (32 * word)) & WORD_MASK

    def clock(self, inputs):
        t = self.transmitter
        head = self.head
        value, drift = self.ring[t][0]
        tail = None

        if self.state == IDLE:
            self._arbitrate(inputs)

        # Capture the word at the head, one per edge
        elif self.state == CAPTURE:
            new = self._state_word(inputs, head)
            if self.drift_ok and has_drift(head):
                drift = drift_update(drift, value, new)
            tail = [new, drift]
            if self.count == STATE_WORDS - 1:
                self.state = DONE
                if self.operation == SAVE:
                    self.save_done = 1
                else:
                    self.sample_done = 1
            self.count += 1

        # Load the shared multiplier when the word comes round
        elif self.state == SEEK:
            if head == self.word:
                if self.word in (WORD_CARRIER_PHASE, WORD_TIMING_PHASE):
                    self.width = 32
                    multiplier = to_signed(self.ring[t][1][0], 32)
                else:
                    self.width = DRIFT_BITS
                    multiplier = drift
                self.product = multiplier * self.elapsed
                self.count = 0
                self.state = MULTIPLY

        elif self.state == MULTIPLY:
            self.count += 1
            if self.count == self.width:
                self.state = HOLD

        # Write the advanced word back one revolution later
        elif self.state == HOLD:
            if head == self.word:
                if self.word == WORD_CARRIER_PHASE:
                    advanced = (value + (self.product >> 1)) & WORD_MASK
                elif self.word == WORD_TIMING_PHASE:
                    advanced = (value + self.product + (self.elapsed & 1) * HALF_SYMBOL) & WORD_MASK
                else:
                    advanced = saturate(to_signed(value, 32) + (self.product >> DRIFT_FRACTION), 32) & WORD_MASK
                tail = [advanced, drift]
                if self.word == WORD_TIMING_RATE:
                    self.word = 0
                    self.state = STREAM
                else:
                    self.word += 1
                    self.state = SEEK

        # Send the preload as the words pass the head
        elif self.state == STREAM:
            if head == self.word:
                data = value
                if self.operation == INIT:
                    if head == WORD_CARRIER_PHASE:
                        self.quadrant = nearest_quadrant(value)
                elif head == WORD_CARRIER_PHASE:
                    seed = carrier_word(inputs.get("carrier_seed", 0) & WORD_MASK, self.ring[t][1][0])
                    quadrant = seed_quadrant(value, seed)
                    data = (seed + (quadrant << 30)) & WORD_MASK
                    self.quadrant = quadrant
                elif head == WORD_TIMING_PHASE:
                    seed = inputs.get("timing_seed", 0) & WORD_MASK
                    rate = self.ring[t][1][0]
                    data = timing_word(seed, rate, self.parity_history[-1])
                self.preload_valid = 1
                self.preload_word = head
                self.preload_data = data
                if head == STATE_WORDS - 1:
                    self.state = FINISH
                else:
                    self.word = head + 1
            else:
                self.preload_valid = 0

        elif self.state == FINISH:
            self.preload_valid = 0
            self.preload_done = 1
            self.state = DONE

        # Serve the host when its word comes round
        elif self.state == ACCESS:
            tail = self._access(inputs, value, drift)

        # Drop the pulses, ignore requests for one cycle
        else:
            self.preload_done = 0
            self.save_done = 0
            self.sample_done = 0
            self.record_ack = 0
            self.state = IDLE

        # Shift the sample parity history. A sample reaches the shadow path four cycles after
        # the cycle in which sample_time holds its index, and preload_data takes one of them.
        sample_time = inputs.get("sample_time", 0) & WORD_MASK
        self.parity_history = [sample_time & 1] + self.parity_history[:-1]

        # Turn both rings by one word
        for ring_t in (0, 1):
            entry = self.ring[ring_t].pop(0)
            if ring_t == t and tail is not None:
                entry = tail
            self.ring[ring_t].append(entry)
        self.head = (head + 1) % STATE_WORDS

    def _access(self, inputs, value, drift):
        access = inputs.get("record_access", {})
        word = access.get("word", 0) & 0x1F
        write = access.get("write", 0)
        data = access.get("data", 0) & WORD_MASK
        target = access_target(word)
        tail = None
        if target is None:
            if word == WORD_STAMP:
                if write:
                    self.stamp[self.transmitter] = data
                else:
                    self.record_read_data = self.stamp[self.transmitter]
            elif not write:
                self.record_read_data = 0
        elif self.head == target:
            if word < STATE_WORDS:
                if write:
                    tail = [data, drift]
                else:
                    self.record_read_data = value
            elif write:
                tail = [value, to_signed(data, DRIFT_BITS)]
            else:
                self.record_read_data = drift & WORD_MASK
        else:
            return None
        self.record_ack = 1
        self.state = DONE
        return tail

    def _arbitrate(self, inputs):
        sample_time = inputs.get("sample_time", 0) & WORD_MASK
        access = inputs.get("record_access", {})
        if inputs.get("save_request", 0):
            self._begin_capture(SAVE, inputs.get("save_transmitter", 0) & 1, sample_time)
        elif inputs.get("preload_request", 0):
            t = inputs.get("preload_transmitter", 0) & 1
            init = bool(inputs.get("preload_init", 0))
            reference = inputs.get("preload_time", 0) & WORD_MASK if init else sample_time
            self.operation = INIT if init else PRELOAD
            self.transmitter = t
            self.elapsed = (reference - self.stamp[t]) & WORD_MASK
            self.stamp[t] = reference
            self.word = 0
            self.state = SEEK
        elif inputs.get("sample_request", 0):
            self._begin_capture(SAMPLE, inputs.get("save_transmitter", 0) & 1, sample_time)
        elif access.get("request", 0):
            self.transmitter = access.get("transmitter", 0) & 1
            self.state = ACCESS

    def _begin_capture(self, operation, t, sample_time):
        stamp = (sample_time - BUFFER_SAMPLES) & WORD_MASK
        interval = (stamp - self.stamp[t]) & WORD_MASK
        self.operation = operation
        self.transmitter = t
        self.drift_ok = int(abs(interval - DRIFT_INTERVAL) <= DRIFT_TOLERANCE)
        self.stamp[t] = stamp
        self.count = 0
        self.state = CAPTURE
