# Switch control model: hsa_switch_control

INDEX_MASK = 0x1FFF
BUFFER_SAMPLES = 4096
FILL_SAMPLES = 4104
SAVE_LEAD = 64
MIN_LEAD = 512
BEHIND_START = 6144
DRIFT_SYMBOLS = 512
INIT_SETTLE = 64
INIT_LEAD = 1024
BUFFER_HOLD = 15
# A sample accepted in the last cycle before a disable moves start_time at the third edge after it.
WRITE_DEPTH = 3
GUARD_BEFORE = 192
GUARD_AFTER = 512

# Sequencer modes
IDLE = 0
SWITCH = 1
SPAN = 2
INIT = 3


class HsaSwitchControl:
    def __init__(self):
        self.reset()

    def reset(self):
        self.filled = 0
        self.fill_count = 0
        self.start_time = FILL_SAMPLES - BUFFER_SAMPLES
        self.main_running = 0
        self.buffer_hold = 0
        self.position = 0
        self.mode = IDLE
        self.incoming = 0
        self.switch_index = 0
        self.second_index = 0
        self.seeded = 0
        self.preloaded = 0
        self.save_started = 0
        self.saved = 0
        self.erasing = 0
        self.guarded = 0
        self.trailing = 0
        self.tail_index = 0
        self.settle = 0
        self.active = 0
        self.preload_request = 0
        self.preload_transmitter = 0
        self.save_request = 0
        self.sample_request = 0
        self.symbol_count = 0
        self.shadow_on = 0
        self.event_ignored = 0
        self.takeover_done = 0
        self.takeover_failed = 0
        self.takeover_cancelled = 0

    # Decode the main path's position
    def _position_events(self, inputs):
        present = bool(inputs.get("buffered_valid", 0)) and bool(self.filled)
        index = (inputs.get("buffered_index") or 0) & INDEX_MASK
        save_index = (self.switch_index - SAVE_LEAD) & INDEX_MASK
        at_save = self.mode == SWITCH and present and not self.save_started and index == save_index
        at_switch = self.mode == SWITCH and present and index == self.switch_index
        switch_take = at_switch and self.preloaded and self.saved and bool(inputs.get("shadow_lock", 0))
        init_take = self.mode == INIT and self.preloaded and self.settle == 0
        if self.erasing:
            erase = self.mode == SPAN and present and index != self.second_index
        else:
            erase = self.mode == SPAN and present and index == self.switch_index

        # Guard a detected index on both sides
        ahead = (self.switch_index - index) & INDEX_MASK
        pending = self.mode in (SWITCH, SPAN) and not self.erasing
        guard = self.guarded and present and pending and 1 <= ahead <= GUARD_BEFORE
        guard = guard or (self.guarded and at_switch)
        guard = guard or (self.trailing and present and index != self.tail_index)
        erase = erase or guard
        return {
            "present": present,
            "index": index,
            "at_save": at_save,
            "at_switch": at_switch,
            "switch_take": switch_take,
            "init_take": init_take,
            "erase": erase,
        }

    # Next buffered sample is the main path's first
    def _start_equal(self):
        return ((self.position + 1) & INDEX_MASK) == (self.start_time & INDEX_MASK)

    def comb(self, inputs):
        cfg = inputs.get("cfg", {})
        enable = cfg.get("enable", 0)
        events = self._position_events(inputs)
        predictor_on = (
            self.preload_request
            or self.save_request
            or self.sample_request
            or inputs.get("record_request", 0)
        )
        return {
            "enable_shadow_next": self.shadow_on,
            "enable_main_next": int(bool(enable) or self.mode == INIT),
            "enable_buffer_next": int(bool(enable) or self.buffer_hold != 0 or self.mode == INIT),
            "enable_predictor_next": int(bool(predictor_on)),
            "main_input_enable": int(bool(self.main_running or (self.filled and self._start_equal()))),
            "main_erase": int(events["erase"]),
            "switch_takeover": int(bool(events["switch_take"])),
            "init_takeover": int(bool(events["init_take"])),
            "preload_request": self.preload_request,
            "preload_transmitter": self.preload_transmitter,
            "preload_init": int(self.mode == INIT and bool(self.preload_request)),
            "start_time": self.start_time,
            "save_request": self.save_request,
            "save_transmitter": self.active,
            "sample_request": self.sample_request,
            "status_pending": int(self.mode in (SWITCH, INIT)),
            "status_transmitter": self.active,
            "status_filled": self.filled,
            "status_shadow_on": self.shadow_on,
            "status_switch_index": self.switch_index,
            "event_ignored": self.event_ignored,
            "takeover_done": self.takeover_done,
            "takeover_failed": self.takeover_failed,
            "takeover_cancelled": self.takeover_cancelled,
        }

    def clock(self, inputs):
        cfg = inputs.get("cfg", {})
        enable = bool(cfg.get("enable", 0))
        events = self._position_events(inputs)
        main_lock = bool(inputs.get("main_lock", 0))
        self.event_ignored = 0
        self.takeover_done = 0
        self.takeover_failed = 0
        self.takeover_cancelled = 0

        # No accepted sample is still on its way to the buffer
        writes_landed = enable or self.buffer_hold <= BUFFER_HOLD - WRITE_DEPTH

        # Keep the buffer clocked briefly after a disable
        if enable:
            self.buffer_hold = BUFFER_HOLD
        elif self.buffer_hold:
            self.buffer_hold -= 1

        # Start the main path eight samples after the first one written
        sample_time = inputs.get("sample_time", 0) & 0xFFFFFFFF
        fill_before = self.fill_count
        if not enable or self.fill_count == 0:
            self.start_time = (sample_time + FILL_SAMPLES - BUFFER_SAMPLES) & 0xFFFFFFFF
        start_equal = self._start_equal()
        if not enable:
            self.main_running = 0
        elif events["present"] and start_equal:
            self.main_running = 1

        # Count written samples
        filled_before = self.filled
        if not enable:
            self.fill_count = 0
            self.filled = 0
        elif inputs.get("write_valid", 0) and not self.filled:
            self.fill_count += 1
            self.filled = int(self.fill_count == FILL_SAMPLES)

        # Track the main path's read position
        position_before = self.position
        if inputs.get("buffered_valid", 0):
            self.position = events["index"]

        # End the guard after a detected index
        if self.trailing and events["present"] and events["index"] == self.tail_index:
            self.trailing = 0

        # Act on the main path's position
        if self.mode == SWITCH:
            if events["at_save"]:
                self.save_started = 1
                if main_lock:
                    self.save_request = 1
                else:
                    self.saved = 1
            if events["at_switch"]:
                self.mode = IDLE
                self.shadow_on = 0
                if self.guarded:
                    self.trailing = 1
                    self.tail_index = (self.switch_index + GUARD_AFTER) & INDEX_MASK
                if events["switch_take"]:
                    self.active = self.incoming
                    self.takeover_done = 1
                else:
                    self.takeover_failed = 1
        elif self.mode == SPAN and events["present"]:
            if not self.erasing:
                if events["index"] == self.switch_index:
                    self.erasing = 1
            elif events["index"] == self.second_index:
                self.mode = IDLE
                self.erasing = 0
                self.trailing = 1
                self.tail_index = (self.second_index + GUARD_AFTER) & INDEX_MASK
        elif self.mode == INIT and self.preloaded:
            if self.settle == 0:
                self.active = self.incoming
                self.mode = IDLE
                self.shadow_on = 0
                self.takeover_done = 1
            else:
                self.settle -= 1

        # Retire predictor requests
        if inputs.get("preload_done", 0):
            self.preload_request = 0
            if self.mode in (SWITCH, INIT) and self.seeded and not self.preloaded:
                self.preloaded = 1
                self.settle = INIT_SETTLE - 1
        if inputs.get("save_done", 0):
            self.save_request = 0
            if self.mode == SWITCH and self.save_started:
                self.saved = 1
        if inputs.get("sample_done", 0):
            self.sample_request = 0

        # Start the preload once the seeds are measured
        if (
            inputs.get("seed_valid", 0)
            and self.mode == SWITCH
            and not self.seeded
            and not self.preload_request
        ):
            self.seeded = 1
            self.preload_request = 1
            self.preload_transmitter = self.incoming
            self.shadow_on = 1

        # Request an initialization's preload once start_time holds the main path's first sample
        if self.mode == INIT and not self.preloaded and not self.preload_request and writes_landed:
            self.preload_request = 1

        # Take, merge, cancel or ignore an event
        if inputs.get("switch_valid", 0):
            self._event(inputs, enable, filled_before, position_before)

        # Start a host initialization
        init_allowed = not enable or not filled_before
        if (
            cfg.get("init_request", 0)
            and init_allowed
            and self.mode == IDLE
            and not self.preload_request
        ):
            self.mode = INIT
            self.incoming = cfg.get("init_transmitter", 0) & 1
            self.seeded = 1
            self.preloaded = 0
            self.preload_request = int(writes_landed)
            self.preload_transmitter = self.incoming
            self.shadow_on = 1
            if enable and fill_before > FILL_SAMPLES - INIT_LEAD:
                self.start_time = (sample_time + INIT_LEAD - BUFFER_SAMPLES) & 0xFFFFFFFF

        # Ask for a drift sample every 512 symbols
        if not enable:
            self.symbol_count = 0
        elif inputs.get("main_symbol_valid", 0) and filled_before:
            wrapped = self.symbol_count == DRIFT_SYMBOLS - 1
            self.symbol_count = (self.symbol_count + 1) % DRIFT_SYMBOLS
            if wrapped and main_lock and self.mode == IDLE and not self.sample_request:
                self.sample_request = 1

        # End a switch or span on a disable
        if not enable and self.mode in (SWITCH, SPAN):
            self.mode = IDLE
            self.shadow_on = 0
            self.erasing = 0
        if not enable:
            self.trailing = 0

    def _event(self, inputs, enable, filled, position):
        index = inputs.get("switch_index", 0) & INDEX_MASK
        on_air = self.incoming if self.mode == SWITCH else self.active
        if inputs.get("switch_notice", 0):
            transmitter = inputs.get("switch_transmitter", 0) & 1
        else:
            transmitter = 1 - on_air
        lead = (index - position) & INDEX_MASK
        spacing = (index - self.switch_index) & INDEX_MASK

        if transmitter == on_air:
            return
        if not enable:
            self.event_ignored = 1
        elif self.mode == IDLE and filled and MIN_LEAD <= lead < BEHIND_START:
            self.mode = SWITCH
            self.incoming = transmitter
            self.switch_index = index
            self.guarded = int(bool(inputs.get("switch_detected", 0)))
            self.seeded = 0
            self.preloaded = 0
            self.save_started = 0
            self.saved = 0
        elif (
            self.mode == SWITCH
            and inputs.get("switch_detected", 0)
            and 1 <= spacing <= BUFFER_SAMPLES
        ):
            self.mode = SPAN
            self.second_index = index
            self.erasing = 0
            self.shadow_on = 0
            self.takeover_cancelled = 1
        else:
            self.event_ignored = 1
