#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
# a temporary folder unless FFT32_BUILD names one to keep
if [ -n "${FFT32_BUILD:-}" ]; then
    build=$FFT32_BUILD
else
    build=$(mktemp -d)
    trap 'rm -rf "$build"' EXIT
fi
seed=${FFT32_SEED:-1}
transforms=${FFT32_TRANSFORMS:-4000}
mkdir -p "$build"

python3 -B "$here/make_vectors.py" --seed "$seed" --transforms "$transforms" --out "$build"

verilator --binary --timing --timescale 1ns/1ps --assert -Wall -Wno-SYNCASYNCNET \
    --top-module fft32_tb --Mdir "$build/obj" -j 4 --build-jobs 4 \
    "$root/rtl/fft32.sv" \
    "$root/rtl/fft32_stage.sv" \
    "$root/rtl/fft32_quarter.sv" \
    "$root/rtl/fft32_twiddle32.sv" \
    "$root/rtl/fft32_twiddle8.sv" \
    "$root/rtl/fft32_compress.sv" \
    "$here/fft32_tb.sv" > "$build/build.log" 2>&1 || {
    cat "$build/build.log"
    echo "fft32: build failed"
    exit 1
}

read -r -a counts < "$build/counts.txt"
status=0
"$build/obj/Vfft32_tb" +stimulus="$build/stimulus.hex" +expected="$build/expected.hex" "${counts[@]}" \
    > "$build/sim.log" 2>&1 || status=$?
grep -v '^fft32: [0-9]* passed' "$build/sim.log" || true

summary=$(grep -E '^fft32: [0-9]+ passed, [0-9]+ failed$' "$build/sim.log" || true)
if [ -z "$summary" ]; then
    echo "fft32: the testbench ended without a result (exit $status)"
    exit 1
fi
echo "$summary"
if [ "$status" -ne 0 ] || ! echo "$summary" | grep -q ' 0 failed$'; then
    exit 1
fi
