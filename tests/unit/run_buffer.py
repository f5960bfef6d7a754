#!/usr/bin/env python3
# Buffer unit test driver

import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from hsa_model import buffer as bm  # noqa: E402

NOMINAL_SAMPLES = 3 * bm.DEPTH


def generate(seed, directory):
    rng = random.Random(seed)
    model = bm.HsaBuffer()
    stimulus = []
    expect = []

    # Sample spacing: three laps at the nominal two cycles, then irregular
    gaps = [2] * NOMINAL_SAMPLES + [rng.choice([2, 2, 3, 4, 7]) for _ in range(bm.DEPTH + 500)]
    index = rng.getrandbits(13)
    countdown = 3
    position = 0
    while position < len(gaps) or countdown > -8:
        outputs = model.comb({})
        write_valid = 0
        word = rng.getrandbits(32)
        if position < len(gaps):
            countdown -= 1
            if countdown == 0:
                write_valid = 1
                countdown = gaps[position]
                position += 1
        else:
            countdown -= 1

        stimulus.append((write_valid << 45) | (word << 13) | index)
        known = int(outputs["buffered_word"] is not None)
        expect.append(
            (outputs["live_valid"] << 92)
            | ((outputs["live_word"] or 0) << 60)
            | ((outputs["live_index"] or 0) << 47)
            | (outputs["buffered_valid"] << 46)
            | ((outputs["buffered_word"] or 0) << 14)
            | ((outputs["buffered_index"] or 0) << 1)
            | known
        )

        model.clock({"write_valid": write_valid, "write_word": word, "write_index": index})
        if write_valid:
            index = (index + 1) & bm.INDEX_MASK

    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "stimulus.hex"), "w") as handle:
        handle.writelines("%012x\n" % line for line in stimulus)
    with open(os.path.join(directory, "expect.hex"), "w") as handle:
        handle.writelines("%024x\n" % line for line in expect)
    print("buffer vectors: seed %d, %d cycles, %d samples, the first %d at the nominal spacing"
          % (seed, len(stimulus), len(gaps), NOMINAL_SAMPLES))
    return len(stimulus)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, nargs="+", default=[1])
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "infra", "buffer"))
    arguments = parser.parse_args()

    # Compile the bench with the SRAM model
    os.makedirs(arguments.build, exist_ok=True)
    image = os.path.join(arguments.build, "buffer_tb.vvp")
    sources = [os.path.join(ROOT, path) for path in
               ("rtl/hsa_pkg.sv", "rtl/hsa_sram.sv", "rtl/hsa_buffer.sv",
                "tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv", "tests/unit/buffer_tb.sv")]
    print("compiling buffer bench")
    subprocess.run(["iverilog", "-g2012", "-o", image] + sources, check=True)

    # Run each seed against its vectors
    failures = 0
    for seed in arguments.seeds:
        directory = os.path.join(arguments.build, "seed%d" % seed)
        cycles = generate(seed, directory)
        result = subprocess.run(["vvp", "-n", image, "+vectors=" + directory, "+cycles=%d" % cycles,
                                 "+nominal=%d" % NOMINAL_SAMPLES],
                                capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0 or "PASS buffer" not in result.stdout.splitlines():
            failures += 1
    print("buffer: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
