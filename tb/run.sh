#!/usr/bin/env bash
# Build the testbench in Verilator and run every test, from the project root.
#   tb/run.sh                 all runs
#   tb/run.sh vectors latency the named runs only
# RTL=... overrides the design's file list, which is otherwise taken from
# design.json (or rtl/*.sv when there is none). BUILD sets the build folder.
set -u -o pipefail

cd "$(dirname "$0")/.."
BUILD=${BUILD:-build/tb}
THREADS=${THREADS:-4}
PERIOD_NS=0.714

BENCH_FILES=${BENCH_FILES:-"tb/pepino_rfc_tb_pkg.sv tb/axi_hold_checker.sv tb/noc_memory.sv tb/codec_master.sv
  tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/fakeram7_64x256.sv tb/pepino_rfc_tb.sv"}

# The runs are design.json's, so this script and the sign-off bench agree
mapfile -t RUNS < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ ${#RUNS[@]} -eq 0 ]; then
  echo "no runs in design.json"
  exit 1
fi

if [ -z "${RTL:-}" ]; then
  if [ -f design.json ]; then
    RTL=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  else
    RTL=$(ls rtl/*.sv)
  fi
fi

for file in $RTL $BENCH_FILES; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    exit 1
  fi
done

mkdir -p "$BUILD"
echo "building in $BUILD"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$THREADS" --threads 1 ${VERILATOR_FLAGS:-} \
    --top-module pepino_rfc_tb -Mdir "$BUILD/obj" -o Vpepino_rfc_tb $RTL $BENCH_FILES \
    > "$BUILD/build.log" 2>&1; then
  tail -40 "$BUILD/build.log"
  echo "build failed"
  exit 1
fi

selected=("$@")
status=0
for run in "${RUNS[@]}"; do
  name=${run#+test=}
  name=${name% +lanes=*}
  name=${name// +/_}
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]]; then
    continue
  fi
  log="$BUILD/$name.log"
  start=$(date +%s.%N)
  timeout 60 "$BUILD/obj/Vpepino_rfc_tb" $run +period_ns=$PERIOD_NS > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(tail -n 1 "$log" | tr -d '\r')
  verdict=FAIL
  if [ $code -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q 'BENCH FAIL' "$log" \
      && ! grep -qE '%Error|Assertion failed|\$error' "$log"; then
    # The last line printed by the bench itself must be the verdict
    if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
      verdict=PASS
    fi
  fi
  [ $verdict = PASS ] || status=1
  printf '%-18s %s  %5.1f s  %s\n' "$name" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
done
exit $status
