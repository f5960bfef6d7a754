# Host model: hsa_host

from .fixed import field, mask

WORD_MASK = 0xFFFFFFFF
COUNTER_MAX = 0xFFFFFFFF

# Opcodes
OPCODE_WRITE = 0x1
OPCODE_READ = 0x2
OPCODE_NOTICE = 0x3

# Register addresses
CONTROL = 0x00
COUNTER_CLEAR = 0x01
GAIN = 0x02
DETECT_THRESHOLD = 0x03
NOTICE_WINDOW = 0x04
CARRIER_LOOP = 0x05
TIMING_LOOP = 0x06
LMS = 0x07
LOCK_THRESHOLD = 0x08
STATUS = 0x10
MAIN_FREQUENCY = 0x11
MAIN_TIMING_RATE = 0x12
RECORD_ADDRESS = 0x18
RECORD_DATA = 0x19
COUNTER_BASE = 0x20

# Counters in address order
COUNTER_NAMES = (
    "sample_dropped",
    "symbol_dropped",
    "event_ignored",
    "takeover_done",
    "takeover_failed",
    "takeover_cancelled",
    "sequence_error",
    "malformed",
)

# Configuration registers and their reset values
CONFIG_RESET = {
    CONTROL: 0x00000000,
    GAIN: 0x00000400,
    DETECT_THRESHOLD: 0x00001600,
    NOTICE_WINDOW: 0x00000800,
    CARRIER_LOOP: 0x00000C06,
    TIMING_LOOP: 0x00001008,
    LMS: 0x0000000A,
    LOCK_THRESHOLD: 0x00000800,
    RECORD_ADDRESS: 0x00000000,
}

# Bits each register keeps
CONFIG_MASK = {
    CONTROL: 0x00000131,
    GAIN: 0x00000FFF,
    DETECT_THRESHOLD: 0x0000FFFF,
    NOTICE_WINDOW: 0x0000FFFF,
    CARRIER_LOOP: 0x00001F1F,
    TIMING_LOOP: 0x00001F1F,
    LMS: 0x0000001F,
    LOCK_THRESHOLD: 0x0000FFFF,
    RECORD_ADDRESS: 0x0000011F,
}

STATUS_FIELDS = (
    ("main_lock", 0, 1),
    ("shadow_lock", 1, 1),
    ("takeover_pending", 2, 1),
    ("active_transmitter", 3, 1),
    ("quadrant", 4, 2),
    ("buffer_filled", 6, 1),
    ("shadow_on", 7, 1),
    ("switch_index", 16, 13),
)


# Build packet words
def header(opcode, address=0, reserved=0):
    return ((opcode & 0xF) << 28) | ((reserved & 0xFFFFF) << 8) | (address & 0xFF)


def write_packet(address, data):
    return [header(OPCODE_WRITE, address), data & WORD_MASK]


def read_packet(address):
    return [header(OPCODE_READ, address)]


def notice_packet(transmitter):
    return [header(OPCODE_NOTICE, transmitter & 1)]


def status_word(status):
    word = 0
    for name, lsb, width in STATUS_FIELDS:
        word |= (status.get(name, 0) & mask(width)) << lsb
    return word


