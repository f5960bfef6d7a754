# COUA-HSA top-level model

import importlib

from .sizes import EQ_TAPS

STATE_WORDS = 2 * EQ_TAPS + 4
WORD_CARRIER_FREQUENCY = 2 * EQ_TAPS + 1
WORD_TIMING_RATE = 2 * EQ_TAPS + 3
ALL_WORDS = (1 << STATE_WORDS) - 1

# Unit models by instance, in evaluation order
UNITS = (
    ("u_host", "host", "HsaHost"),
    ("u_input", "input_stage", "HsaInput"),
    ("u_buffer", "buffer", "HsaBuffer"),
    ("u_predictor", "predictor", "HsaPredictor"),
    ("u_shadow", "path", "HsaPath"),
    ("u_main", "path", "HsaPath"),
    ("u_control", "control", "HsaSwitchControl"),
    ("u_output", "output", "HsaOutput"),
)

# Clock of each instance
REGION = {
    "u_host": None,
    "u_input": None,
    "u_control": None,
    "u_output": None,
    "u_buffer": "buffer",
    "u_shadow": "shadow",
    "u_main": "main",
    "u_predictor": "predictor",
}

REGIONS = ("shadow", "main", "buffer", "predictor")

# Cycles from a clk_fec reset pin edge to the write side seeing it
FEC_ASSERT_SEEN = 2
FEC_RELEASE_SEEN = 5
FIFO_CROSSING = 4

COUNT_NAMES = (
    "sample_dropped",
    "symbol_dropped",
    "event_ignored",
    "takeover_done",
    "takeover_failed",
    "takeover_cancelled",
    "sequence_error",
)


def load_unit(module, name):
    try:
        unit_module = importlib.import_module(f".{module}", __package__)
    except ModuleNotFoundError as error:
        if error.name != f"{__package__}.{module}":
            raise
        return None
    return getattr(unit_module, name)()


def known_word(word, valid, enable):
    """Buffer word for a path, 0 for an SRAM word never written unless the path would use it."""
    if word is not None:
        return word
    if valid and enable:
        raise RuntimeError("a path takes a buffer word that was never written")
    return 0


def state_word(state, word):
    if state is None:
        return 0
    if isinstance(state, (list, tuple)):
        return state[word] & 0xFFFFFFFF
    return (state >> (32 * word)) & 0xFFFFFFFF


class ResetSync:
    """hsa_reset_sync outside scan mode: asserted at once, released after two edges."""

    def __init__(self):
        self.stage1 = 0
        self.stage2 = 0

    def output(self, pin):
        if not pin:
            self.stage1 = 0
            self.stage2 = 0
        return self.stage2

    def clock(self, pin):
        if pin:
            self.stage2 = self.stage1
            self.stage1 = 1


