#!/bin/sh
# Switch control unit bench
set -e
cd "$(dirname "$0")/../.."
build=build/control
mkdir -p $build

# Write the model's vectors
echo "run_control: writing vectors"
python3 tests/unit/control_vectors.py --out $build/vectors

# Build the bench
echo "run_control: building the bench"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module control_tb -Mdir $build/obj -o control_tb \
  rtl/hsa_pkg.sv rtl/hsa_switch_control.sv tests/unit/control_tb.sv > $build/verilator.log 2>&1

# Run every case against its vectors
failed=0
for vectors in $build/vectors/*.count; do
  name=$(basename "$vectors" .count)
  $build/obj/control_tb +case="$name" +vectors=$build/vectors > $build/$name.log 2>&1 || true
  grep "^control_tb: $name, [0-9]* takeovers" $build/$name.log || true
  if ! grep -q "$name PASS" $build/$name.log; then
    echo "run_control: $name FAIL, see $build/$name.log"
    failed=1
  fi
done
if [ $failed -eq 0 ]; then
  echo "run_control: every case passed"
fi
exit $failed
