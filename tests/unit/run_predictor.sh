#!/bin/sh
# Predictor unit bench
set -e
cd "$(dirname "$0")/../.."
build=build/predictor
mkdir -p $build

# Write the model's vectors
echo "run_predictor: writing vectors"
python3 tests/unit/predictor_vectors.py --out $build/vectors

# Build the bench
echo "run_predictor: building the bench"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module predictor_tb -Mdir $build/obj -o predictor_tb \
  rtl/hsa_pkg.sv rtl/hsa_predictor.sv tests/unit/predictor_tb.sv > $build/verilator.log 2>&1

# Run every case against its vectors
failed=0
for vectors in $build/vectors/*.count; do
  name=$(basename "$vectors" .count)
  $build/obj/predictor_tb +case="$name" +vectors=$build/vectors > $build/$name.log 2>&1 || true
  grep -E "^predictor_tb: $name, [0-9]* (gated|preloads|host)" $build/$name.log || true
  if ! grep -q "$name PASS" $build/$name.log; then
    echo "run_predictor: $name FAIL, see $build/$name.log"
    failed=1
  fi
done

# Check the preloaded timing phase on the path models
echo "run_predictor: checking the preloaded timing phase on the models"
if ! python3 tests/unit/predictor_timing_check.py; then
  echo "run_predictor: predictor_timing_check FAIL"
  failed=1
fi
if [ $failed -eq 0 ]; then
  echo "run_predictor: every case passed"
fi
exit $failed
