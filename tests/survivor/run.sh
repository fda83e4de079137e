#!/bin/bash
# usage: tests/survivor/run.sh [--selftest] [PATCH]
set -u
cd "$(dirname "$0")/../.."

build=${SURVIVOR_BUILD:-build/survivor}
patch=tests/survivor/gate_enable_without_reset.patch
selftest=0
case "${1:-}" in
  --selftest)
    selftest=1
    patch=tests/survivor/scan_out.patch
    build=$build/selftest
    ;;
  "") ;;
  *) patch=$1 ;;
esac

# The sign-off runs, the long suite and more seeds of the stopped-reset run, from a start of zeros,
# in which the enable register of the planted fault starts closed, and two runs from a start of
# ones. The bench's assertions fire on a random start before the resets act, so none is used.
mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")
if [ "$selftest" -eq 1 ]; then
  runs=("+test=ahb" "+test=stopped_reset +seed=1")
else
  mapfile -t long < <(sed -n '/^long_runs=(/,/^)/p' tests/run_bench.sh | grep '^  "' | tr -d '"' | sed 's/^ *//')
  runs+=("${long[@]}")
  for seed in 3 4 5 6; do
    runs+=("+test=stopped_reset +seed=$seed")
  done
  runs+=("+test=stop +verilator+rand+reset+1" "+test=stopped_reset +seed=1 +verilator+rand+reset+1")
fi

mkdir -p "$build"
BENCH_BUILD=$build/plain tests/run_bench.sh "${runs[@]}" > "$build/plain.txt" 2>&1 &
BENCH_BUILD=$build/patched BENCH_RTL_PATCH=$patch tests/run_bench.sh "${runs[@]}" > "$build/patched.txt" 2>&1 &
wait

name_of() {
  echo "$1" | sed -e 's/^+//' -e 's/ +/,/g'
}

same=0
differ=0
broken=0
for arguments in "${runs[@]}"; do
  name=$(name_of "$arguments")
  verdicts=()
  digests=()
  for side in plain patched; do
    log=$build/$side/logs/$name.log
    verdicts+=("$(grep -v -E '^- |^status |^seconds ' "$log" 2>/dev/null | tail -n 1)")
    digests+=("$(grep -o 'port digest [0-9a-f]* over [0-9]* samples' "$log" 2>/dev/null)")
  done
  if [ -z "${digests[0]}" ] || [ -z "${digests[1]}" ] || [ "${verdicts[0]}" != "BENCH PASS" ]; then
    broken=$((broken + 1))
    printf "BROKEN  %-52s no digest, or the RTL fails the run\n" "$name"
  elif [ "${digests[0]}" = "${digests[1]}" ] && [ "${verdicts[1]}" = "BENCH PASS" ]; then
    same=$((same + 1))
    printf "same    %-52s %s\n" "$name" "${digests[0]}"
  else
    differ=$((differ + 1))
    printf "DIFFERS %-52s %s against %s, %s\n" "$name" "${digests[1]}" "${digests[0]}" "${verdicts[1]}"
  fi
done
echo "patch $patch: $same runs alike at every output port, $differ differ, $broken could not be compared"

if [ "$broken" -gt 0 ]; then
  exit 2
fi
if [ "$selftest" -eq 1 ]; then
  if [ "$differ" -eq "${#runs[@]}" ]; then
    echo "selftest: every run shows the planted difference, as it must"
    exit 0
  fi
  echo "selftest: a planted difference went unseen"
  exit 1
fi
[ "$differ" -eq 0 ]
