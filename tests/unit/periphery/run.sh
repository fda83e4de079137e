#!/usr/bin/env bash
# Unit tests of the periphery: lint, then each testbench with its seeds.
# Usage: tests/unit/periphery/run.sh [testbench ...]
# BUILD_DIR sets the build folder, RTL_DIR the RTL under test.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/unit/periphery}
jobs=4
time_limit=300

passed=0
failed=0
failures=()

record() {
    if [ "$1" -eq 0 ]; then
        passed=$((passed + 1))
        echo "pass  $2"
    else
        failed=$((failed + 1))
        failures+=("$2")
        echo "FAIL  $2"
    fi
}

if ! command -v verilator >/dev/null 2>&1; then
    echo "verilator not found"
    echo "0 passed, 1 failed"
    exit 1
fi

mkdir -p "$build" || exit 1
icg_model="$root/tb/models/sky130_fd_sc_hd__sdlclkp_4.sv"
tie_model="$root/tb/models/sky130_fd_sc_hd__conb_1.sv"

# sources of each module, its own file last
sources() {
    case "$1" in
        sync_cell) echo "$rtl/sync_cell.sv" ;;
        reset_sync) echo "$rtl/reset_sync.sv" ;;
        revision_tie) echo "$tie_model $rtl/revision_tie.sv" ;;
        clock_gate) echo "$icg_model $rtl/clock_gate.sv" ;;
        passthrough) echo "$rtl/reset_sync.sv $rtl/passthrough.sv" ;;
        rx_port) echo "$rtl/reset_sync.sv $rtl/rx_port.sv" ;;
        event_handshake | rx_fifo | tx_fifo) echo "$rtl/sync_cell.sv $rtl/$1.sv" ;;
        tx_port) echo "$rtl/reset_sync.sv $rtl/tx_port.sv" ;;
        core_clock_ctrl) echo "$rtl/sync_cell.sv $rtl/reset_sync.sv $icg_model $rtl/clock_gate.sv $rtl/core_clock_ctrl.sv" ;;
        ahb_regs) echo "$rtl/sync_cell.sv $rtl/reset_sync.sv $tie_model $rtl/revision_tie.sv $rtl/ahb_regs.sv" ;;
        stores) echo "$rtl/coef_store.sv $rtl/table_store.sv" ;;
        coef_store | table_store) echo "$rtl/$1.sv" ;;
    esac
}

# testbench, the modules it needs, and one line of run arguments per run
declare -A bench_modules=(
    [event_handshake_tb]="event_handshake"
    [rx_fifo_tb]="rx_port rx_fifo"
    [tx_fifo_tb]="tx_fifo"
    [tx_port_tb]="tx_fifo tx_port"
    [core_clock_ctrl_tb]="core_clock_ctrl"
    [ahb_regs_tb]="core_clock_ctrl ahb_regs stores"
    [passthrough_tb]="passthrough"
)
declare -A bench_runs=(
    [event_handshake_tb]="1;2;3;4;5;6"
    [rx_fifo_tb]="1 +config=0;2 +config=1;3 +config=2;4 +config=3;5 +config=2;6 +config=3"
    [tx_fifo_tb]="1 +config=0;2 +config=1;3 +config=2;4 +config=3;5 +config=2;6 +config=3"
    [tx_port_tb]="1 +block=0;2 +block=1;3 +block=2;4 +block=3;5 +tx_ppm=2000;6 +tx_ppm=2000"
    [core_clock_ctrl_tb]="1;2;3;4"
    [ahb_regs_tb]="1;2;3;4"
    [passthrough_tb]="1;2"
)
benches=(event_handshake_tb rx_fifo_tb tx_fifo_tb tx_port_tb core_clock_ctrl_tb ahb_regs_tb passthrough_tb)
if [ $# -gt 0 ]; then
    benches=("$@")
fi

# lint of every module under test
for module in sync_cell reset_sync revision_tie clock_gate passthrough rx_port rx_fifo event_handshake tx_fifo tx_port core_clock_ctrl ahb_regs coef_store table_store; do
    log="$build/lint_$module.log"
    # shellcheck disable=SC2046
    verilator --lint-only -Wall --top-module "$module" $(sources "$module") >"$log" 2>&1
    record $? "lint $module"
done

for bench in "${benches[@]}"; do
    if [ -z "${bench_modules[$bench]+set}" ]; then
        record 1 "$bench (no such testbench)"
        continue
    fi
    # the testbenches make their resets with the wrappers too
    files="$rtl/sync_cell.sv $rtl/reset_sync.sv"
    for module in ${bench_modules[$bench]}; do
        files="$files $(sources "$module")"
    done
    files=$(echo "$files" | tr ' ' '\n' | awk 'NF && !seen[$0]++' | tr '\n' ' ')
    object="$build/$bench"
    # shellcheck disable=SC2086
    if ! verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
        -I"$here" --top-module "$bench" -Mdir "$object" -o simulation $files "$here/$bench.sv" \
        >"$build/$bench.build.log" 2>&1; then
        record 1 "$bench build (see $build/$bench.build.log)"
        continue
    fi
    IFS=';' read -r -a runs <<<"${bench_runs[$bench]}"
    for run in "${runs[@]}"; do
        read -r seed extra <<<"$run"
        log="$build/$bench.seed$seed.log"
        # shellcheck disable=SC2086
        timeout "$time_limit" "$object/simulation" +verilator+seed+"$seed" $extra >"$log" 2>&1
        status=$?
        if [ $status -eq 0 ] && grep -qx "PASS" "$log"; then
            record 0 "$bench seed $seed $extra"
        else
            grep -E "^(ERROR|FAIL)" "$log" | head -5
            record 1 "$bench seed $seed $extra (exit $status, see $log)"
        fi
    done
done

if [ $failed -gt 0 ]; then
    printf 'failed: %s\n' "${failures[@]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
