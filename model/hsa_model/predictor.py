# Predictor model: hsa_predictor

from .fixed import saturate, to_signed

EQ_TAPS = 8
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

# Sequencer states
IDLE = 0
CAPTURE = 1
LOAD = 2
MULTIPLY = 3
WRITE = 4
STREAM = 5
FINISH = 6
DONE = 7

# Operations
SAVE = 0
SAMPLE = 1
PRELOAD = 2


def drift_slot(word):
    """Drift slot of a state word, None for the two phases."""
    if word < 2 * EQ_TAPS:
        return word
    if word == WORD_CARRIER_FREQUENCY:
        return 2 * EQ_TAPS
    if word == WORD_TIMING_RATE:
        return 2 * EQ_TAPS + 1
    return None


DRIFT_WORDS = 2 * EQ_TAPS + 2


def default_record():
    record = [0] * STATE_WORDS
    record[2] = TAP_UNITY
    return record


def next_predicted(word):
    word += 1
    if word == WORD_TIMING_PHASE:
        word += 1
    return word


def drift_update(drift, old, new):
    """One step of the drift estimate from two captures 1,024 samples apart."""
    difference = to_signed(new, 32) - to_signed(old, 32)
    step = saturate(difference << (DRIFT_FRACTION - INTERVAL_SHIFT), DRIFT_BITS)
    return drift + ((step - drift) >> DRIFT_GAIN_SHIFT)


def seed_quadrant(predicted, seed):
    """Quarter turns to add to the seed to come nearest the predicted phase."""
    distance = (predicted - seed) & WORD_MASK
    return ((distance + (QUARTER_TURN >> 1)) >> 30) & 3


class HsaPredictor:
    def __init__(self):
        self.reset()

    def reset(self):
        self.record = [default_record(), default_record()]
        self.stamp = [0, 0]
        self.drift = [[0] * DRIFT_WORDS, [0] * DRIFT_WORDS]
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

    # Read a record word as the host sees it
    def read_word(self, transmitter, word):
        if word < STATE_WORDS:
            return self.record[transmitter][word]
        if word == WORD_STAMP:
            return self.stamp[transmitter]
        if word == WORD_FREQUENCY_DRIFT:
            return self.drift[transmitter][drift_slot(WORD_CARRIER_FREQUENCY)] & WORD_MASK
        if word == WORD_RATE_DRIFT:
            return self.drift[transmitter][drift_slot(WORD_TIMING_RATE)] & WORD_MASK
        return 0

    def write_word(self, transmitter, word, data):
        data &= WORD_MASK
        if word < STATE_WORDS:
            self.record[transmitter][word] = data
        elif word == WORD_STAMP:
            self.stamp[transmitter] = data
        elif word == WORD_FREQUENCY_DRIFT:
            self.drift[transmitter][drift_slot(WORD_CARRIER_FREQUENCY)] = to_signed(data, DRIFT_BITS)
        elif word == WORD_RATE_DRIFT:
            self.drift[transmitter][drift_slot(WORD_TIMING_RATE)] = to_signed(data, DRIFT_BITS)

    @staticmethod
    def _state_word(inputs, word):
        state = inputs.get("main_state", 0)
        if isinstance(state, (list, tuple)):
            return state[word] & WORD_MASK
        return (state >> (32 * word)) & WORD_MASK

    def clock(self, inputs):
        state = self.state
        t = self.transmitter
        w = self.word

        if state == IDLE:
            self._arbitrate(inputs)

        # Capture one main-path word per cycle
        elif state == CAPTURE:
            new = self._state_word(inputs, w)
            slot = drift_slot(w)
            if self.drift_ok and slot is not None:
                self.drift[t][slot] = drift_update(self.drift[t][slot], self.record[t][w], new)
            self.record[t][w] = new
            if w == STATE_WORDS - 1:
                self.state = DONE
                if self.operation == SAVE:
                    self.save_done = 1
                else:
                    self.sample_done = 1
            else:
                self.word = w + 1

        # Load the shared multiplier
        elif state == LOAD:
            if w == WORD_CARRIER_PHASE:
                self.width = 32
                multiplier = to_signed(self.record[t][WORD_CARRIER_FREQUENCY], 32)
            else:
                self.width = DRIFT_BITS
                multiplier = self.drift[t][drift_slot(w)]
            self.product = multiplier * self.elapsed
            self.count = 0
            self.state = MULTIPLY

        elif state == MULTIPLY:
            if self.count == self.width - 1:
                self.state = WRITE
            self.count += 1

        # Write the advanced word back
        elif state == WRITE:
            value = self.record[t][w]
            if w == WORD_CARRIER_PHASE:
                self.record[t][w] = (value + (self.product >> 1)) & WORD_MASK
            else:
                self.record[t][w] = saturate(to_signed(value, 32) + (self.product >> DRIFT_FRACTION), 32) & WORD_MASK
            if w == WORD_TIMING_RATE:
                self.state = STREAM
                self.word = 0
            else:
                self.word = next_predicted(w)
                self.state = LOAD

        # Send the preload, one word per cycle
        elif state == STREAM:
            data = self.record[t][w]
            if w == WORD_CARRIER_PHASE:
                seed = inputs.get("carrier_seed", 0) & WORD_MASK
                quadrant = seed_quadrant(data, seed)
                data = (seed + (quadrant << 30)) & WORD_MASK
                self.quadrant = quadrant
            elif w == WORD_TIMING_PHASE:
                data = inputs.get("timing_seed", 0) & WORD_MASK
            self.preload_valid = 1
            self.preload_word = w
            self.preload_data = data
            if w == STATE_WORDS - 1:
                self.state = FINISH
            else:
                self.word = w + 1

        elif state == FINISH:
            self.preload_valid = 0
            self.preload_done = 1
            self.state = DONE

        # Drop the pulses, ignore requests for one cycle
        else:
            self.preload_done = 0
            self.save_done = 0
            self.sample_done = 0
            self.record_ack = 0
            self.state = IDLE

    def _arbitrate(self, inputs):
        sample_time = inputs.get("sample_time", 0) & WORD_MASK
        access = inputs.get("record_access", {})
        if inputs.get("save_request", 0):
            self._begin_capture(SAVE, inputs.get("save_transmitter", 0) & 1, sample_time)
        elif inputs.get("preload_request", 0):
            t = inputs.get("preload_transmitter", 0) & 1
            self.operation = PRELOAD
            self.transmitter = t
            self.elapsed = (sample_time - self.stamp[t]) & WORD_MASK
            self.stamp[t] = sample_time
            self.word = 0
            self.state = LOAD
        elif inputs.get("sample_request", 0):
            self._begin_capture(SAMPLE, inputs.get("save_transmitter", 0) & 1, sample_time)
        elif access.get("request", 0):
            t = access.get("transmitter", 0) & 1
            word = access.get("word", 0) & 0x1F
            if access.get("write", 0):
                self.write_word(t, word, access.get("data", 0))
            else:
                self.record_read_data = self.read_word(t, word)
            self.record_ack = 1
            self.state = DONE

    def _begin_capture(self, operation, t, sample_time):
        stamp = (sample_time - BUFFER_SAMPLES) & WORD_MASK
        interval = (stamp - self.stamp[t]) & WORD_MASK
        self.operation = operation
        self.transmitter = t
        self.drift_ok = int(abs(interval - DRIFT_INTERVAL) <= DRIFT_TOLERANCE)
        self.stamp[t] = stamp
        self.word = 0
        self.state = CAPTURE
