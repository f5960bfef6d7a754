# Input stage model: hsa_input

from .fixed import saturate, wrap

INDEX_MASK = (1 << 13) - 1
COUNT_MASK = (1 << 32) - 1
UNITY_GAIN = 1024

# Block and seed sizes
BLOCK_BITS = 7
BLOCK_MASK = (1 << BLOCK_BITS) - 1
BLOCK_NUMBER_MASK = (1 << (13 - BLOCK_BITS)) - 1
SEED_SAMPLES = 256

# Detector loop, angles in Q0.16 turns of the fourth-power phase
LOOP_BITS = 25
LOOP_MASK = (1 << LOOP_BITS) - 1
LOOP_FRACTION = LOOP_BITS - 16
DRIFT = 6400
ERROR_CLAMP = 3 * DRIFT
RUN_BITS = 19
ESTIMATE_HALF = 8
ESTIMATE_LAST = 2 * ESTIMATE_HALF
ESTIMATE_BITS = 22
GEARS = ((4, 2, 6), (4, 3, 7))
TRACK_GAIN = (4, 8)
TRACKING = ESTIMATE_LAST + 1 + sum(blocks for blocks, _, _ in GEARS)

# CORDIC
CORDIC_INPUT_BITS = 18
CORDIC_BITS = 20
CORDIC_STEPS = 14
ARCTANGENT = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
HALF_TURN = 1 << 15

EMPTY_TAG = {"odd": 0, "seed": 0, "seed_first": 0, "seed_last": 0, "block_first": 0, "block_last": 0}

JOB_BLOCK = 1
JOB_CARRIER = 2
JOB_TIMING = 3


def trim(sample, gain):
    """Gain trim of one 12-bit component: (value, clipped)."""
    low = sample * (gain & 63)
    high = sample * (gain >> 6)
    value = (low + (high << 6) + 512) >> 10
    clipped = int(value != saturate(value, 12))
    return saturate(value, 12), clipped


def cordic_load(x, y):
    x = saturate(x, CORDIC_INPUT_BITS)
    y = saturate(y, CORDIC_INPUT_BITS)
    if x < 0:
        return -x, -y, HALF_TURN
    return x, y, 0


def cordic_step(x, y, z, step):
    if y >= 0:
        return (wrap(x + (y >> step), CORDIC_BITS), wrap(y - (x >> step), CORDIC_BITS),
                (z + ARCTANGENT[step]) & 0xFFFF)
    return (wrap(x - (y >> step), CORDIC_BITS), wrap(y + (x >> step), CORDIC_BITS),
            (z - ARCTANGENT[step]) & 0xFFFF)


def angle(x, y):
    """Angle of (x, y) as the RTL CORDIC computes it, in Q0.16 turns."""
    x, y, z = cordic_load(x, y)
    for step in range(CORDIC_STEPS):
        x, y, z = cordic_step(x, y, z, step)
    return z


def loop_gains(blocks):
    """Phase and frequency shifts of the detector loop after the frequency estimate."""
    total = ESTIMATE_LAST + 1
    for count, phase_shift, frequency_shift in GEARS:
        total += count
        if blocks < total:
            return phase_shift, frequency_shift
    return TRACK_GAIN


