#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

usage() {
    cat <<EOF
usage: tests/four_state/run.sh [--netlist FILE] [--rtl-dir DIR] [--seed N] [--build DIR] [--selftest]

Runs murnau_csw from an all-X start with every clock at its nominal period,
every reset held low for 250 ns and released, test_mode and scan_en at 0 and
the inputs idle. From 2 us after the last release it samples the outputs for
1 us and fails if any is unknown or, where the specification gives one, away
from its rest value. It then reads CTRL, SWAP, STATUS, ERROR, ID and LEVELS
once each and fails on unknown read data. It prints FOUR-STATE PASS or
FOUR-STATE FAIL and exits non-zero on a failure or when the run cannot be made.

  --netlist FILE  a gate-level netlist instead of the RTL, with the kit's cell
                  models and the SRAM models of tb/models
  --rtl-dir DIR   take the files that design.json lists from DIR instead of
                  the repository
  --seed N        seed of the clock phases (default 1)
  --build DIR     working folder (default build/four_state)
  --selftest      run a copy of the RTL whose CTRL.STOP flop has lost its
                  reset, and pass only if the check fails on "read CTRL" alone

SIM_RUN must hold the simulator's command, with {files} for a file list,
{top} for the top module and {seed} for the seed.
EOF
}

netlist=""
shown=""
rtl_dir=$root
seed=1
build=$root/build/four_state
selftest=no
while [ $# -gt 0 ]; do
    case "$1" in
        -h | --help) usage; exit 0 ;;
        --netlist) netlist=$(realpath "$2"); shown=${2#"$root"/}; shift 2 ;;
        --rtl-dir) rtl_dir=$(realpath "$2"); shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        --build) build=$2; shift 2 ;;
        --selftest) selftest=yes; shift ;;
        *) echo "unknown argument $1"; usage; exit 2 ;;
    esac
done

if [ -z "${SIM_RUN:-}" ]; then
    echo "FOUR-STATE FAIL: SIM_RUN does not name the simulator"
    exit 1
fi

mkdir -p "$build"
build=$(realpath "$build")
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

rtl_files() {
    python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[2]))["files"]))' \
        "$1" "$root/design.json"
}

# one run into folder $1 with the design of $netlist or $rtl_dir; the verdict is left in $1/verdict
check() {
    local folder=$1
    local files=$folder/files.f
    mkdir -p "$folder"

    # harness first, so that its time scale holds for the design
    {
        echo "$here/four_state_tb.sv"
        if [ -n "$netlist" ]; then
            echo "+define+FUNCTIONAL"
            echo "+define+UNIT_DELAY="
            echo "$kit/primitives.v"
            echo "$kit/sky130_fd_sc_hd.v"
            echo "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"
            echo "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"
            echo "$netlist"
        else
            echo "$root/tb/models/sky130_fd_sc_hd__sdlclkp_4.sv"
            echo "$root/tb/models/sky130_fd_sc_hd__conb_1.sv"
            echo "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"
            echo "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"
            rtl_files "$rtl_dir"
        fi
    } > "$files"

    while read -r file; do
        case "$file" in
            +*) ;;
            *) [ -f "$file" ] || { echo "FOUR-STATE FAIL: missing $file" | tee "$folder/verdict"; return 1; } ;;
        esac
    done < "$files"

    local command=${SIM_RUN//\{files\}/$files}
    command=${command//\{top\}/four_state_tb}
    command=${command//\{seed\}/$seed}

    local log=$folder/run.log
    local start status seconds verdict
    start=$(date +%s)
    (cd "$folder" && eval "$command") > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))

    grep -E '^(ok|FAIL)  |^resets asserted' "$log"
    verdict=$(grep -E '^FOUR-STATE (PASS|FAIL)' "$log" | tail -n 1)
    if [ -z "$verdict" ]; then
        tail -n 20 "$log"
        echo "FOUR-STATE FAIL: the run ended without a verdict (status $status, ${seconds} s), see $log" | tee "$folder/verdict"
        return 1
    fi
    if [ "${verdict#FOUR-STATE PASS}" != "$verdict" ] && [ "$status" -ne 0 ]; then
        grep -v -E '^(ok|FAIL)  |^resets asserted|^FOUR-STATE' "$log" | head -n 20
        verdict="FOUR-STATE FAIL: the outputs are known but the run ended with status $status, see $log"
    fi
    echo "$verdict (${seconds} s, seed $seed, ${shown:-RTL of ${rtl_dir#"$root"/}})" | tee "$folder/verdict"
    [ "${verdict#FOUR-STATE PASS}" != "$verdict" ]
}

if [ "$selftest" = no ]; then
    check "$build"
    exit $?
fi

# selftest: the reset of CTRL.STOP taken out of a copy of the RTL
if [ -n "$netlist" ]; then
    echo "FOUR-STATE SELFTEST FAIL: the selftest runs on the RTL, not on a netlist"
    exit 1
fi
copy=$build/selftest/rtl_copy
rm -rf "$copy"
mkdir -p "$copy/rtl"
while read -r file; do
    cp "$file" "$copy/rtl/"
done < <(rtl_files "$rtl_dir")
python3 - "$copy/rtl/ahb_regs.sv" <<'EOF' || { echo "FOUR-STATE SELFTEST FAIL: the STOP reset was not found in ahb_regs.sv"; exit 1; }
import re, sys
text = open(sys.argv[1]).read()
changed, count = re.subn(r"(if \(!hrst_n\) begin\n)(\s*)stop <= 1'b0;\n", r"\1", text, count=1)
if count != 1:
    sys.exit(1)
open(sys.argv[1], "w").write(changed)
EOF
rtl_dir=$copy
if check "$build/selftest"; then
    echo "FOUR-STATE SELFTEST FAIL: the check passed with CTRL.STOP out of reset"
    exit 1
fi
failures=$(grep -c -E '^FAIL  ' "$build/selftest/run.log")
if ! grep -q -E '^FAIL  read CTRL ' "$build/selftest/run.log" || [ "$failures" -ne 1 ]; then
    echo "FOUR-STATE SELFTEST FAIL: the check failed for another reason than CTRL.STOP"
    exit 1
fi
echo "FOUR-STATE SELFTEST PASS: CTRL.STOP without its reset reads unknown"
