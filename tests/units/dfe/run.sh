#!/bin/bash
# Decision feedback unit test
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build}/units/dfe
extra=${RANDOM_CASES:-40}
rtl="$root/rtl"

echo "generating vectors in $out/vectors"
python3 "$here/gen_vectors.py" "$out/vectors" "$extra"

echo "building the testbench"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  "$here/dfe_tb.sv" "$rtl/canceller.sv" "$rtl/solver.sv" "$rtl/dfe_cmac.sv" \
  "$rtl/dfe_csa_tree.sv" "$rtl/dfe_booth_encode.sv" "$rtl/dfe_prefix_add.sv" "$rtl/dfe_clip.sv" \
  --top-module dfe_tb -Mdir "$out/obj" -o dfe_tb > "$out/build.log"

echo "running"
"$out/obj/dfe_tb" +vectors="$out/vectors" | tee "$out/run.log"
grep -q "^BENCH PASS$" "$out/run.log"
