#!/usr/bin/env bash
# Runs the CI steps side by side, each with its own log, and prints one closing line.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

steps=(
    "function-nmb|signoff run signoff/nmb.toml --only lock,design,bench,coverage,mutants"
    "function-nmb_port|signoff run signoff/nmb_port.toml --only lock,design,bench,coverage"
    "flow-nmb_port|make --no-print-directory nmb_port-ci"
    "early-nmb|make --no-print-directory nmb-ci"
    "grant-nmb|scripts/grant_check.sh --jobs 2 --out build/ci/grant"
)

# Launch
declare -A pids
for step in "${steps[@]}"; do
    name=${step%%|*}
    command=${step#*|}
    echo "ci: start $name: $command"
    bash -c "$command" >"$logs/$name.log" 2>&1 &
    pids[$name]=$!
done

# Collect
passed=0
failed=0
for step in "${steps[@]}"; do
    name=${step%%|*}
    if wait "${pids[$name]}"; then
        status=pass
        passed=$((passed + 1))
    else
        status=FAIL
        failed=$((failed + 1))
    fi
    echo "ci: ---- $name: $status, last lines of $logs/$name.log"
    tail -n 25 "$logs/$name.log"
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
