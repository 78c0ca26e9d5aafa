#!/usr/bin/env bash
# ============================================================================
# ports_closed_equivalence.sh  Prove the ports_closed copies equal the original
# ============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/ports_closed_equivalence"
limit=120

# --bad resets one copy high, and the proof must then fail
name=proof
tasks="prove cover"
case "${1:-}" in
  "")
    ;;
  --bad)
    name=bad
    tasks="prove"
    ;;
  *)
    echo "usage: ports_closed_equivalence.sh [--bad]" >&2
    exit 2
    ;;
esac

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
for tool in sby yosys yosys-smtbmc yices-smt2 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "ports_closed_equivalence: $tool not found (SymbiYosys, Yosys with read_slang and Yices are needed)" >&2
    echo "0 passed, 1 failed"
    exit 1
  fi
done

cd "$root" || exit 1
mkdir -p "$out" || exit 1

# ----------------------------------------------------------------------------
# Replicated copy
# ----------------------------------------------------------------------------
design="$out/cidr_port_ctrl.sv"
cp rtl/top/cidr_port_ctrl.sv "$design" || exit 1

if [ "$name" = bad ]; then
  sed -i 's/ports_closed_req_xbar <= 1'"'"'b0;/ports_closed_req_xbar <= 1'"'"'b1;/' "$design"
  if cmp -s "$design" rtl/top/cidr_port_ctrl.sv; then
    echo "FAIL bad copy: the reset of ports_closed_req_xbar was not found in the RTL"
    echo "0 passed, 1 failed"
    exit 1
  fi
fi

# ----------------------------------------------------------------------------
# Proof and cover
# ----------------------------------------------------------------------------
passed=0
failed=0

# Only a PASS status with exit code 0 counts. FAIL, UNKNOWN, ERROR, a missing
# status file and the time limit all fail.
for task in $tasks; do
  workdir="$out/${name}_$task"
  start=$(date +%s)
  timeout --kill-after=10 "$limit" sby -f -d "$workdir" formal/ports_closed/ports_closed.sby "$task" > "$workdir.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(awk 'NR == 1 {print $1}' "$workdir/status" 2>/dev/null)
  warnings=$(cat "$workdir"/model/design*.log 2>/dev/null | grep -c '^Warning:')

  if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    echo "FAIL ports_closed $task: no verdict within $limit s (log $workdir.log)"
    failed=$((failed + 1))
  elif [ "$warnings" -ne 0 ]; then
    echo "FAIL ports_closed $task: Yosys warned $warnings times while reading the design (log $workdir/model/design.log)"
    grep -h '^Warning:' "$workdir"/model/design*.log | sort -u | sed 's/^/    /' | head -n 4
    failed=$((failed + 1))
  elif [ "$status" -ne 0 ] || [ "$verdict" != PASS ]; then
    echo "FAIL ports_closed $task: ${verdict:-no status}, exit status $status after $seconds s (log $workdir.log)"
    grep -e 'summary: .*failed assertion' -e 'summary: .*counterexample trace' -e 'ERROR' "$workdir.log" |
      sed 's/^.*summary: /    /' | head -n 4
    failed=$((failed + 1))
  elif [ "$task" = cover ]; then
    echo "PASS ports_closed $task: $(grep -c 'summary: *reached cover statement' "$workdir.log") cover statements reached in $seconds s"
    passed=$((passed + 1))
  else
    echo "PASS ports_closed $task: $(grep -o 'successful proof by k-induction' "$workdir.log" | head -n 1) in $seconds s"
    passed=$((passed + 1))
  fi
done

if [ "$name" = bad ] && [ "$failed" -eq 1 ]; then
  echo "The proof fails on the bad reset, as it must"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