class HsaHost:
    def __init__(self):
        self.reset()

    def reset(self):
        self.cmd_ready = 0
        self.port_valid = 0
        self.port_data = 0
        self.port_ready = 0
        self.skid_valid = 0
        self.skid_data = 0
        self.expect_data = 0
        self.write_address = 0
        self.rsp_valid = 0
        self.rsp_data = 0
        self.record_request = 0
        self.record_write = 0
        self.record_data = 0
        self.notice_valid = 0
        self.notice_transmitter = 0
        self.init_request = 0
        self.registers = dict(CONFIG_RESET)
        self.counters = [0] * len(COUNTER_NAMES)

    def config(self):
        control = self.registers[CONTROL]
        carrier = self.registers[CARRIER_LOOP]
        timing = self.registers[TIMING_LOOP]
        return {
            "enable": field(control, 0, 0),
            "qam_order": field(control, 5, 4),
            "gain": self.registers[GAIN],
            "detect_threshold": self.registers[DETECT_THRESHOLD],
            "notice_window": self.registers[NOTICE_WINDOW],
            "carrier_kp_shift": field(carrier, 4, 0),
            "carrier_ki_shift": field(carrier, 12, 8),
            "timing_kp_shift": field(timing, 4, 0),
            "timing_ki_shift": field(timing, 12, 8),
            "lms_shift": self.registers[LMS],
            "lock_threshold": self.registers[LOCK_THRESHOLD],
            "init_request": self.init_request,
            "init_transmitter": field(control, 8, 8),
        }

    def comb(self, inputs):
        record_address = self.registers[RECORD_ADDRESS]
        return {
            "host_cmd_ready": self.cmd_ready,
            "host_rsp_valid": self.rsp_valid,
            "host_rsp_data": self.rsp_data,
            "cfg": self.config(),
            "notice_valid": self.notice_valid,
            "notice_transmitter": self.notice_transmitter,
            "record_access": {
                "request": self.record_request,
                "write": self.record_write,
                "transmitter": field(record_address, 8, 8),
                "word": field(record_address, 4, 0),
                "data": self.record_data,
            },
        }

    # Register read mux
    def read_value(self, address, inputs):
        if address in CONFIG_MASK:
            return self.registers[address], True
        if address == COUNTER_CLEAR:
            return 0, True
        if address == STATUS:
            return status_word(inputs.get("status", {})), True
        if address == MAIN_FREQUENCY:
            return inputs.get("main_frequency", 0) & WORD_MASK, True
        if address == MAIN_TIMING_RATE:
            return inputs.get("main_timing_rate", 0) & WORD_MASK, True
        if COUNTER_BASE <= address < COUNTER_BASE + len(COUNTER_NAMES):
            return self.counters[address - COUNTER_BASE], True
        return 0, False

    def clock(self, inputs):
        # Command word from the port registers, or the one held in the skid register
        port_taken = self.port_valid and self.port_ready
        busy = self.rsp_valid or self.record_request
        busy_response = self.rsp_valid
        command_valid = self.skid_valid or port_taken
        word = self.skid_data if self.skid_valid else self.port_data
        take = command_valid and not busy
        skid_valid = int(bool(command_valid and busy))
        skid_data = self.port_data if port_taken and busy else self.skid_data

        events = dict(inputs.get("counts", {}))
        malformed = 0
        clear = 0

        rsp_valid = self.rsp_valid
        rsp_data = self.rsp_data
        record_request = self.record_request
        record_write = self.record_write
        record_data = self.record_data
        expect_data = self.expect_data
        write_address = self.write_address
        registers = dict(self.registers)
        notice_valid = 0
        notice_transmitter = self.notice_transmitter
        init_request = 0
        loaded = 0

        # Response taken
        if self.rsp_valid and inputs.get("host_rsp_ready", 0):
            rsp_valid = 0

        # Predictor answer
        if self.record_request and inputs.get("record_ack", 0):
            record_request = 0
            if not self.record_write:
                rsp_valid = 1
                rsp_data = inputs.get("record_read_data", 0) & WORD_MASK
                loaded = 1

        # Command word
        if take and self.expect_data:
            expect_data = 0
            address = self.write_address
            if address in CONFIG_MASK:
                registers[address] = word & CONFIG_MASK[address]
                if address == CONTROL:
                    init_request = field(word, 9, 9)
            elif address == COUNTER_CLEAR:
                clear = field(word, 0, 0)
            elif address == RECORD_DATA:
                record_request = 1
                record_write = 1
                record_data = word
            else:
                malformed = 1
        elif take:
            opcode = field(word, 31, 28)
            address = field(word, 7, 0)
            reserved_clear = field(word, 27, 8) == 0
            if opcode == OPCODE_WRITE and reserved_clear:
                expect_data = 1
                write_address = address
            elif opcode == OPCODE_READ and reserved_clear:
                if address == RECORD_DATA:
                    record_request = 1
                    record_write = 0
                else:
                    value, known = self.read_value(address, inputs)
                    rsp_valid = 1
                    rsp_data = value
                    loaded = 1
                    malformed = int(not known)
            elif opcode == OPCODE_NOTICE and field(word, 27, 1) == 0:
                notice_valid = 1
                notice_transmitter = field(word, 0, 0)
            else:
                malformed = 1

        # Saturating counters
        events["malformed"] = malformed
        for number, name in enumerate(COUNTER_NAMES):
            event = 1 if events.get(name, 0) else 0
            if clear:
                self.counters[number] = event
            elif event and self.counters[number] != COUNTER_MAX:
                self.counters[number] += 1

        self.rsp_valid = rsp_valid
        self.rsp_data = rsp_data
        self.record_request = record_request
        self.record_write = record_write
        self.record_data = record_data
        self.expect_data = expect_data
        self.write_address = write_address
        self.registers = registers
        self.notice_valid = notice_valid
        self.notice_transmitter = notice_transmitter
        self.init_request = init_request

        # Decide ready from registers only, which keeps it low in the cycle after a response is taken
        self.port_ready = self.cmd_ready
        self.cmd_ready = int(not (skid_valid or record_request or loaded or busy_response))
        self.skid_valid = skid_valid
        self.skid_data = skid_data
        self.port_valid = 1 if inputs.get("host_cmd_valid", 0) else 0
        self.port_data = inputs.get("host_cmd_data", 0) & WORD_MASK
