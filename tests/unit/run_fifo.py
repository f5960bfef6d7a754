#!/usr/bin/env python3
# Output FIFO unit test driver

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--trials", type=int, default=96)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "infra", "fifo"))
    arguments = parser.parse_args()

    # Compile the bench
    os.makedirs(arguments.build, exist_ok=True)
    image = os.path.join(arguments.build, "fifo_tb.vvp")
    sources = [os.path.join(ROOT, path) for path in
               ("rtl/hsa_pkg.sv", "rtl/hsa_sync.sv", "rtl/hsa_reset_sync.sv", "rtl/hsa_async_fifo.sv",
                "rtl/hsa_output.sv", "tests/unit/fifo_tb.sv")]
    print("compiling fifo bench")
    subprocess.run(["iverilog", "-g2012", "-o", image] + sources, check=True)

    # Run each seed
    failures = 0
    for seed in arguments.seeds:
        print("fifo: seed %d, %d trials" % (seed, arguments.trials))
        result = subprocess.run(["vvp", "-n", image, "+seed=%d" % seed, "+trials=%d" % arguments.trials],
                                capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0 or "PASS fifo" not in result.stdout.splitlines():
            failures += 1
    print("fifo: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
