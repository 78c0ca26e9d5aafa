#!/usr/bin/env bash
# ============================================================================
# run_models.sh  Model-check the Murphi protocol models with Rumur
# ============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
models="cidr_messages cidr_pipeline"
out="$root/build/model"
threads=8
limit=300

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

for tool in rumur cc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "run_models: $tool not found (Rumur comes from the Debian package rumur)" >&2
        exit 1
    fi
done

mkdir -p "$out" || exit 1

# ----------------------------------------------------------------------------
# Generate, compile and check each model
# ----------------------------------------------------------------------------

failed=0
for model in $models; do
    source="$root/formal/murphi/$model.m"
    log="$out/$model.log"

    if ! rumur --threads "$threads" --pack-state off --output "$out/$model.c" "$source"; then
        echo "FAIL $model: rumur could not generate the checker" >&2
        failed=1
        continue
    fi

    if ! cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread; then
        echo "FAIL $model: the checker does not compile" >&2
        failed=1
        continue
    fi

    start=$(date +%s)
    timeout "$limit" "$out/$model" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -E 'states, .* rules fired' "$log" | tail -n 1 | awk '{print $1}')

    # The verdict line is required as well, so a truncated run cannot pass.
    if [ "$status" -eq 124 ]; then
        echo "FAIL $model: no verdict within $limit s (log $log)" >&2
        failed=1
    elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log"; then
        echo "FAIL $model: exit status $status after $seconds s (log $log)" >&2
        grep -A 2 'error trace for' "$log" | tail -n 1 >&2
        failed=1
    else
        echo "PASS $model: $states states in $seconds s"
    fi
done

exit "$failed"