class CouaHsa:
    """coua_hsa with every unit model wired as in the RTL, one call of cycle() per clk_dsp edge.

    The clk_fec side is kept as the ordered list of words that the decoder takes with
    fec_ready held high (fec_words).
    """

    def __init__(self, check=False):
        self.units = {}
        self.missing = []
        for instance, module, name in UNITS:
            unit = load_unit(module, name)
            if unit is None:
                self.missing.append(f"{instance} ({module}.py)")
            self.units[instance] = unit
        self.check = check
        self.reset_dsp = ResetSync()
        self.reset_fec = ResetSync()
        self.gate = {region: 0 for region in REGIONS}
        self.fec_history = []
        self.nets = {}
        self.cycle_count = 0
        self.fifo = []
        self.fifo_writes = []
        self.fec_words = []
        self.fec_lost = 0

    @property
    def complete(self):
        return not self.missing

    # Status and count structs as the host sees them
    def _status(self, nets):
        main_state = nets.get("main_state")
        return {
            "main_lock": nets.get("main_lock", 0),
            "shadow_lock": nets.get("shadow_lock", 0),
            "takeover_pending": nets.get("status_pending", 0),
            "active_transmitter": nets.get("status_transmitter", 0),
            "quadrant": nets.get("quadrant", 0),
            "buffer_filled": nets.get("status_filled", 0),
            "shadow_on": nets.get("status_shadow_on", 0),
            "switch_index": nets.get("status_switch_index", 0),
            "main_frequency": state_word(main_state, WORD_CARRIER_FREQUENCY),
            "main_timing_rate": state_word(main_state, WORD_TIMING_RATE),
        }

    def _counts(self, nets):
        counts = {name: nets.get(name, 0) for name in COUNT_NAMES}
        counts["sequence_error"] = nets.get("main_sequence_error", 0)
        return counts

    # Port connections of each instance
    def _inputs(self, instance, nets, pins):
        cfg = nets.get("cfg", {})
        if instance == "u_host":
            status = self._status(nets)
            return {
                "rst_n": nets["rst_dsp_sync_n"],
                "host_cmd_valid": pins["host_cmd_valid"],
                "host_cmd_data": pins["host_cmd_data"],
                "host_rsp_ready": pins["host_rsp_ready"],
                "status": status,
                "counts": self._counts(nets),
                "main_frequency": status["main_frequency"],
                "main_timing_rate": status["main_timing_rate"],
                "record_ack": nets.get("record_ack", 0),
                "record_read_data": nets.get("record_read_data", 0),
            }
        if instance == "u_input":
            return {
                "rst_n": nets["rst_dsp_sync_n"],
                "smp_valid": pins["smp_valid"],
                "smp_i": pins["smp_i"],
                "smp_q": pins["smp_q"],
                "cfg": cfg,
                "notice_valid": nets.get("notice_valid", 0),
                "notice_transmitter": nets.get("notice_transmitter", 0),
            }
        if instance == "u_buffer":
            return {
                "rst_n": nets["rst_dsp_sync_n"],
                "write_valid": nets.get("write_valid", 0),
                "write_word": nets.get("write_word", 0),
                "write_index": nets.get("write_index", 0),
            }
        if instance == "u_control":
            return {
                "rst_n": nets["rst_dsp_sync_n"],
                "cfg": cfg,
                "write_valid": nets.get("write_valid", 0),
                "sample_time": nets.get("sample_time", 0),
                "switch_valid": nets.get("switch_valid", 0),
                "switch_index": nets.get("switch_index", 0),
                "switch_notice": nets.get("switch_notice", 0),
                "switch_detected": nets.get("switch_detected", 0),
                "switch_transmitter": nets.get("switch_transmitter", 0),
                "seed_valid": nets.get("seed_valid", 0),
                "buffered_valid": nets.get("buffered_valid", 0),
                "buffered_index": nets.get("buffered_index", 0),
                "shadow_lock": nets.get("shadow_lock", 0),
                "main_lock": nets.get("main_lock", 0),
                "main_symbol_valid": nets.get("main_symbol_valid", 0),
                "record_request": nets.get("record_access", {}).get("request", 0),
                "preload_done": nets.get("preload_done", 0),
                "save_done": nets.get("save_done", 0),
                "sample_done": nets.get("sample_done", 0),
                "quadrant": nets.get("quadrant", 0),
            }
        if instance == "u_shadow":
            preload_valid = nets.get("preload_valid", 0)
            preload_word = nets.get("preload_word", 0)
            preload_data = nets.get("preload_data", 0)
            return {
                "rst_n": nets["rst_dsp_sync_n"],
                "cfg": cfg,
                "in_valid": nets.get("live_valid", 0),
                "in_word": known_word(nets.get("live_word"), nets.get("live_valid", 0), 1),
                "in_index": nets.get("live_index", 0),
                "in_enable": 1,
                "in_erase": 0,
                "load_enable": (1 << preload_word) if preload_valid else 0,
                "load_state": [preload_data] * STATE_WORDS,
                "mark_takeover": 0,
            }
        if instance == "u_main":
            # An initialization preloads the main path directly
            takeover = int(bool(nets.get("switch_takeover", 0)))
            windback = nets.get("shadow_windback")
            load_enable = ALL_WORDS if takeover else 0
            load_state = [state_word(windback, word) for word in range(STATE_WORDS)]
            if nets.get("preload_init", 0):
                preload_valid = nets.get("preload_valid", 0)
                load_enable = (1 << nets.get("preload_word", 0)) if preload_valid else 0
                load_state = [nets.get("preload_data", 0)] * STATE_WORDS
            return {
                "rst_n": nets["rst_dsp_sync_n"],
                "cfg": cfg,
                "in_valid": nets.get("buffered_valid", 0),
                "in_word": known_word(nets.get("buffered_word"), nets.get("buffered_valid", 0),
                                      nets.get("main_input_enable", 0)),
                "in_index": nets.get("buffered_index", 0),
                "in_enable": nets.get("main_input_enable", 0),
                "in_erase": nets.get("main_erase", 0),
                "load_enable": load_enable,
                "load_state": load_state,
                "mark_takeover": nets.get("init_takeover", 0),
            }
        if instance == "u_predictor":
            return {
                "rst_n": nets["rst_dsp_sync_n"],
                "sample_time": nets.get("sample_time", 0),
                "preload_request": nets.get("preload_request", 0),
                "preload_transmitter": nets.get("preload_transmitter", 0),
                "preload_init": nets.get("preload_init", 0),
                "preload_time": nets.get("start_time", 0),
                "carrier_seed": nets.get("carrier_seed", 0),
                "timing_seed": nets.get("timing_seed", 0),
                "save_request": nets.get("save_request", 0),
                "save_transmitter": nets.get("save_transmitter", 0),
                "sample_request": nets.get("sample_request", 0),
                "main_state": nets.get("main_state"),
                "record_access": nets.get("record_access", {}),
            }
        if instance == "u_output":
            return {
                "rst_dsp_n": nets["rst_dsp_sync_n"],
                "rst_fec_n": nets["rst_fec_sync_n"],
                "symbol_valid": nets.get("main_symbol_valid", 0),
                "symbol_i": nets.get("main_symbol_i", 0),
                "symbol_q": nets.get("main_symbol_q", 0),
                "symbol_erasure": nets.get("main_symbol_erasure", 0),
                "symbol_takeover": nets.get("main_symbol_takeover", 0),
                "symbol_transmitter": nets.get("status_transmitter", 0),
                "symbol_lock": nets.get("main_lock", 0),
                "fec_ready": pins["fec_ready"],
                "write_blocked": nets["fec_blocked"],
            }
        raise KeyError(instance)

    # Output ports of each instance onto nets
    def _drive(self, instance, outputs, nets):
        if instance in ("u_shadow", "u_main"):
            prefix = "shadow" if instance == "u_shadow" else "main"
            renamed = {
                "state": f"{prefix}_state",
                "windback_state": f"{prefix}_windback",
                "lock": f"{prefix}_lock",
                "symbol_valid": f"{prefix}_symbol_valid",
                "symbol_i": f"{prefix}_symbol_i",
                "symbol_q": f"{prefix}_symbol_q",
                "symbol_erasure": f"{prefix}_symbol_erasure",
                "symbol_takeover": f"{prefix}_symbol_takeover",
                "sequence_error": f"{prefix}_sequence_error",
            }
            outputs = {renamed.get(port, f"{prefix}.{port}"): value for port, value in outputs.items()}
        changed = False
        for net, value in outputs.items():
            if net not in nets or nets[net] != value:
                nets[net] = value
                changed = True
        return changed

    def _settle(self, nets, pins):
        # One pass is exact while every unit output comes from a register, and check
        # mode proves that by repeating the pass until nothing changes.
        for _ in range(6 if self.check else 1):
            changed = False
            for instance, _, _ in UNITS:
                unit = self.units[instance]
                if unit is None:
                    continue
                outputs = unit.comb(self._inputs(instance, nets, pins))
                changed |= self._drive(instance, outputs, nets)
            if not changed:
                return
        if self.check:
            raise RuntimeError(f"cycle {self.cycle_count}: nets do not settle")

    def _fec_blocked(self, rst_fec_n):
        # Keep the write side's view of the clk_fec reset a few cycles behind the pin
        self.fec_history.append(rst_fec_n)
        self.fec_history = self.fec_history[-FEC_RELEASE_SEEN:]
        return int(not all(self.fec_history[:len(self.fec_history) - FEC_ASSERT_SEEN + 1]))

    def cycle(self, smp_valid=0, smp_i=0, smp_q=0, host_cmd_valid=0, host_cmd_data=0,
              host_rsp_ready=1, fec_ready=1, rst_dsp_n=1, rst_fec_n=1):
        """Evaluate one clk_dsp cycle and its closing rising edge; return the port outputs."""
        pins = {
            "smp_valid": smp_valid,
            "smp_i": smp_i,
            "smp_q": smp_q,
            "host_cmd_valid": host_cmd_valid,
            "host_cmd_data": host_cmd_data,
            "host_rsp_ready": host_rsp_ready,
            "fec_ready": fec_ready,
        }
        nets = self.nets

        # Assert resets asynchronously
        in_reset = not self.reset_dsp.output(rst_dsp_n)
        nets["rst_dsp_sync_n"] = int(not in_reset)
        nets["rst_fec_sync_n"] = self.reset_fec.output(rst_fec_n)
        nets["fec_blocked"] = self._fec_blocked(rst_fec_n)
        if in_reset:
            for region in REGIONS:
                self.gate[region] = 0
            for instance, unit in self.units.items():
                if unit is not None:
                    unit.reset()
        # Settle the combinational nets
        self._settle(nets, pins)

        # Clock each unit whose clock runs at this edge
        inputs = {instance: self._inputs(instance, nets, pins)
                  for instance, unit in self.units.items() if unit is not None}
        for instance, unit in self.units.items():
            if unit is None:
                continue
            region = REGION[instance]
            if instance == "u_output":
                unit.clock(inputs[instance])
            elif in_reset:
                continue
            elif region is None or self.gate[region]:
                unit.clock(inputs[instance])

        # Move gate enables and synchronizers
        for region in REGIONS:
            self.gate[region] = 0 if in_reset else int(bool(nets.get(f"enable_{region}_next", 0)))
        self.reset_dsp.clock(rst_dsp_n)
        self.reset_fec.clock(rst_fec_n)

        # Cross finished words to the decoder, or lose them in a clk_fec reset
        output = self.units["u_output"]
        if output is not None:
            self.fifo.extend((self.cycle_count, word) for word in output.words)
            self.fifo_writes.extend(self.cycle_count for _ in output.words)
            output.words.clear()
        if not rst_fec_n:
            self.fec_lost += len(self.fifo)
            self.fifo.clear()
        while self.fifo and self.fifo[0][0] + FIFO_CROSSING <= self.cycle_count:
            self.fec_words.append(self.fifo.pop(0)[1])

        self.cycle_count += 1
        return {
            "host_cmd_ready": nets.get("host_cmd_ready", 0),
            "host_rsp_valid": nets.get("host_rsp_valid", 0),
            "host_rsp_data": nets.get("host_rsp_data", 0),
        }
