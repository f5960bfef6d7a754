# Front end models: hsa_farrow and hsa_gardner

WORD_MASK = 0xFFFFFFFF
HALF_SYMBOL = 1 << 31
SAMPLE_MIN = -2048
SAMPLE_MAX = 2047
FRACTION_ONE = 1024


def wrap32(value):
    return value & WORD_MASK


def signed32(value):
    value &= WORD_MASK
    return value - (1 << 32) if value & HALF_SYMBOL else value


def saturate12(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


ERROR_LIMIT = 4095


def farrow_spread(fraction):
    return (fraction * (FRACTION_ONE - fraction)) >> 10


def farrow_split(spread, fraction):
    return (spread * fraction) >> 10


def farrow_finish(fraction, spread, spread_far):
    """Return (near, back, ahead, far) from the registered spread terms."""
    spread_ahead = spread - spread_far
    far = spread_far - (spread_far >> 2)
    ahead = spread_ahead - (spread_ahead >> 2)
    near = FRACTION_ONE - fraction + spread - spread_far - (spread_far >> 2)
    back = fraction + spread - spread_ahead - (spread_ahead >> 2)
    return near, back, ahead, far


def farrow_weights(fraction):
    """Return (near, back, ahead, far) for a fraction of 0 to 1,023."""
    spread = farrow_spread(fraction)
    return farrow_finish(fraction, spread, farrow_split(spread, fraction))


SNAP_WEIGHTS = (0, FRACTION_ONE, 0, 0)


KICK_LIMIT = 1 << 30
KICK_BITS = 34


def wrap_kick(value):
    value &= (1 << KICK_BITS) - 1
    return value - (1 << KICK_BITS) if value >> (KICK_BITS - 1) else value


def nco_step(phase, rate, kick):
    """Return (count, stepped phase) of one NCO step."""
    increment = wrap32(HALF_SYMBOL + rate + kick)
    total = (phase & (HALF_SYMBOL - 1)) + increment
    return total >> 31, wrap32(phase + increment)


class HsaFarrow:
    def __init__(self):
        self.reset()

    def reset(self):
        # delay line, index 0 newest
        self.line_i = [0, 0, 0, 0]
        self.line_q = [0, 0, 0, 0]
        self.line_erase = [1, 1, 1, 1]
        self.event = 0
        self.primed = 0

        # weight pipeline and queue
        self.w_valid = 0
        self.w_stage = None
        self.h_valid = 0
        self.h_stage = None
        self.queue = []
        self.second_valid = 0
        self.second = None

        # product, sum and output stages
        self.p_valid = 0
        self.p_stage = None
        self.s_valid = 0
        self.s_stage = None
        self.out_valid = 0
        self.out_i = 0
        self.out_q = 0
        self.out_erase = 0
        self.out_on_time = 0

    def comb(self, inputs):
        return {
            "interpolant_valid": self.out_valid,
            "interpolant_i": self.out_i,
            "interpolant_q": self.out_q,
            "interpolant_erase": self.out_erase,
            "interpolant_on_time": self.out_on_time,
        }

    def _issue(self):
        # Pick the weights used by the product stage in this cycle
        if self.event and self.primed == 2:
            if not self.queue:
                raise AssertionError("weight queue empty at a due step")
            head = self.queue[0]
            if head["count"] == 2:
                return SNAP_WEIGHTS, 1 - head["on_time"], head
            if head["count"] == 1:
                return head["weights"], head["on_time"], None
            return None, 0, None
        if self.second_valid:
            return self.second["weights"], self.second["on_time"], None
        return None, 0, None

    def clock(self, inputs):
        load_any = inputs["load_any"]
        weights, on_time, second = self._issue()

        # Advance the output stages
        if self.s_valid:
            stage = self.s_stage
            self.out_i = saturate12(stage["sum_i"] >> 10)
            self.out_q = saturate12(stage["sum_q"] >> 10)
            self.out_erase = stage["erase"] | load_any
            self.out_on_time = stage["on_time"]
        self.out_valid = self.s_valid
        if self.p_valid:
            stage = dict(self.p_stage)
            stage["erase"] |= load_any
            self.s_stage = stage
        self.s_valid = self.p_valid

        # Form the products of one interpolant
        if weights is not None:
            near, back, ahead, far = weights
            line_i = self.line_i
            line_q = self.line_q
            self.p_stage = {
                "sum_i": near * line_i[1] + back * line_i[2] - ahead * line_i[0] - far * line_i[3],
                "sum_q": near * line_q[1] + back * line_q[2] - ahead * line_q[0] - far * line_q[3],
                "erase": int(any(self.line_erase)) | load_any,
                "on_time": on_time,
            }
        self.p_valid = int(weights is not None)

        # Hold the second interpolant of a double step
        if second is not None:
            self.second = {"weights": second["weights"], "on_time": second["on_time"]}
            self.second_valid = 1
        else:
            self.second_valid = 0

        # Update the weight queue
        pop = self.event and self.primed == 2
        queue = self.queue[1:] if pop else list(self.queue)
        if self.h_valid:
            stage = self.h_stage
            weights = farrow_finish(stage["fraction"], stage["spread"], stage["spread_far"])
            queue.append({"weights": weights,
                          "count": stage["count"], "on_time": stage["on_time"]})
        if len(queue) > 2:
            raise AssertionError("weight queue overflow")
        self.queue = queue

        # Advance the weight pipeline
        if self.w_valid:
            stage = self.w_stage
            fraction = stage["fraction"]
            self.h_stage = {
                "fraction": fraction,
                "spread": stage["spread"],
                "spread_far": farrow_split(stage["spread"], fraction),
                "count": stage["count"],
                "on_time": stage["on_time"],
            }
        self.h_valid = self.w_valid
        if inputs["step_valid"]:
            fraction = inputs["step_fraction"]
            self.w_stage = {
                "fraction": fraction,
                "spread": farrow_spread(fraction),
                "count": inputs["step_count"],
                "on_time": inputs["step_on_time"],
            }
        self.w_valid = inputs["step_valid"]

        # Count the first two samples after reset
        if self.event and self.primed < 2:
            self.primed += 1
        self.event = inputs["sample_valid"]

        # Shift the delay line and erase what it holds during a load
        erase = [flag | load_any for flag in self.line_erase]
        if inputs["sample_valid"]:
            self.line_i = [inputs["sample_i"]] + self.line_i[:3]
            self.line_q = [inputs["sample_q"]] + self.line_q[:3]
            self.line_erase = [inputs["sample_erase"]] + erase[:3]
        else:
            self.line_erase = erase


class HsaGardner:
    def __init__(self):
        self.reset()

    def reset(self):
        # timing state
        self.phase = 0
        self.rate = 0
        self.windback = 0
        self.kick = 0

        # NCO step result
        self.step_request = 0
        self.step_valid = 0
        self.step_count = 0
        self.step_fraction = 0
        self.step_on_time = 0

        # detector history and pipeline
        self.on_i = 0
        self.on_q = 0
        self.on_erase = 1
        self.mid_i = 0
        self.mid_q = 0
        self.mid_erase = 1
        self.g1_valid = 0
        self.g1_stage = None
        self.g2_valid = 0
        self.g2_stage = None
        self.u_valid = 0
        self.u_erase = 0
        self.kick_update = 0
        self.rate_update = 0

    def comb(self, inputs):
        symbol = inputs["interpolant_valid"] and inputs["interpolant_on_time"]
        return {
            "step_valid": self.step_valid,
            "step_count": self.step_count,
            "step_fraction": self.step_fraction,
            "step_on_time": self.step_on_time,
            "symbol_valid": int(bool(symbol)),
            "symbol_i": inputs["interpolant_i"],
            "symbol_q": inputs["interpolant_q"],
            "symbol_erase": inputs["interpolant_erase"] | inputs["load_any"],
            "timing_phase": self.phase,
            "timing_rate": self.rate,
            "windback_timing_phase": self.windback,
        }

    def clock(self, inputs):
        load_any = inputs["load_any"]
        cfg = inputs["cfg"]

        # Step the NCO and apply the loop filter
        step = self.step_request
        apply = self.u_valid and not self.u_erase and not load_any
        kick_applied = max(-KICK_LIMIT, min(KICK_LIMIT, self.kick))
        count, stepped = nco_step(self.phase, self.rate, kick_applied)
        phase_free = stepped if step else self.phase
        rate_free = wrap32(self.rate + self.rate_update) if apply else self.rate
        kick_held = self.kick - kick_applied if step else self.kick

        # Turn a load of the phase into kick, so the next steps count the instants it passes
        if inputs["load_phase_enable"]:
            kick = signed32(inputs["load_phase"] - phase_free)
        elif load_any:
            kick = kick_held
        else:
            kick = kick_held + (signed32(self.kick_update) if apply else 0)
        self.kick = wrap_kick(kick)
        self.windback = wrap32(phase_free - (rate_free << 12))
        self.phase = phase_free
        self.rate = wrap32(inputs["load_rate"]) if inputs["load_rate_enable"] else rate_free

        # Register the step result for the interpolator
        if step:
            self.step_count = count
            self.step_fraction = (stepped >> 21) & (FRACTION_ONE - 1)
            self.step_on_time = 1 - (stepped >> 31)
        self.step_valid = step
        self.step_request = inputs["sample_valid"]

        # Scale the error into kick and rate updates
        self.u_valid = self.g2_valid
        if self.g2_valid:
            stage = self.g2_stage
            error = stage["product_i"] + stage["product_q"]
            error = max(-ERROR_LIMIT - 1, min(ERROR_LIMIT, error))
            update = error << 19
            self.kick_update = wrap32(update >> cfg["timing_kp_shift"])
            self.rate_update = wrap32(update >> cfg["timing_ki_shift"])
            self.u_erase = stage["erase"] | load_any

        # Multiply the detector operands
        if self.g1_valid:
            stage = self.g1_stage
            self.g2_stage = {
                "product_i": stage["d_i"] * stage["m_i"],
                "product_q": stage["d_q"] * stage["m_q"],
                "erase": stage["erase"] | load_any,
            }
        self.g2_valid = self.g1_valid

        # Take the detector operands from each on-time interpolant
        valid = inputs["interpolant_valid"]
        on_time = inputs["interpolant_on_time"]
        erase = inputs["interpolant_erase"]
        self.g1_valid = int(bool(valid and on_time))
        if valid and on_time:
            self.g1_stage = {
                "d_i": (inputs["interpolant_i"] - self.on_i) >> 5,
                "d_q": (inputs["interpolant_q"] - self.on_q) >> 5,
                "m_i": self.mid_i >> 4,
                "m_q": self.mid_q >> 4,
                "erase": erase | self.on_erase | self.mid_erase | load_any,
            }
            self.on_i = inputs["interpolant_i"]
            self.on_q = inputs["interpolant_q"]
            self.on_erase = erase | load_any
            self.mid_erase |= load_any
        elif valid:
            self.mid_i = inputs["interpolant_i"]
            self.mid_q = inputs["interpolant_q"]
            self.mid_erase = erase | load_any
            self.on_erase |= load_any
        else:
            self.on_erase |= load_any
            self.mid_erase |= load_any


class FrontEnd:
    """hsa_farrow and hsa_gardner wired as in hsa_path."""

    def __init__(self):
        self.farrow = HsaFarrow()
        self.gardner = HsaGardner()

    def reset(self):
        self.farrow.reset()
        self.gardner.reset()

    def _inputs(self, inputs):
        farrow_out = self.farrow.comb(inputs)
        gardner_in = dict(inputs)
        gardner_in.update(farrow_out)
        gardner_out = self.gardner.comb(gardner_in)
        farrow_in = dict(inputs)
        for name in ("step_valid", "step_count", "step_fraction", "step_on_time"):
            farrow_in[name] = gardner_out[name]
        return farrow_in, gardner_in, farrow_out, gardner_out

    def comb(self, inputs):
        _, _, farrow_out, gardner_out = self._inputs(inputs)
        outputs = dict(farrow_out)
        outputs.update(gardner_out)
        return outputs

    def clock(self, inputs):
        farrow_in, gardner_in, _, _ = self._inputs(inputs)
        self.farrow.clock(farrow_in)
        self.gardner.clock(gardner_in)