class HsaInput:

    def __init__(self):
        self.reset()

    def reset(self):
        # Port register and spacing rule
        self.port_valid = 0
        self.port_i = 0
        self.port_q = 0
        self.accepted_last = 0
        self.dropped = 0

        # Gain trim pipeline
        self.trim_low = 0
        self.trim_high = 0
        self.trim_first = 0
        self.trim_second = 0
        self.held_i = 0
        self.held_clip = 0

        # Write register and counter
        self.write_valid = 0
        self.write_word = 0
        self.count = 0
        self.mark_pending = 0
        self.mark_incoming = 0
        self.mark_source = 0

        # Products
        self.previous_i = 0
        self.square = 0
        self.cross = 0
        self.stage = [0] * 5
        self.tag_early = dict(EMPTY_TAG)
        self.tag_middle = dict(EMPTY_TAG)
        self.tag_late = dict(EMPTY_TAG)
        self.held_square = 0
        self.x2_re = 0
        self.x2_im = 0
        self.x2_sum = 0
        self.x2_difference = 0
        self.x4 = 0

        # Accumulators
        self.block_re = 0
        self.block_im = 0
        self.block_ready = 0
        self.last_block = 0
        self.seed_re = 0
        self.seed_im = 0
        self.timing_c = 0
        self.timing_s = 0

        # Seed window
        self.seed_active = 0
        self.seed_count = 0
        self.carrier_pending = 0
        self.timing_pending = 0
        self.seed_valid = 0
        self.carrier_seed = 0
        self.timing_seed = 0

        # CORDIC
        self.job = 0
        self.job_block = 0
        self.cordic_x = 0
        self.cordic_y = 0
        self.cordic_z = 0
        self.cordic_step = 0

        # Detector loop
        self.detector_blocks = 0
        self.detector_phase = 0
        self.detector_frequency = 0
        self.unwrapped = 0
        self.estimate_sum = 0
        self.run_plus = 0
        self.run_minus = 0
        self.start_plus = 0
        self.start_minus = 0
        self.predicted = 0
        self.error = 0
        self.held_angle = 0
        self.error_valid = 0
        self.check_valid = 0

        # Notice window and switch
        self.armed = 0
        self.window_left = 0
        self.notice_index = 0
        self.notice_transmitter = 0
        self.switch_valid = 0
        self.switch_index = 0
        self.switch_notice = 0
        self.switch_detected = 0
        self.switch_transmitter = 0

        # Observation of the last decision, for tests
        self.last_decision = None

    def comb(self, inputs):
        return {
            "write_valid": self.write_valid,
            "write_word": self.write_word,
            "write_index": self.count & INDEX_MASK,
            "sample_time": self.count,
            "switch_valid": self.switch_valid,
            "switch_index": self.switch_index,
            "switch_notice": self.switch_notice,
            "switch_detected": self.switch_detected,
            "switch_transmitter": self.switch_transmitter,
            "seed_valid": self.seed_valid,
            "carrier_seed": self.carrier_seed,
            "timing_seed": self.timing_seed,
            "sample_dropped": self.dropped,
        }

    def _detector(self, enable, threshold, block_done, angle_now):
        """Step the detector pipeline by one edge; return the run start of a decision."""
        level = threshold << 2
        plus_over = self.run_plus > level
        minus_over = self.run_minus > level
        decision = None
        if self.check_valid and enable and (plus_over or minus_over):
            decision = self.start_plus if plus_over else self.start_minus

        predicted = self.predicted
        error = self.error
        held_angle = self.held_angle
        error_valid = self.error_valid
        blocks = self.detector_blocks
        self.predicted = (self.detector_phase + self.detector_frequency) & LOOP_MASK
        self.error_valid = int(bool(enable and block_done))
        self.check_valid = 0
        if block_done:
            self.error = wrap(angle_now - (predicted >> LOOP_FRACTION), 16)
            self.held_angle = angle_now

        if not enable:
            self.detector_blocks = 0
            self.run_plus = 0
            self.run_minus = 0
            self.error_valid = 0
        elif decision is not None or (error_valid and blocks == 0):
            self.run_plus = 0
            self.run_minus = 0
            self.detector_phase = held_angle << LOOP_FRACTION
            self.detector_frequency = 0
            self.unwrapped = 0
            self.estimate_sum = 0
            self.detector_blocks = 1
        elif error_valid and blocks <= ESTIMATE_LAST:
            following = (self.job_block + 1) & BLOCK_NUMBER_MASK
            self.detector_phase = held_angle << LOOP_FRACTION
            self.start_plus = following
            self.start_minus = following

            # Start the estimate again after a step beyond the clamp
            if abs(error) > ERROR_CLAMP:
                self.unwrapped = 0
                self.estimate_sum = 0
                self.detector_blocks = 1
            else:
                unwrapped = wrap(self.unwrapped + error, ESTIMATE_BITS)
                signed = unwrapped if blocks > ESTIMATE_HALF else -unwrapped
                self.unwrapped = unwrapped
                self.estimate_sum = wrap(self.estimate_sum + signed, ESTIMATE_BITS)
                self.detector_blocks = blocks + 1
                if blocks == ESTIMATE_LAST:
                    self.detector_frequency = (self.estimate_sum << 3) & LOOP_MASK
        elif error_valid:
            phase_shift, frequency_shift = loop_gains(blocks)
            scaled = error << LOOP_FRACTION
            self.detector_phase = (predicted + (scaled >> phase_shift)) & LOOP_MASK
            self.detector_frequency = (self.detector_frequency + (scaled >> frequency_shift)) & LOOP_MASK
            following = (self.job_block + 1) & BLOCK_NUMBER_MASK
            if blocks < TRACKING:
                self.detector_blocks = blocks + 1
                self.start_plus = following
                self.start_minus = following
            else:
                clamped = max(-ERROR_CLAMP, min(ERROR_CLAMP, error))
                plus = max(0, self.run_plus + clamped - DRIFT)
                minus = max(0, self.run_minus - clamped - DRIFT)

                # Restart the opposite run beyond the clamp
                if error < -ERROR_CLAMP:
                    plus = ERROR_CLAMP - DRIFT
                    self.start_plus = self.job_block
                if error > ERROR_CLAMP:
                    minus = ERROR_CLAMP - DRIFT
                    self.start_minus = self.job_block
                self.run_plus = plus
                self.run_minus = minus
                self.check_valid = 1
                if plus == 0:
                    self.start_plus = following
                if minus == 0:
                    self.start_minus = following
        return decision

    def clock(self, inputs):
        cfg = inputs["cfg"]
        enable = cfg["enable"]
        gain = cfg["gain"]
        notice_valid = inputs.get("notice_valid", 0)
        notice_transmitter = inputs.get("notice_transmitter", 0)

        # Accept or drop the registered sample
        accept = int(bool(self.port_valid and not self.accepted_last and enable))
        drop = int(bool(self.port_valid and self.accepted_last))

        # Trim, both stages
        operand = self.port_i if accept else self.port_q
        low = operand * (gain & 63)
        high = operand * (gain >> 6)
        value = (self.trim_low + (self.trim_high << 6) + 512) >> 10
        trimmed = saturate(value, 12)
        clipped = int(value != trimmed)

        # Narrow products
        xi = wrap(self.write_word >> 25, 7)
        xq = wrap(self.write_word >> 13, 7)
        if self.write_valid:
            square = xi * xi
            cross = xi * self.previous_i
        else:
            square = xq * xq
            cross = xi * xq

        # Timing sums and x^2
        early = self.tag_early
        sign = -1 if early["odd"] else 1
        timing_c = self.timing_c
        timing_s = self.timing_s
        if self.stage[0] and early["seed"]:
            timing_c = wrap((0 if early["seed_first"] else timing_c) + sign * self.square, 23)
            timing_s = wrap((0 if early["seed_first"] else timing_s) + sign * 2 * self.cross, 23)
        if self.stage[1] and early["seed"]:
            timing_c = wrap(timing_c + sign * self.square, 23)
        x2_re = saturate((self.held_square - self.square) >> 6, 8)
        x2_im = saturate(self.cross >> 5, 8)

        # Fourth power, one product a cycle
        if self.stage[2]:
            x4 = self.x2_sum * self.x2_difference
        else:
            x4 = self.x2_re * self.x2_im

        # Block and seed sums
        late = self.tag_late
        block_re, block_im = self.block_re, self.block_im
        seed_re, seed_im = self.seed_re, self.seed_im
        block_ready = 0
        seed_done = 0
        if self.stage[3]:
            block_re = wrap((0 if late["block_first"] else block_re) + self.x4, 24)
            if late["seed"]:
                seed_re = wrap((0 if late["seed_first"] else seed_re) + self.x4, 25)
        if self.stage[4]:
            block_im = wrap((0 if late["block_first"] else block_im) + 2 * self.x4, 24)
            if late["seed"]:
                seed_im = wrap((0 if late["seed_first"] else seed_im) + 2 * self.x4, 25)
            block_ready = late["block_last"]
            seed_done = late["seed"] and late["seed_last"]

        # CORDIC result and detector
        done = self.job != 0 and self.cordic_step == CORDIC_STEPS
        carrier_done = done and self.job == JOB_CARRIER
        timing_done = done and self.job == JOB_TIMING
        decision = self._detector(enable, cfg["detect_threshold"], done and self.job == JOB_BLOCK,
                                  self.cordic_z)
        carrier_seed = self.carrier_seed
        timing_seed = self.timing_seed
        carrier_pending = self.carrier_pending
        timing_pending = self.timing_pending
        seed_valid = int(bool(timing_done))
        if carrier_done:
            carrier_seed = ((self.cordic_z + HALF_TURN) & 0xFFFF) << 14
            carrier_pending = 0
        if timing_done:
            timing_seed = self.cordic_z << 16
            timing_pending = 0

        # Switch from a decision or the end of a notice window
        merge = int(bool(self.armed or notice_valid))
        merged_transmitter = self.notice_transmitter if self.armed else notice_transmitter
        switch = None
        if decision is not None:
            switch = ((decision << BLOCK_BITS) & INDEX_MASK, merge, 1,
                      merged_transmitter if merge else 0)
            self.last_decision = (self.count, switch[0])
        elif self.armed and self.window_left == 0:
            switch = (self.notice_index, 1, 0, self.notice_transmitter)
        notice_arms = notice_valid and not self.armed and decision is None

        # Notice window
        if self.armed and switch is not None:
            self.armed = 0
        elif self.armed:
            if self.write_valid:
                self.window_left -= 1
        elif notice_arms:
            self.armed = 1
            self.window_left = cfg["notice_window"]
            self.notice_index = self.count & INDEX_MASK
            self.notice_transmitter = notice_transmitter

        # Switch outputs
        self.switch_valid = int(switch is not None)
        if switch is not None:
            (self.switch_index, self.switch_notice, self.switch_detected,
             self.switch_transmitter) = switch

        # Write register with markers
        write_now = self.trim_second
        if write_now:
            mark_clip = self.held_clip | clipped
            mark = ((self.mark_pending << 7) | (self.mark_incoming << 6) | (self.mark_source << 5)
                    | (mark_clip << 4) | (self.count & 15))
            word = ((self.held_i & 0xFFF) << 20) | ((trimmed & 0xFFF) << 8) | mark
            self.mark_pending = 0
        if decision is not None:
            self.mark_pending = 1
            self.mark_incoming = merged_transmitter if merge else 0
            self.mark_source = 1
        elif notice_arms:
            self.mark_pending = 1
            self.mark_incoming = notice_transmitter
            self.mark_source = 0

        # CORDIC jobs, a finished block first
        stop = switch is not None and self.job in (JOB_CARRIER, JOB_TIMING)
        carrier_want = self.carrier_pending and not carrier_done and switch is None
        timing_want = self.timing_pending and not timing_done and switch is None
        if switch is not None:
            carrier_pending = 0
            timing_pending = 0
        elif seed_done:
            carrier_pending = 1
            timing_pending = 1
        job_free = done or stop or self.job == 0
        job = 0 if job_free else self.job
        if self.block_ready and job != JOB_BLOCK:
            load = (JOB_BLOCK, self.block_re, self.block_im)
        elif job_free and carrier_want:
            load = (JOB_CARRIER, self.seed_re, self.seed_im)
        elif job_free and timing_want:
            load = (JOB_TIMING, self.timing_c, self.timing_s)
        else:
            load = None
        if load is not None:
            self.job = load[0]
            self.cordic_x, self.cordic_y, self.cordic_z = cordic_load(load[1], load[2])
            self.cordic_step = 0
            if load[0] == JOB_BLOCK:
                self.job_block = self.last_block
        elif job:
            self.cordic_x, self.cordic_y, self.cordic_z = cordic_step(
                self.cordic_x, self.cordic_y, self.cordic_z, self.cordic_step)
            self.cordic_step += 1
        else:
            self.job = 0

        # Tags through the product pipeline
        index = self.count
        seed_tag = int(bool(self.write_valid and self.seed_active and switch is None))
        if self.stage[2]:
            self.tag_late = dict(self.tag_middle)
        if self.stage[1]:
            self.tag_middle = dict(early)
        if self.write_valid:
            self.tag_early = {
                "odd": index & 1,
                "seed": seed_tag,
                "seed_first": int(self.seed_count == 0),
                "seed_last": int(self.seed_count == SEED_SAMPLES - 1),
                "block_first": int((index & BLOCK_MASK) == 0),
                "block_last": int((index & BLOCK_MASK) == BLOCK_MASK),
            }
            if (index & BLOCK_MASK) == BLOCK_MASK:
                self.last_block = (index >> BLOCK_BITS) & BLOCK_NUMBER_MASK
        if switch is not None:
            for tag in (self.tag_early, self.tag_middle, self.tag_late):
                tag["seed"] = 0

        # Seed window
        if switch is not None:
            self.seed_active = 1
            self.seed_count = 0
        elif self.write_valid and self.seed_active:
            if self.seed_count == SEED_SAMPLES - 1:
                self.seed_active = 0
                self.seed_count = 0
            else:
                self.seed_count += 1

        # Product registers
        if self.stage[1]:
            self.x2_re = x2_re
            self.x2_im = x2_im
            self.x2_sum = x2_re + x2_im
            self.x2_difference = x2_re - x2_im
        if self.stage[0]:
            self.held_square = self.square
        if self.write_valid:
            self.previous_i = xi
        self.x4 = x4
        self.square = square
        self.cross = cross
        self.stage = [self.write_valid] + self.stage[:4]

        # Accumulator and seed registers
        self.timing_c = timing_c
        self.timing_s = timing_s
        self.block_re = block_re
        self.block_im = block_im
        self.seed_re = seed_re
        self.seed_im = seed_im
        self.block_ready = block_ready
        self.carrier_pending = carrier_pending
        self.timing_pending = timing_pending
        self.carrier_seed = carrier_seed
        self.timing_seed = timing_seed
        self.seed_valid = seed_valid

        # Counter and write register
        if self.write_valid:
            self.count = (self.count + 1) & COUNT_MASK
        self.write_valid = write_now
        if write_now:
            self.write_word = word

        # Trim registers
        if self.trim_first:
            self.held_i = trimmed
            self.held_clip = clipped
        self.trim_low = low
        self.trim_high = high
        self.trim_second = self.trim_first
        self.trim_first = accept

        # Port register and spacing rule
        self.dropped = drop
        self.accepted_last = accept
        if not accept:
            self.port_i = wrap(inputs["smp_i"], 12)
            self.port_q = wrap(inputs["smp_q"], 12)
        self.port_valid = inputs["smp_valid"]
