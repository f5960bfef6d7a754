# Path model: hsa_path and its back end

from .fixed import saturate, wrap
from .front_end import FrontEnd
from .sine_table import sine_cosine

from .sizes import EQ_TAPS  # noqa: E402
WORD_MASK = 0xFFFFFFFF
CURSOR_UNITY = 0x4000_0000
LOCK_METRIC_MAX = 0xFFFF
LOCK_ERROR_MAX = 1023
LEVEL_LIMIT = (1, 3, 7, 15)
SOFT_LEVEL = 128


def state_words(taps):
    return 2 * taps + 4


def word_carrier_phase(taps):
    return 2 * taps


def sat12(value):
    return saturate(value, 12)


def sat32(value):
    return saturate(value, 32)


def signed_field(word, msb, lsb):
    return wrap(word >> lsb, msb - lsb + 1)


def fir_units(taps):
    return (taps - 1 + 2) // 3


def fir_groups(taps):
    """Taps of each FIR phase, in the order phase 0, 1, 2."""
    units = fir_units(taps)
    return (
        list(range(2 * units + 1, taps)),
        list(range(units + 1, 2 * units + 1)),
        list(range(1, units + 1)),
    )


def lms_groups(taps):
    """Taps of each LMS phase; tap 0 joins phase 0."""
    groups = fir_groups(taps)
    return ([0] + groups[0], groups[1], groups[2])


def coefficient(word):
    """The signed Q2.14 coefficient that the FIR takes from an accumulator."""
    return word >> 16


def slice_axis(value, qam_order):
    limit = LEVEL_LIMIT[qam_order]
    decision = max(-limit, min(limit, 2 * (value >> 8) + 1))
    return decision, SOFT_LEVEL * decision - value


