#!/bin/bash
# Merge-table unit bench of robinia_xip2
# Usage: run.sh OUT RTL_DIR [ENTRIES] [COUNT] [SEED]
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
out=$1
rtl=$2
entries=${3:-$(sed -n 's/^ *parameter int MERGE_ENTRIES = \([0-9]*\);.*/\1/p' "$rtl/xip_pkg.sv")}
count=${4:-100}
seed=${5:-1}
mkdir -p "$out"
python3 "$here/make_ops.py" --out "$out" --entries "$entries" --count "$count" --seed "$seed"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -GE="$entries" \
  "$rtl/xip_pkg.sv" "$rtl/xip2_merge_table.sv" "$here/merge_tb.sv" \
  --top-module merge_tb -Mdir "$out/obj" -o merge_tb > "$out/build.log" 2>&1 || { tail -n 30 "$out/build.log"; exit 1; }
(cd "$out" && ./obj/merge_tb +ops=ops.hex)
python3 "$here/check_ops.py" "$out/merge_tb.log" "$out/expected.json"
