# Buffer model: hsa_buffer

ADDRESS_BITS = 12
DEPTH = 1 << ADDRESS_BITS
INDEX_MASK = (1 << (ADDRESS_BITS + 1)) - 1
LAP_BIT = 1 << ADDRESS_BITS


def buffered_index(index):
    """Index of the sample read back at a write index, 4,096 samples earlier."""
    return (index - DEPTH) & INDEX_MASK


class HsaBuffer:
    """Words never written read as None, as the SRAMs hold unknown data then."""

    def __init__(self):
        self.memory = [None] * DEPTH
        self.reset()

    def reset(self):
        # slot pipeline, one entry per register stage
        self.stage1 = None
        self.stage2 = None
        self.stage3 = None
        self.out = None

    def comb(self, inputs):
        if self.out is None:
            return {
                "live_valid": 0,
                "live_word": None,
                "live_index": None,
                "buffered_valid": 0,
                "buffered_word": None,
                "buffered_index": None,
            }
        return {
            "live_valid": 1,
            "live_word": self.out["word"],
            "live_index": self.out["index"],
            "buffered_valid": 1,
            "buffered_word": self.out["read"],
            "buffered_index": buffered_index(self.out["index"]),
        }

    def clock(self, inputs):
        # Output registers
        self.out = self.stage3

        # Write at the slot's second macro cycle
        if self.stage2 is not None:
            self.memory[self.stage2["index"] & (DEPTH - 1)] = self.stage2["word"]
        self.stage3 = self.stage2

        # Read at the slot's first macro cycle
        if self.stage1 is not None:
            self.stage1["read"] = self.memory[self.stage1["index"] & (DEPTH - 1)]
        self.stage2 = self.stage1

        # Port register
        if inputs.get("write_valid", 0):
            self.stage1 = {
                "word": inputs["write_word"] & 0xFFFFFFFF,
                "index": inputs["write_index"] & INDEX_MASK,
            }
        else:
            self.stage1 = None