class PathBackEnd:
    """hsa_derotator, hsa_equalizer, hsa_slicer, hsa_carrier_loop and the symbol schedule."""

    def __init__(self, taps=EQ_TAPS):
        self.taps = taps
        self.fir_phase_taps = fir_groups(taps)
        self.lms_phase_taps = lms_groups(taps)
        self.reset()

    def reset(self):
        taps = self.taps

        # skid buffer and entry spacing
        self.skid = []
        self.gap = 2
        self.stage = [0] * 7

        # derotator
        self.sine, self.cosine = sine_cosine(0)
        self.rotated = (0, 0, 1)

        # delay line, index 0 newest, entries are (i, q, erase)
        self.line = [(0, 0, 1)] * (taps + 1)

        # coefficient accumulators, word 2k real and 2k+1 imaginary
        self.accumulator = [0] * (2 * taps)
        self.accumulator[2] = CURSOR_UNITY

        # FIR sums
        self.newest = (0, 0)
        self.fir_sum = (0, 0)
        self.fir_ready = (0, 0)
        self.partial = (0, 0)
        self.z = (0, 0, 1)

        # slicer and LMS error registers
        self.decision = (0, 0)
        self.error = (0, 0, 1)
        self.error_previous = (0, 0, 1)
        self.error_operand_erase = 1
        self.lms_pending = []

        # carrier loop
        self.detector = (0, 0, 1)
        self.phase = 0
        self.frequency = 0
        self.windback_phase = 0

        # lock detector
        self.lock_metric = LOCK_METRIC_MAX
        self.lock = 0

    def enter(self):
        return int(bool(self.skid) and self.gap == 2)

    def outputs(self):
        z_i, z_q, erase = self.z
        return {
            "symbol_valid": self.stage[4],
            "symbol_i": z_i,
            "symbol_q": z_q,
            "symbol_erasure": erase,
            "lock": self.lock,
        }

    def coefficient_pair(self, tap):
        return (coefficient(self.accumulator[2 * tap]),
                coefficient(self.accumulator[2 * tap + 1]))

    def fir_group_sum(self, phase):
        real = 0
        imaginary = 0
        offset = 1 if phase == 2 else 2
        for tap in self.fir_phase_taps[phase]:
            c_r, c_i = self.coefficient_pair(tap)
            y_i, y_q, _ = self.line[tap - offset]
            real += c_r * y_i - c_i * y_q
            imaginary += c_r * y_q + c_i * y_i
        return real, imaginary

    def lms_group_updates(self, phase, shift):
        g_i, g_q, _ = self.error_previous
        offset = 2 if phase == 2 else 1
        updates = []
        for tap in self.lms_phase_taps[phase]:
            y_i, y_q, _ = self.line[tap + offset]
            h_i = y_i >> 4
            h_q = y_q >> 4
            real = ((g_i * h_i + g_q * h_q) << 15) >> shift
            imaginary = ((g_q * h_i - g_i * h_q) << 15) >> shift
            updates.append((tap, real, imaginary))
        return updates

    def clock(self, inputs):
        cfg = inputs["cfg"]
        load_any = inputs["load_any"]
        taint = inputs["taint"]
        load_enable = inputs["load_enable"]
        load_state = inputs["load_state"]
        taps = self.taps
        enter = self.enter()

        # Advance the stage pipeline, stage k being the symbol that entered k cycles ago
        stage = [enter] + self.stage[1:]
        next_stage = [0] + stage[:6]

        # Push and pop the skid buffer
        skid = [(i, q, erase | taint) for (i, q, erase) in self.skid]
        head = skid[0] if enter else None
        if enter:
            skid = skid[1:]
        if inputs["symbol_valid"]:
            incoming = (inputs["symbol_i"], inputs["symbol_q"], inputs["symbol_erase"] | taint)
            if len(skid) < 2:
                skid.append(incoming)
        next_gap = 0 if enter else min(self.gap + 1, 2)

        # Rotate the entering symbol
        next_rotated = self.rotated
        if enter:
            x_i, x_q, erase = head
            next_rotated = (
                sat12((x_i * self.cosine + x_q * self.sine) >> 11),
                sat12((x_q * self.cosine - x_i * self.sine) >> 11),
                erase | taint,
            )
        next_sine, next_cosine = sine_cosine(self.phase)

        # Shift the delay line at the end of E + 1
        line = [(i, q, erase | taint) for (i, q, erase) in self.line]
        if stage[1]:
            r_i, r_q, r_erase = self.rotated
            line = [(r_i, r_q, r_erase | taint)] + line[:taps]

        # Form the partial sum of the older taps
        next_fir_sum = self.fir_sum
        next_fir_ready = self.fir_ready
        next_partial = self.partial
        for phase in range(3):
            if stage[phase]:
                real, imaginary = self.fir_group_sum(phase)
                if phase == 0:
                    next_fir_sum = (real, imaginary)
                else:
                    next_fir_sum = (next_fir_sum[0] + real, next_fir_sum[1] + imaginary)
                if phase == 2:
                    next_fir_ready = next_fir_sum
        if stage[4]:
            next_partial = self.fir_ready

        # Multiply the newest tap
        next_newest = self.newest
        if stage[2]:
            c_r, c_i = self.coefficient_pair(0)
            y_i, y_q, _ = self.line[0]
            next_newest = (c_r * y_i - c_i * y_q, c_r * y_q + c_i * y_i)

        # Add the final sum
        z_i, z_q, z_erase = self.z
        next_z = (z_i, z_q, z_erase | taint)
        if stage[3]:
            erase = int(any(entry[2] for entry in self.line[:taps])) | taint
            if erase:
                next_z = (0, 0, 1)
            else:
                next_z = (sat12((self.partial[0] + self.newest[0]) >> 14),
                          sat12((self.partial[1] + self.newest[1]) >> 14), 0)

        # Slice the equalizer output
        e_i, e_q, e_erase = self.error
        next_decision = self.decision
        next_error = (e_i, e_q, e_erase | taint)
        if stage[4]:
            d_i, error_i = slice_axis(z_i, cfg["qam_order"])
            d_q, error_q = slice_axis(z_q, cfg["qam_order"])
            next_decision = (d_i, d_q)
            next_error = (error_i, error_q, z_erase | taint)

        # Queue the error for the LMS
        p_i, p_q, p_erase = self.error_previous
        next_error_previous = (p_i, p_q, p_erase | taint)
        if stage[2]:
            next_error_previous = (e_i >> 4, e_q >> 4, e_erase | taint)
        if stage[0]:
            next_operand_erase = p_erase | taint
        else:
            next_operand_erase = self.error_operand_erase | taint

        # Start the LMS phases of the error two symbols back
        pending = [] if taint else [(wait - 1, updates) for wait, updates in self.lms_pending]
        for phase in range(3):
            usable = not p_erase if phase == 0 else not self.error_operand_erase
            if stage[phase] and usable and not taint:
                pending.append((1, self.lms_group_updates(phase, cfg["lms_shift"])))

        # Write the coefficient accumulators
        accumulator = list(self.accumulator)
        for wait, updates in self.lms_pending:
            if wait == 0 and not taint:
                for tap, real, imaginary in updates:
                    accumulator[2 * tap] = sat32(accumulator[2 * tap] + real)
                    accumulator[2 * tap + 1] = sat32(accumulator[2 * tap + 1] + imaginary)
        pending = [(wait, updates) for wait, updates in pending if wait >= 0]
        for word in range(2 * taps):
            if (load_enable >> word) & 1:
                accumulator[word] = wrap(load_state[word], 32)

        # Detect the phase error and scale it by the loop gains of this cycle
        p_step, f_step, d_erase = self.detector
        next_detector = (p_step, f_step, d_erase | taint)
        if stage[5]:
            d_i, d_q = self.decision
            scaled = (z_q * d_i - z_i * d_q) << 15
            next_detector = (scaled >> cfg["carrier_kp_shift"], scaled >> cfg["carrier_ki_shift"],
                             e_erase | taint)

        # Update the lock metric
        next_metric = self.lock_metric
        if load_any:
            next_metric = LOCK_METRIC_MAX
        elif stage[5] and not e_erase:
            magnitude = min(abs(e_i) + abs(e_q), LOCK_ERROR_MAX)
            next_metric = self.lock_metric - (self.lock_metric >> 6) + magnitude
        next_lock = int(self.lock_metric < cfg["lock_threshold"])

        # Filter the loop and advance the phase
        update = stage[6] and not d_erase and not taint
        phase = self.phase
        frequency = self.frequency
        if enter:
            phase += self.frequency
        if update:
            phase += p_step
            frequency += f_step
        phase &= WORD_MASK
        frequency &= WORD_MASK
        next_windback = (phase - (frequency << 11)) & WORD_MASK
        carrier_word = word_carrier_phase(taps)
        if (load_enable >> carrier_word) & 1:
            phase = load_state[carrier_word] & WORD_MASK
        if (load_enable >> (carrier_word + 1)) & 1:
            frequency = load_state[carrier_word + 1] & WORD_MASK

        # Commit the edge
        self.stage = next_stage
        self.skid = skid
        self.gap = next_gap
        self.rotated = next_rotated
        self.sine = next_sine
        self.cosine = next_cosine
        self.line = line
        self.fir_sum = next_fir_sum
        self.fir_ready = next_fir_ready
        self.partial = next_partial
        self.newest = next_newest
        self.z = next_z
        self.decision = next_decision
        self.error = next_error
        self.error_previous = next_error_previous
        self.error_operand_erase = next_operand_erase
        self.lms_pending = pending
        self.accumulator = accumulator
        self.detector = next_detector
        self.lock_metric = next_metric
        self.lock = next_lock
        self.phase = phase
        self.frequency = frequency
        self.windback_phase = next_windback


