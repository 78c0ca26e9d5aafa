#!/usr/bin/env bash
# ============================================================================
# gating_equivalence.sh  Prove the gated register banks equal the ungated
# ============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/gating_equivalence"
limit=120

# --bad drops one term from each enable, and both proofs must then fail
name=proof
tasks="outstanding:prove outstanding:cover release_queue:prove release_queue:cover"
case "${1:-}" in
  "")
    ;;
  --bad)
    name=bad
    tasks="outstanding:prove release_queue:prove"
    ;;
  *)
    echo "usage: gating_equivalence.sh [--bad]" >&2
    exit 2
    ;;
esac

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
for tool in sby yosys yosys-smtbmc yices-smt2 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "gating_equivalence: $tool not found (SymbiYosys, Yosys with read_slang and Yices are needed)" >&2
    echo "0 passed, 1 failed"
    exit 1
  fi
done

cd "$root" || exit 1
mkdir -p "$out" || exit 1

# ----------------------------------------------------------------------------
# Gated copies
# ----------------------------------------------------------------------------
outstanding="$out/cidr_host_outstanding.sv"
queue="$out/cidr_release_merge_queue.sv"
cp rtl/host/cidr_host_outstanding.sv "$outstanding" || exit 1
cp rtl/top/cidr_release_merge_queue.sv "$queue" || exit 1

# The bad copies lose the final test of a group and the row of an entry
if [ "$name" = bad ]; then
  sed -i 's/(issue_here || test_here || !rst_n)/(issue_here || !rst_n)/' "$outstanding"
  sed -i 's/((column_write\[c\] && write_row\[c\]\[r\]) || !rst_n)/(column_write[c] || !rst_n)/' "$queue"
  if cmp -s "$outstanding" rtl/host/cidr_host_outstanding.sv || cmp -s "$queue" rtl/top/cidr_release_merge_queue.sv; then
    echo "FAIL bad copies: an enable was not found in the RTL"
    echo "0 passed, 1 failed"
    exit 1
  fi
fi

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
passed=0
failed=0

# Only a PASS status with exit code 0 counts. FAIL, UNKNOWN, ERROR, a missing
# status file and the time limit all fail.
run_task() {
  local part=$1
  local task=$2
  local workdir="$out/${name}_${part}_$task"
  local start
  local status
  local seconds
  local verdict
  local warnings

  start=$(date +%s)
  timeout --kill-after=10 "$limit" sby -f -d "$workdir" "formal/gating/$part.sby" "$task" > "$workdir.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(awk 'NR == 1 {print $1}' "$workdir/status" 2>/dev/null)
  warnings=$(cat "$workdir"/model/design*.log 2>/dev/null | grep -c '^Warning:')

  if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    echo "FAIL $part $task: no verdict within $limit s (log $workdir.log)"
    failed=$((failed + 1))
  elif [ "$warnings" -ne 0 ]; then
    echo "FAIL $part $task: Yosys warned $warnings times while reading the design (log $workdir/model/design.log)"
    grep -h '^Warning:' "$workdir"/model/design*.log | sort -u | sed 's/^/    /' | head -n 4
    failed=$((failed + 1))
  elif [ "$status" -ne 0 ] || [ "$verdict" != PASS ]; then
    echo "FAIL $part $task: ${verdict:-no status}, exit status $status after $seconds s (log $workdir.log)"
    grep -e 'summary: .*failed assertion' -e 'summary: .*counterexample trace' -e 'ERROR' "$workdir.log" |
      sed 's/^.*summary: /    /' | head -n 4
    failed=$((failed + 1))
  elif [ "$task" = cover ]; then
    echo "PASS $part $task: $(grep -c 'summary: *reached cover statement' "$workdir.log") cover statements reached in $seconds s"
    passed=$((passed + 1))
  else
    echo "PASS $part $task: $(grep -o 'successful proof by k-induction' "$workdir.log" | head -n 1) in $seconds s"
    passed=$((passed + 1))
  fi
}

for item in $tasks; do
  run_task "${item%%:*}" "${item#*:}"
done

if [ "$name" = bad ] && [ "$failed" -eq 2 ]; then
  echo "Both proofs fail on the bad enables, as they must"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
