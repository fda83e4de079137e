#!/bin/bash
set -u

# The design description is the one beside this script, in the repository or in a patched copy of
# the sources under build/, and names its files from the repository root, where the bench runs.
here=$(cd "$(dirname "$0")/.." && pwd)
root=$here
while [ ! -e "$root/.git" ] && [ "$root" != / ]; do
  root=$(dirname "$root")
done
cd "$root"
sources=${here#"$root"}
sources=${sources#/}
design=${sources:+$sources/}design.json
if [ -n "$sources" ]; then
  build=${BENCH_BUILD:-$(dirname "$sources")/bench}
else
  build=${BENCH_BUILD:-build/bench}
fi
jobs=${BENCH_JOBS:-4}

long_runs=(
  "+test=levels"
  "+test=events +seed=2"
  "+test=events +seed=3"
  "+test=events +seed=4"
  "+test=reset_sweep +seed=2 +sweep=8"
  "+test=reset_sweep +seed=3 +sweep=8"
  "+test=reset_sweep +seed=4 +sweep=12 +anchor=clk_tx"
  "+test=reset_sweep +seed=5 +sweep=12 +anchor=clk_core"
  "+test=swap_across_stop"
  "+test=stop_slow_load"
  "+test=malformed"
  "+test=tx_offset +tx_offset_pct=-3 +seed=2"
  "+test=tx_phases"
  "+test=rx_resets"
  "+test=flag_resets"
  "+test=stopped_reset +seed=1"
  "+test=stopped_reset +seed=2"
  "+test=clip"
  "+test=restart_sweep"
)

# runs that fail on the current design, each with its cause as "PLUSARGS|cause"; they
# still run and print, and the script fails once one of them passes
listed_misses=()

# sign-off runs listed as misses in tb/pending count as listed here too
if [ -f "${sources:+$sources/}tb/pending" ]; then
  while read -r key reason; do
    case "$key" in
      murnau_csw:bench:run/*) listed_misses+=("+${key#murnau_csw:bench:run/}|$reason") ;;
    esac
  done < "${sources:+$sources/}tb/pending"
fi

design_list() {
  python3 -c "import json, sys; d = json.load(open(sys.argv[2])); v = eval(sys.argv[1]); print(v if isinstance(v, str) else '\n'.join(v))" "$1" "$design"
}

case "${1:-signoff}" in
  -h | --help)
    echo "usage: tests/run_bench.sh [signoff | long | all | PLUSARGS ...]"
    echo "builds the bench in Verilator and runs it from the repository root; PLUSARGS is one run, such as \"+test=events +seed=3\""
    exit 0
    ;;
  signoff) mapfile -t runs < <(design_list 'd["bench"]["plusargs"]') ;;
  long) runs=("${long_runs[@]}") ;;
  all)
    mapfile -t runs < <(design_list 'd["bench"]["plusargs"]')
    for run in "${long_runs[@]}"; do
      if ! printf '%s\n' "${runs[@]}" | grep -q -x -F -- "$run"; then
        runs+=("$run")
      fi
    done
    ;;
  *) runs=("$@") ;;
esac

mapfile -t rtl < <(design_list 'd["files"]')

# BENCH_RTL_PATCH builds the bench on a copy of the RTL with that patch applied, for runs on a
# design with a planted fault
if [ -n "${BENCH_RTL_PATCH:-}" ]; then
  copy="$build/rtl_copy"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp --parents "${rtl[@]}" "$copy/"
  if ! patch -s -p1 -d "$copy/${sources:-.}" < "$BENCH_RTL_PATCH"; then
    echo "$BENCH_RTL_PATCH does not apply to the RTL"
    exit 1
  fi
  rtl=("${rtl[@]/#/$copy/}")
fi
period=${BENCH_PERIOD_NS:-$(design_list 'str(d["clocks"][0]["period_ns"])')}

# kit cells that the RTL instantiates come from the kit's functional models
cells=()
if grep -q "sky130_fd_sc_hd__" "${rtl[@]}"; then
  kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
  cells=(-DFUNCTIONAL -DUNIT_DELAY= "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v")
fi

# The bench's one coroutine becomes a C++ function of some 18 MB, which takes the compiler 10 to
# 20 minutes at -O1 or -Os and one at -O0, where the runs are about five times slower.
mkdir -p "$build/logs"
verilator --binary --timing -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module murnau_csw_tb -Mdir "$build/obj" -o murnau_csw_tb \
  "${cells[@]}" "${rtl[@]}" "${sources:+$sources/}"tb/models/*.sv $(design_list 'd["bench"]["files"]') > "$build/build.log" 2>&1
if [ ! -x "$build/obj/murnau_csw_tb" ]; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "bench build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

name_of() {
  echo "$1" | sed -e 's/^+//' -e 's/ +/,/g'
}

run_one() {
  local arguments=$1
  local log="$build/logs/$(name_of "$arguments").log"
  local start end
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 "$build/obj/murnau_csw_tb" $arguments "+period_ns=$period" > "$log" 2>&1
  echo "status $?" >> "$log"
  end=$(date +%s.%N)
  echo "seconds $(echo "$end - $start" | bc)" >> "$log"
}

running=0
for arguments in "${runs[@]}"; do
  run_one "$arguments" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

passed=0
failed=0
missed=0
for arguments in "${runs[@]}"; do
  name=$(name_of "$arguments")
  log="$build/logs/$name.log"
  last=$(grep -v -E "^- |^status |^seconds " "$log" | tail -n 1)
  verdict=fail
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|^%Error|Assertion failed" "$log"; then
    verdict=pass
  fi
  listed=no
  for miss in "${listed_misses[@]}"; do
    if [ "$(name_of "${miss%%|*}")" = "$name" ]; then
      listed=yes
    fi
  done
  seconds=$(grep "^seconds " "$log" | cut -d' ' -f2)
  summary=$(grep "^SUMMARY" "$log" | cut -d: -f2-)
  if [ "$verdict" = pass ] && [ "$listed" = no ]; then
    passed=$((passed + 1))
    printf "pass  %-36s %6.2f s %s\n" "$name" "$seconds" "$summary"
  elif [ "$verdict" = fail ] && [ "$listed" = yes ]; then
    missed=$((missed + 1))
    printf "miss  %-36s %6.2f s %s (listed)\n" "$name" "$seconds" "$summary"
  elif [ "$verdict" = pass ]; then
    failed=$((failed + 1))
    printf "FAIL  %-36s %6.2f s passes but is listed as a miss\n" "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf "FAIL  %-36s %6.2f s %s\n" "$name" "$seconds" "$summary"
    grep -m 5 "^ERROR" "$log" | sed 's/^/      /'
  fi
done
echo "$missed listed misses"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
