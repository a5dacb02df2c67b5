#!/usr/bin/env bash
# Scan shift (flush) simulation of a gate-level netlist in Verilator
# Usage: scripts/scan_flush.sh --level nmb_port --netlist FILE [--out DIR]
#        scripts/scan_flush.sh --level nmb --netlist FILE --port-netlist FILE [--out DIR]
# A netlist given as .odb is first written out as Verilog by OpenROAD.
set -uo pipefail
cd "$(dirname "$0")/.."

level=
netlist=
port_netlist=
out=
compile_limit=${SCAN_FLUSH_BUILD_LIMIT:-3600}
run_limit=${SCAN_FLUSH_RUN_LIMIT:-1800}

while [ $# -gt 0 ]; do
    case $1 in
        --level) level=${2:?--level needs nmb_port or nmb}; shift 2 ;;
        --netlist) netlist=${2:?--netlist needs a file}; shift 2 ;;
        --port-netlist) port_netlist=${2:?--port-netlist needs a file}; shift 2 ;;
        --out) out=${2:?--out needs a folder}; shift 2 ;;
        *) echo "scan flush: unknown option $1"; echo "scan flush: FAIL (bad option)"; exit 2 ;;
    esac
done

fail() {
    echo "scan flush: $1"
    echo "scan flush: FAIL ($2)"
    exit 1
}

case $level in
    nmb_port) chains=7; clocks=core_clk,fab_clk,test_clk ;;
    nmb) chains=59; clocks=test_clk
         [ -n "$port_netlist" ] || fail "the top needs --port-netlist" "missing input" ;;
    *) fail "--level must be nmb_port or nmb" "bad option" ;;
esac
[ -n "$netlist" ] || fail "no --netlist given" "missing input"
for file in "$netlist" ${port_netlist:+"$port_netlist"}; do
    [ -f "$file" ] || fail "no netlist $file" "missing input"
done
out=${out:-build/scan_flush/$level}

# Tools
for tool in python3 yosys verilator timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found" "missing tool"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set" "missing input"
liberty_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
[ -d "$liberty_dir" ] || fail "no Liberty folder $liberty_dir" "missing input"

mkdir -p "$out"
rm -rf "$out/obj"
rm -f "$out"/{cells.v,cells.log,icg_cells.v,scan_flush_chains.svh,scan_flush_dut.svh,chains.txt,trace.log,compile.log,sim.log}

# Netlists
# A database is first written out as Verilog, without the cells that have no
# logic.
netlists=()
add_netlist() {
    local input=$1 name=$2
    if [[ $input == *.odb ]]; then
        command -v openroad >/dev/null || fail "openroad not found" "missing tool"
        SCAN_FLUSH_ODB=$input SCAN_FLUSH_NETLIST=$out/$name.v \
            timeout 600 openroad -threads 1 -exit -no_init scripts/scan_flush_netlist.tcl >"$out/$name.netlist.log" 2>&1 \
            || fail "openroad could not write $out/$name.v, see $out/$name.netlist.log" "missing input"
        input=$out/$name.v
    fi
    echo "scan flush: netlist $input"
    netlists+=("$input")
}
add_netlist "$netlist" "$level"
[ "$level" = nmb ] && add_netlist "$port_netlist" nmb_port

# Cell models
# yosys builds behavioural models from the typical Liberty files of the three
# threshold voltages the flow uses. It leaves the clock gates out, so
# scan_trace.py writes those.
liberty=()
for group in AO OA INVBUF SIMPLE SEQ; do
    for vt in LVT RVT SLVT; do
        files=("$liberty_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*)
        [ ${#files[@]} -eq 1 ] && [ -f "${files[0]}" ] || fail "expected one ${group} ${vt} typical Liberty file in $liberty_dir" "missing input"
        liberty+=("${files[0]}")
    done
done
read_commands=$(printf 'read_liberty -ignore_miss_func %s; ' "${liberty[@]}")
timeout 600 yosys -q -l "$out/cells.log" -p "$read_commands write_verilog -noattr $out/cells.v" >/dev/null 2>&1 \
    || fail "yosys could not read the Liberty files, see $out/cells.log" "cell models"

# Chains
netlist_options=()
for file in "${netlists[@]}"; do
    netlist_options+=(--netlist "$file")
done
python3 scripts/scan_trace.py --top "$level" "${netlist_options[@]}" \
    --cells "$out/cells.v" --model tb/fakeram_256x64.sv \
    --chains $chains --clocks $clocks --out "$out" | tee "$out/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || exit 1

# Build
timeout $compile_limit verilator --binary --timing -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style --top-module scan_flush_tb --Mdir "$out/obj" -I"$out" \
    "$out/cells.v" "$out/icg_cells.v" tb/fakeram_256x64.sv "${netlists[@]}" tb/scan_flush_tb.sv \
    >"$out/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "verilator timed out after $compile_limit s" "compile time-out"
if [ $status -ne 0 ]; then
    grep '%Error' "$out/compile.log" | head -20
    fail "verilator exited with $status, see $out/compile.log" "compile error"
fi
echo "scan flush: built, $(grep -c '^%Warning' "$out/compile.log") warnings from verilator"

# Shift
timeout $run_limit "$out/obj/Vscan_flush_tb" >"$out/sim.log" 2>&1
status=$?
grep '^scan flush: ' "$out/sim.log" | grep -v '^scan flush: PASS\|^scan flush: FAIL'
[ $status -eq 124 ] && fail "simulation timed out after $run_limit s" "simulation time-out"
[ $status -ne 0 ] && { tail -5 "$out/sim.log"; fail "simulation exited with $status, see $out/sim.log" "simulation error"; }

closing=$(grep '^scan flush: PASS\|^scan flush: FAIL' "$out/sim.log")
case $closing in
    "scan flush: PASS ("*) echo "$closing"; exit 0 ;;
    "scan flush: FAIL ("*) echo "$closing"; exit 1 ;;
    *) tail -5 "$out/sim.log"; fail "no result line in $out/sim.log" "simulation ended early" ;;
esac
