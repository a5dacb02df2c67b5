#!/usr/bin/env bash
# Full sign-off: both levels to GDS, the signoff command on each, then the
# project's own scripts. Every step runs, and the closing line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff_all
mkdir -p "$logs"

steps=(
    "build-nmb_port|make --no-print-directory nmb_port-gds nmb_port-views"
    "signoff-nmb_port|signoff run signoff/nmb_port.toml"
    "build-nmb|make --no-print-directory nmb-gds"
    "signoff-nmb|signoff run signoff/nmb.toml"
    "xcheck|make --no-print-directory xcheck"
    "scan-flush|make --no-print-directory nmb_port-scan-flush nmb-scan-flush"
    "flat-timing|make --no-print-directory -k -j4 FLAT_STAGE=final nmb-flat"
    "lane-skew|make --no-print-directory -k -j4 FLAT_STAGE=final nmb-lane-skew"
    "clock-skew|make --no-print-directory -k -j4 FLAT_STAGE=final nmb-clock-skew"
    "cell-share|make --no-print-directory cell-share"
    "port-buffers|make --no-print-directory abutted-port-buffers"
)

passed=0
failed=0
for step in "${steps[@]}"; do
    name=${step%%|*}
    command=${step#*|}
    echo "signoff: start $name: $command"
    if bash -c "$command" >"$logs/$name.log" 2>&1; then
        status=pass
        passed=$((passed + 1))
    else
        status=FAIL
        failed=$((failed + 1))
    fi
    echo "signoff: $name: $status"
    tail -n 3 "$logs/$name.log"
done

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