class HsaPath:
    """hsa_path: the front end, the back end, the takeover flag and the sequence check."""

    def __init__(self, taps=EQ_TAPS):
        self.taps = taps
        self.front_end = FrontEnd()
        self.back_end = PathBackEnd(taps)
        self.reset()

    def reset(self):
        self.front_end.reset()
        self.back_end.reset()
        self.takeover_pending = 0
        self.sequence_previous = 0
        self.sequence_known = 0
        self.sequence_error = 0

    def _front_end_inputs(self, inputs):
        taps = self.taps
        word = inputs["in_word"]
        load_enable = inputs["load_enable"]
        load_state = inputs["load_state"]
        timing_phase_word = 2 * taps + 2
        timing_rate_word = 2 * taps + 3
        return {
            "cfg": inputs["cfg"],
            "sample_valid": int(bool(inputs["in_valid"] and inputs["in_enable"])),
            "sample_i": signed_field(word, 31, 20),
            "sample_q": signed_field(word, 19, 8),
            "sample_erase": inputs["in_erase"],
            "load_any": int(load_enable != 0 or not inputs["in_enable"]),
            "load_phase_enable": (load_enable >> timing_phase_word) & 1,
            "load_rate_enable": (load_enable >> timing_rate_word) & 1,
            "load_phase": load_state[timing_phase_word],
            "load_rate": load_state[timing_rate_word],
        }

    def comb(self, inputs):
        taps = self.taps
        back = self.back_end
        front = self.front_end.comb(self._front_end_inputs(inputs))
        outputs = back.outputs()
        outputs["symbol_valid"] = int(bool(outputs["symbol_valid"] and inputs["in_enable"]))
        erase = outputs["symbol_erasure"]
        valid = outputs["symbol_valid"]
        outputs["symbol_takeover"] = int(bool(valid and not erase and self.takeover_pending))
        outputs["sequence_error"] = self.sequence_error
        taps_words = [word & WORD_MASK for word in back.accumulator]
        outputs["state"] = taps_words + [back.phase, back.frequency,
                                         front["timing_phase"], front["timing_rate"]]
        outputs["windback_state"] = taps_words + [back.windback_phase, back.frequency,
                                                  front["windback_timing_phase"],
                                                  front["timing_rate"]]
        return outputs

    def clock(self, inputs):
        taps = self.taps
        front_inputs = self._front_end_inputs(inputs)
        front = self.front_end.comb(front_inputs)
        load_enable = inputs["load_enable"]
        load_any = int(load_enable != 0)
        taint = front_inputs["load_any"]
        outputs = self.comb(inputs)

        # Record a load of every word for the takeover flag
        if load_enable == (1 << state_words(taps)) - 1 or inputs.get("mark_takeover", 0):
            self.takeover_pending = 1
        elif outputs["symbol_valid"] and not outputs["symbol_erasure"]:
            self.takeover_pending = 0

        # Check the marker sequence
        accepted = inputs["in_valid"] and inputs["in_enable"]
        count = inputs["in_word"] & 0xF
        expected = (self.sequence_previous + 1) & 0xF
        self.sequence_error = int(bool(accepted and self.sequence_known and not load_any
                                       and count != expected))
        if accepted:
            self.sequence_previous = count
        if load_any or not inputs["in_enable"]:
            self.sequence_known = 0
        elif accepted:
            self.sequence_known = 1

        # Clock the back end and the front end
        back_inputs = {
            "cfg": inputs["cfg"],
            "load_any": load_any,
            "taint": taint,
            "load_enable": load_enable,
            "load_state": inputs["load_state"],
            "symbol_valid": front["symbol_valid"],
            "symbol_i": front["symbol_i"],
            "symbol_q": front["symbol_q"],
            "symbol_erase": front["symbol_erase"],
        }
        self.back_end.clock(back_inputs)
        self.front_end.clock(front_inputs)
