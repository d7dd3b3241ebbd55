#!/usr/bin/env bash
# Image pipeline bench runs

set -u

root=$(cd "$(dirname "$0")/../../../.." && pwd)
cd "$root" || exit 2

case_dir=tests/cases/imgpipe
build_dir=${BENCH_BUILD_DIR:-build/bench}
jobs=${BENCH_JOBS:-4}
run_timeout=${BENCH_TIMEOUT:-60}

# Runs beyond the design files' own: a core slower than the input, and other clock ratios
extra_runs=(
  "+test=func +seed=4 +core_ps=1400"
  "+test=resets +seed=5 +pixel_ps=1700 +bus_ps=450"
)

# Checks that reach inside the RTL, bound in here only, because the design files' bench also runs on
# netlists. +fifo_check makes the bench fail where the check is missing.
rtl_checks=("$case_dir/bench/imgpipe_fifo_check.sv")

if [ $# -gt 0 ]; then
  designs=("$@")
else
  designs=(imgpipe_mini imgpipe)
fi

fail() {
  echo "run.sh: $*" >&2
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found on PATH"
command -v python3 >/dev/null || fail "python3 not found on PATH"
mkdir -p "$build_dir" || fail "cannot create $build_dir"

summary=()
failures=0
total_start=$(date +%s.%N)

for design in "${designs[@]}"; do
  design_file=$case_dir/$design.json
  signoff_file=signoff/$design.toml
  [ -f "$design_file" ] || fail "design file $design_file missing"
  [ -f "$signoff_file" ] || fail "sign-off configuration $signoff_file missing"

  # Read sources, bench, runs and the first clock from the design files
  settings=$build_dir/$design.settings
  python3 - "$design_file" "$signoff_file" > "$settings" <<'EOF' || fail "cannot read $design_file"
import json, sys, tomllib
design = json.load(open(sys.argv[1]))
signoff = tomllib.load(open(sys.argv[2], "rb"))
bench = design["bench"]
models = [file for macro in signoff.get("macro", []) for file in macro.get("model", [])]
print("top=" + bench["top"])
print("period_ns=%g" % design["clocks"][0]["period_ns"])
print("sources=" + " ".join(design["files"] + models + bench["files"]))
print("includes=" + " ".join(design.get("inc", []) + bench.get("inc", [])))
for entry in bench["plusargs"]:
    print("run=" + entry)
EOF
  top=$(sed -n 's/^top=//p' "$settings")
  period_ns=$(sed -n 's/^period_ns=//p' "$settings")
  read -r -a sources <<< "$(sed -n 's/^sources=//p' "$settings")"
  read -r -a includes <<< "$(sed -n 's/^includes=//p' "$settings")"
  mapfile -t runs < <(sed -n 's/^run=//p' "$settings")
  runs+=("${extra_runs[@]}")
  sources+=("${rtl_checks[@]}")
  for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "source $file named in $design_file missing"
  done

  object_dir=$build_dir/$top
  echo "== building $top (${#sources[@]} files)"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps \
      --x-initial unique --x-assign unique -j "$jobs" --top-module "$top" -Mdir "$object_dir" \
      "${includes[@]/#/-I}" "${sources[@]}" > "$object_dir.build.log" 2>&1; then
    tail -n 30 "$object_dir.build.log"
    summary+=("$(printf '%-16s %-56s %8s  %s' "$top" "(build)" "-" "FAIL")")
    failures=$((failures + 1))
    continue
  fi
  grep -c '%Warning' "$object_dir.build.log" | xargs echo "   warnings:"

  bench_start=$(date +%s.%N)
  for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
    log=$build_dir/$top.${name//[^A-Za-z0-9=_.,-]/_}.log
    echo "== $top $plusargs +period_ns=$period_ns"
    start=$(date +%s.%N)

    # Start every flop and memory at random values, as the gate-level runs do
    # shellcheck disable=SC2086
    timeout "$run_timeout" "$object_dir/V$top" +verilator+rand+reset+2 +verilator+seed+7 \
      $plusargs "+period_ns=$period_ns" +fifo_check 2>&1 | tee "$log" \
      | grep --line-buffered -E 'ns: (frame|pixel|core reset|bus|APPLY|latency|register map)|stopped|ERROR|FIGURE' \
      | head -n 60 | sed -u 's/^/   /'
    status=${PIPESTATUS[0]}
    seconds=$(echo "$(date +%s.%N) - $start" | bc)

    # Verilator reports after the bench's own last line
    last=$(grep -v -E '^- ' "$log" | grep -v '^FIGURE ' | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
      result=PASS
    else
      result="FAIL (exit $status, last line: $last)"
      failures=$((failures + 1))
    fi
    summary+=("$(printf '%-16s %-56s %7.2fs  %s' "$top" "$plusargs" "$seconds" "$result")")
  done
  bench_seconds=$(echo "$(date +%s.%N) - $bench_start" | bc)
  summary+=("$(printf '%-16s %-56s %7.2fs' "$top" "(all runs)" "$bench_seconds")")
done

echo
echo "== summary"
printf '%s\n' "${summary[@]}"
printf 'total %.1f s, %d failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failures"
[ $failures -eq 0 ]
