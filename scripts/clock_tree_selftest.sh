#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)

if [ $# -ne 1 ]; then
    echo "usage: scripts/clock_tree_selftest.sh DIR, with the TREE_ settings of scripts/clock_tree_check.tcl"
    exit 2
fi
work=$1
mkdir -p "$work" || exit 2
check="openroad -no_splash -exit $here/clock_tree_check.tcl"

# copies of the design with a chain of delay cells ahead of some sinks
cat > "$work/delay_sinks.tcl" <<'EOF'
foreach lef $::env(TREE_LEFS) {
    read_lef $lef
}
read_def $::env(TREE_DEF)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set moved 0
set chains {}
foreach inst [$block getInsts] {
    if {![string match $::env(DELAY_INSTANCES) [$inst getName]]} {
        continue
    }
    set iterm [$inst findITerm $::env(DELAY_TERM)]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set net [$iterm getNet]
    if {![dict exists $chains [$net getName]]} {
        lassign [$inst getLocation] x y
        set input $net
        for {set stage 0} {$stage < $::env(DELAY_CELLS)} {incr stage} {
            set cell [odb::dbInst_create $block $master "selftest_delay_[dict size $chains]_$stage"]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            [$cell findITerm A] connect $input
            set input [odb::dbNet_create $block "selftest_delay_[dict size $chains]_$stage"]
            [$cell findITerm X] connect $input
        }
        dict set chains [$net getName] $input
    }
    $iterm disconnect
    $iterm connect [dict get $chains [$net getName]]
    incr moved
}
if {!$moved} {
    error "no $::env(DELAY_INSTANCES)/$::env(DELAY_TERM) to delay"
}
puts "delayed $moved pins behind [dict size $chains] chains of $::env(DELAY_CELLS) cells"
write_def $::env(DELAY_DEF)
EOF

failures=0

# refused: the check must fail, and say why in the line given
expect_miss() {
    local name=$1 pattern=$2
    shift 2
    if env "$@" TREE_REPORT="$work/$name.txt" $check > "$work/$name.log" 2>&1; then
        echo "selftest $name: the check passed"
        failures=$((failures + 1))
    elif ! grep -qE "$pattern" "$work/$name.txt" 2>/dev/null; then
        echo "selftest $name: the check failed without the line /$pattern/"
        tail -5 "$work/$name.log"
        failures=$((failures + 1))
    else
        grep -E "$pattern" "$work/$name.txt"
        grep '^misses:' "$work/$name.txt"
        echo "selftest $name: refused, as it must"
    fi
}

delay() {
    local name=$1 instances=$2 term=$3
    DELAY_INSTANCES=$instances DELAY_TERM=$term DELAY_CELLS=2 DELAY_DEF="$work/$name.def" \
        openroad -no_splash -exit "$work/delay_sinks.tcl" > "$work/$name.delay.log" 2>&1 \
        || { echo "selftest $name: no delayed design, see $work/$name.delay.log"; exit 2; }
    grep '^delayed' "$work/$name.delay.log"
}

# one SRAM clock pin late: skew and insertion of clk_core
delay macro_pin dly0.ram clk1
expect_miss macro_pin '^MISS  clk_core skew .* latest dly0\.ram/clk1$' TREE_DEF="$work/macro_pin.def"

# the east pass-through stage late: the stages part
delay east_stage 'passthrough.pt_out_*' CLK
expect_miss east_stage '^MISS  clk_pt stages ' TREE_DEF="$work/east_stage.def"

# a design that isn't there
expect_miss no_design '^MISS  TREE_DEF file .* is there$' TREE_DEF="$work/none.def"

cases=3

# with parasitics: one clock net taken out of the SPEF
if [ -n "${TREE_SPEF:-}" ]; then
    cases=4
    python3 - "$TREE_SPEF" "$work/cut.spef" <<'PY' || { echo "selftest cut_net: no SPEF written"; exit 2; }
import re, sys
text = open(sys.argv[1]).read()
names = dict(re.findall(r'^(\*\d+) (\S+)$', text, re.M))
target = next((key for key, name in names.items() if name.startswith('clknet_')), None)
if target is None:
    sys.exit('no clock net in the name map')
cut, n = re.subn(r'^\*D_NET ' + re.escape(target) + r' .*?^\*END\n', '', text, count=1, flags=re.M | re.S)
if n != 1:
    sys.exit('no D_NET of ' + names[target])
open(sys.argv[2], 'w').write(cut)
print('selftest cut_net: ' + names[target] + ' taken out of the SPEF')
PY
    expect_miss cut_net '^MISS  the SPEF annotates every clock net \([1-9]' TREE_SPEF="$work/cut.spef"
fi

if [ $failures -gt 0 ]; then
    echo "clock tree selftest: $failures of $cases bad inputs not refused"
    exit 1
fi
echo "clock tree selftest: $cases of $cases bad inputs refused"
