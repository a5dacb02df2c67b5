#!/usr/bin/env bash
# Bank grant check: every bench run of design.json with nmb_grant_tb around the bench
# Usage: scripts/grant_check.sh [--rtl DIR] [--out DIR] [--jobs N]
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
out=build/grant_check
jobs=2
build_limit=900
run_limit=120

while [ $# -gt 0 ]; do
    case $1 in
        --rtl) rtl=${2:?--rtl needs a folder}; shift 2 ;;
        --out) out=${2:?--out needs a folder}; shift 2 ;;
        --jobs) jobs=${2:?--jobs needs a count}; shift 2 ;;
        *) echo "grant check: unknown option $1"; echo "grant check: FAIL (bad option)"; exit 2 ;;
    esac
done

fail() {
    echo "grant check: $1"
    echo "grant check: FAIL ($2)"
    exit 1
}

# Tools
for tool in verilator make python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found" "missing tool"
done

# Sources and runs
# design.json lists the RTL under rtl/, and --rtl swaps in another folder.
[ -d "$rtl" ] || fail "no RTL folder $rtl" "missing input"
listing=$(python3 -c '
import json, sys
design = json.load(open("design.json"))
for name in design["files"]:
    print("rtl " + (sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name))
for name in design["bench"]["files"]:
    print("bench " + name)
for entry in design["bench"]["plusargs"]:
    print("run " + entry)
print("period %g" % design["clocks"][0]["period_ns"])
' "$rtl") || fail "cannot read design.json" "missing input"

rtl_files=()
bench_files=()
runs=()
period=
while read -r kind value; do
    case $kind in
        rtl) rtl_files+=("$value") ;;
        bench) bench_files+=("$value") ;;
        run) runs+=("$value") ;;
        period) period=$value ;;
    esac
done <<<"$listing"
[ ${#runs[@]} -gt 0 ] || fail "design.json lists no bench runs" "missing input"
[ -n "$period" ] || fail "design.json gives no core_clk period" "missing input"

sources=("${rtl_files[@]}" tb/fakeram_256x64.sv tb/icg_model.sv "${bench_files[@]}" tb/nmb_grant_tb.sv)
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "missing source $file" "missing input"
done

mkdir -p "$out"
rm -rf "$out/obj" "$out"/*.log
echo "grant check: RTL from $rtl, ${#sources[@]} files, ${#runs[@]} runs, logs in $out"

# Build
includes=()
for folder in tb "$rtl"/common "$rtl"/port "$rtl"/top; do
    includes+=("-I$folder")
done
timeout $build_limit verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    -j "$jobs" --Mdir "$out/obj" --top-module nmb_grant_tb -o grant_bench "${includes[@]}" "${sources[@]}" \
    >"$out/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the build timed out after $build_limit s" "build time-out"
if [ $status -ne 0 ] || [ ! -x "$out/obj/grant_bench" ]; then
    grep '%Error' "$out/build.log" | head -20
    fail "verilator exited with $status, see $out/build.log" "build error"
fi

# Runs
# A run passes when it prints BENCH PASS and the monitor's summary, with no
# bench or monitor error, crash or time-out.
failed=0
for entry in "${runs[@]}"; do
    name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
    log="$out/run.$name.log"
    read -r -a plusargs <<<"$entry"
    timeout $run_limit "$out/obj/grant_bench" +verilator+seed+1 "${plusargs[@]}" "+period_ns=$period" >"$log" 2>&1
    status=$?
    summary=$(grep -m1 '^grant check: [0-9]* cycles' "$log")
    verdict=PASS
    if [ $status -eq 124 ]; then
        verdict="FAIL (time-out after $run_limit s)"
    elif [ $status -ne 0 ]; then
        verdict="FAIL (exit status $status)"
    elif grep -q 'BENCH FAIL\|%Error\|^ERROR' "$log"; then
        verdict="FAIL ($(grep -m1 'BENCH FAIL\|%Error\|^ERROR' "$log"))"
    elif ! grep -q '^BENCH PASS$' "$log"; then
        verdict="FAIL (no BENCH PASS line)"
    elif [ -z "$summary" ]; then
        verdict="FAIL (no monitor summary)"
    fi
    echo "grant check: $name: $verdict; ${summary#grant check: }"
    [ "$verdict" = PASS ] || failed=$((failed + 1))
done

if [ $failed -ne 0 ]; then
    echo "grant check: FAIL ($failed of ${#runs[@]} runs)"
    exit 1
fi
echo "grant check: PASS (${#runs[@]} runs)"
