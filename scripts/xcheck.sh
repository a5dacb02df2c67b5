#!/usr/bin/env bash
# Four-state reset simulation of nmb in Icarus Verilog
# Usage: scripts/xcheck.sh [--rtl DIR] [--out DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
out=build/xcheck
limit=60

while [ $# -gt 0 ]; do
    case $1 in
        --rtl) rtl=${2:?--rtl needs a folder}; shift 2 ;;
        --out) out=${2:?--out needs a folder}; shift 2 ;;
        *) echo "xcheck: unknown option $1"; echo "xcheck: FAIL (bad option)"; exit 2 ;;
    esac
done

fail() {
    echo "xcheck: $1"
    echo "xcheck: FAIL ($2)"
    exit 1
}

# Tools
for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found" "missing tool"
done

# Icarus 12 never leaves time 0 on this RTL, so ask for 13 or later.
for tool in iverilog vvp; do
    major=$($tool -V 2>&1 | sed -n 's/^Icarus Verilog .*version \([0-9][0-9]*\)\..*/\1/p' | head -1)
    [ "${major:-0}" -ge 13 ] || fail "$tool is version ${major:-unknown}, Icarus Verilog 13 or later is needed" "missing tool"
done

# Sources
# design.json lists the RTL under rtl/, and --rtl swaps in another folder.
[ -d "$rtl" ] || fail "no RTL folder $rtl" "missing input"
rtl_files=$(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)
' "$rtl") || fail "cannot read the file list in design.json" "missing input"

sources=($rtl_files tb/fakeram_256x64.sv tb/icg_model.sv tb/xcheck_tb.sv)
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "missing source $file" "missing input"
done

mkdir -p "$out"
rm -f "$out/xcheck.vvp" "$out/compile.log" "$out/sim.log"
echo "xcheck: RTL from $rtl, ${#sources[@]} files, logs in $out"

# Compile
# Icarus cannot make an always_comb sensitive to part of a vector and
# falls back to the whole vector. That only costs run time, so this one
# message is allowed and any other "sorry" stops the check.
timeout $limit iverilog -g2012 -s xcheck_tb -o "$out/xcheck.vvp" "${sources[@]}" >"$out/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "iverilog timed out after $limit s" "compile time-out"
if [ $status -ne 0 ]; then
    grep -v 'constant selects in always_\* processes' "$out/compile.log" | head -20
    fail "iverilog exited with $status, see $out/compile.log" "compile error"
fi
unsupported=$(grep -i 'sorry' "$out/compile.log" | grep -v 'constant selects in always_\* processes')
if [ -n "$unsupported" ]; then
    echo "$unsupported" | head -20
    fail "iverilog does not support a construct above" "unsupported construct"
fi
allowed=$(grep -c 'constant selects in always_\* processes' "$out/compile.log")
echo "xcheck: compiled, $allowed whole-vector sensitivity notes from iverilog"

# Simulate
timeout $limit vvp -n "$out/xcheck.vvp" >"$out/sim.log" 2>&1
status=$?
grep '^xcheck: ' "$out/sim.log" | grep -v '^xcheck: PASS$\|^xcheck: FAIL'
[ $status -eq 124 ] && fail "vvp timed out after $limit s" "simulation time-out"
[ $status -ne 0 ] && { tail -5 "$out/sim.log"; fail "vvp exited with $status, see $out/sim.log" "simulation error"; }

closing=$(grep '^xcheck: PASS$\|^xcheck: FAIL' "$out/sim.log")
case $closing in
    "xcheck: PASS") echo "$closing"; exit 0 ;;
    "xcheck: FAIL"*) echo "$closing"; exit 1 ;;
    *) tail -5 "$out/sim.log"; fail "no result line in $out/sim.log" "simulation ended early" ;;
esac
