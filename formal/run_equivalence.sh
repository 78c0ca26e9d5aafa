#!/usr/bin/env bash
# ============================================================================
# run_equivalence.sh  Prove the surviving response-queue mutant equivalent
# ============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/mutant_equivalence"
limit=600

# --bad inverts entry 6 instead, which the queue does read, and must fail
entry=7
name=proof
tasks="rsp_queue:prove rsp_queue:cover rsp_path:prove rsp_path:cover"
case "${1:-}" in
  "")
    ;;
  --bad)
    entry=6
    name=bad
    tasks="rsp_queue:prove rsp_queue:search"
    ;;
  *)
    echo "usage: run_equivalence.sh [--bad]" >&2
    exit 2
    ;;
esac

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
for tool in sby yosys yosys-smtbmc yices-smt2 python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_equivalence: $tool not found (SymbiYosys, Yosys with read_slang and Yices are needed)" >&2
    echo "0 passed, 1 failed"
    exit 1
  fi
done

cd "$root" || exit 1
mkdir -p "$out" || exit 1

# ----------------------------------------------------------------------------
# Mutant
# ----------------------------------------------------------------------------
mutant="$out/cidr_host_rsp_queue_mutant.sv"
rm -f "$mutant"
if ! python3 formal/equivalence/make_mutant.py --entry "$entry" rtl/host/cidr_host_rsp_queue.sv "$mutant"; then
  echo "FAIL mutant: no copy of the queue with eligible[$entry] inverted"
  echo "0 passed, 1 failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
passed=0
failed=0

# Each failed statement with its source line, and the trace
report_failure() {
  local log=$1
  local file
  local line
  local step

  grep -e 'summary: .*returned' -e 'summary: .*counterexample trace' "$log" | sed 's/^.*summary: /    /'
  grep -e 'summary: .*failed assertion' -e 'summary: .*unreached cover' -e 'ERROR' "$log" |
    while read -r text; do
      if [[ $text =~ at\ ([a-z_]+\.[a-z]+):([0-9]+)\.[0-9.-]+(\ step\ [0-9]+)? ]]; then
        file=${BASH_REMATCH[1]}
        line=${BASH_REMATCH[2]}
        step=${BASH_REMATCH[3]}
        echo "    $(sed -n "${line}s/^ *//p" "formal/equivalence/$file") at $file:$line$step"
      else
        echo "    ${text#*] }"
      fi
    done
}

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
  timeout --kill-after=10 "$limit" sby -f -d "$workdir" "formal/equivalence/$part.sby" "$task" > "$workdir.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(awk 'NR == 1 {print $1}' "$workdir/status" 2>/dev/null)

  # A port resized between the tops and the RTL would weaken the proof unseen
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
    report_failure "$workdir.log"
    failed=$((failed + 1))
  elif [ "$task" = cover ]; then
    echo "PASS $part $task: $(grep -c 'summary: *reached cover statement' "$workdir.log") cover statements reached in $seconds s"
    passed=$((passed + 1))
  else
    echo "PASS $part $task: $(grep -o 'successful proof by k-induction' "$workdir.log" | head -n 1) in $seconds s"
    passed=$((passed + 1))
  fi
}

echo "Mutant: eligible[$entry] inverted in the found chain of the response queue"
for item in $tasks; do
  run_task "${item%%:*}" "${item#*:}"
done

if [ "$name" = bad ] && [ "$failed" -ne 0 ]; then
  echo "The proof fails for eligible[$entry], as it must for an entry the queue reads"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
