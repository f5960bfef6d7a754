# Output model: hsa_output

from .fixed import place

SEQUENCE_MODULO = 16


def output_word(symbol_i, symbol_q, erasure, transmitter, lock, takeover, sequence):
    return (
        place(symbol_i, 31, 20)
        | place(symbol_q, 19, 8)
        | place(sequence, 7, 4)
        | place(takeover, 3, 3)
        | place(lock, 2, 2)
        | place(transmitter, 1, 1)
        | place(erasure, 0, 0)
    )


class HsaOutput:
    """clk_dsp side of the output stage, with the FEC side kept as the ordered word list.

    write_blocked tells the model that the FIFO is full or that the FEC side is in
    reset at the FIFO write, which the bench or the top model knows from its own
    clk_fec schedule.
    """

    def __init__(self):
        self.words = []
        self.dropped = 0
        self.pending = None
        self.symbol_dropped = 0
        self.reset()

    # The FIFO input register is outside the clk_dsp reset, so a rst_dsp_n pulse
    # clears only the sequence count.
    def reset(self):
        self.sequence = 0

    def comb(self, inputs):
        return {"symbol_dropped": int(self.pending is not None and bool(inputs.get("write_blocked", 0)))}

    def clock(self, inputs):
        # FIFO write or drop
        self.symbol_dropped = 0
        if self.pending is not None:
            if inputs.get("write_blocked", 0):
                self.symbol_dropped = 1
                self.dropped += 1
            else:
                self.words.append(self.pending)

        # Format register
        self.pending = None
        if inputs.get("symbol_valid", 0):
            self.pending = output_word(
                inputs["symbol_i"],
                inputs["symbol_q"],
                inputs.get("symbol_erasure", 0),
                inputs.get("symbol_transmitter", 0),
                inputs.get("symbol_lock", 0),
                inputs.get("symbol_takeover", 0),
                self.sequence,
            )
            self.sequence = (self.sequence + 1) % SEQUENCE_MODULO
