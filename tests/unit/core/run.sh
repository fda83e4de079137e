#!/bin/bash
# usage: run.sh [BUILD_DIR]
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=$(mkdir -p "${1:-$repo/build/unit/core}" && cd "${1:-$repo/build/unit/core}" && pwd)
python=${PYTHON:-python3}
cases=(identity permute swap gap saturation reset fast overrun burst jitter extremes random_coefs steps input_errors)

stop() {
    echo "$1"
    echo "0 passed, ${#cases[@]} failed"
    exit 1
}

cd "$repo" || exit 1

# stimulus and expected output from the model
rm -rf "$build/cases"
"$python" "$here/make_cases.py" "$build/cases" || stop "case generation failed"

# harness
fft_sources=(rtl/fft32*.sv)
[ -f rtl/fft32.sv ] || stop "rtl/fft32.sv is missing"
sources=(
    rtl/commutator.sv rtl/slot_scheduler.sv rtl/analysis_mac.sv rtl/analysis_buffer.sv
    rtl/rotator.sv rtl/frame_switch.sv rtl/synthesis_buffer.sv rtl/synthesis_mac.sv
    rtl/coef_store.sv rtl/table_store.sv
    rtl/sram_256x32.sv rtl/sram_512x32.sv rtl/sync_cell.sv
    "${fft_sources[@]}" tb/models/*.sv tests/unit/core/core_tb.sv
)
verilator --binary --timing --assert --timescale 1ns/1ps --x-assign unique --x-initial unique \
    -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style --top-module core_tb \
    --Mdir "$build/obj" -o core_tb "${sources[@]}" > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; stop "harness build failed"; }

# cases, each from a random start state of flops and macros
passed=0
failed=0
for name in "${cases[@]}"; do
    log="$build/$name.log"
    if timeout 600 "$build/obj/core_tb" +case="$build/cases/$name" +verilator+rand+reset+2 +verilator+seed+7 > "$log" 2>&1 \
        && grep -q "^PASS" "$log"; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name"
        grep -E "FAIL|Error|Assertion" "$log" | head -10
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
