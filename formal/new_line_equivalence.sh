#!/usr/bin/env bash
# ============================================================================
# new_line_equivalence.sh  Prove a surviving new-line mutant equal to the RTL
# ============================================================================

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
limit=120

usage() {
  echo "usage: new_line_equivalence.sh outstanding|release_queue|wiring MUTATED_FILE [WORK_DIR]" >&2
  echo "       new_line_equivalence.sh --bad" >&2
  exit 2
}

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
for tool in sby yosys yosys-smtbmc yices-smt2 python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "new_line_equivalence: $tool not found (SymbiYosys, Yosys with read_slang and Yices are needed)" >&2
    echo "0 passed, 1 failed"
    exit 1
  fi
done

cd "$root" || exit 1

passed=0
failed=0

# ----------------------------------------------------------------------------
# Setup of one part
# ----------------------------------------------------------------------------
# Writes the proof's sources and proof.sby into the work folder. The mutant
# gets a module name of its own, so it can stand beside the RTL.
prepare() {
  local part=$1
  local mutated=$2
  local work=$3
  local source
  local module
  local files
  local top
  local depth
  local cover_depth
  local clocking

  case "$part" in
    outstanding)
      source=rtl/host/cidr_host_outstanding.sv
      module=cidr_host_outstanding
      files="rtl/common/cidr_clock_gate.sv formal/equivalence/icg_model.sv $source"
      files="$files formal/new_line/outstanding_pair.sv"
      top=outstanding_miter
      depth=12
      cover_depth=16
      clocking="multiclock on"
      ;;
    release_queue)
      source=rtl/top/cidr_release_merge_queue.sv
      module=cidr_release_merge_queue
      files="rtl/common/cidr_clock_gate.sv formal/equivalence/icg_model.sv $source"
      files="$files formal/new_line/release_queue_pair.sv"
      top=release_queue_miter
      depth=8
      cover_depth=20
      clocking="multiclock on"
      ;;
    wiring)
      source=rtl/top/cidr.sv
      files="rtl/top/cidr_port_ctrl.sv"
      top=wiring_miter
      depth=4
      cover_depth=6
      clocking=""
      ;;
    *)
      usage
      ;;
  esac

  rm -rf "$work"
  mkdir -p "$work/sources" || return 1
  if [ ! -f "$mutated" ]; then
    echo "FAIL $part: no mutated copy at $mutated"
    return 1
  fi
  if cmp -s "$mutated" "$source"; then
    echo "FAIL $part: $mutated equals $source, so there is no mutant to prove"
    return 1
  fi

  # A rewired consumer of the top is proven on the port control alone
  if [ "$part" = wiring ]; then
    if ! python3 formal/new_line/make_wiring_check.py "$source" "$mutated" rtl/top/cidr_port_ctrl.sv \
           "$work/sources/wiring_check.sv"; then
      echo "FAIL $part: the mutant is not a single rewired consumer of the port control"
      return 1
    fi
  else
    sed "s/^module $module\$/module ${module}_mutant/" "$mutated" > "$work/sources/${module}_mutant.sv"
    if [ "$(grep -c "^module ${module}_mutant\$" "$work/sources/${module}_mutant.sv")" -ne 1 ]; then
      echo "FAIL $part: 'module $module' not found once in $mutated"
      return 1
    fi
  fi

  cp rtl/common/cidr_pkg.sv $files "formal/new_line/$top.v" "$work/sources/" || return 1

  {
    echo "[tasks]"
    echo "prove"
    echo "cover"
    echo ""
    echo "[options]"
    echo "prove: mode prove"
    echo "prove: depth $depth"
    echo "cover: mode cover"
    echo "cover: depth $cover_depth"
    [ -n "$clocking" ] && echo "$clocking"
    echo ""
    echo "[engines]"
    echo "smtbmc yices"
    echo ""
    echo "[script]"
    echo "read_verilog -formal $top.v"
    echo "read_slang --ignore-assertions cidr_pkg.sv $(cd "$work/sources" && ls *.sv | grep -vx cidr_pkg.sv | tr '\n' ' ')"
    echo "hierarchy -check -top $top"
    echo "prep -top $top"
    echo ""
    echo "[files]"
    ls "$work/sources/"*
  } > "$work/proof.sby"
}

# ----------------------------------------------------------------------------
# One task
# ----------------------------------------------------------------------------
# Only a PASS status with exit code 0 counts. FAIL, UNKNOWN, ERROR, a missing
# status file and the time limit all fail.
run_task() {
  local part=$1
  local work=$2
  local task=$3
  local workdir="$work/$task"
  local start
  local status
  local seconds
  local verdict
  local warnings

  start=$(date +%s)
  timeout --kill-after=10 "$limit" sby -f -d "$workdir" "$work/proof.sby" "$task" > "$workdir.log" 2>&1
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

# ----------------------------------------------------------------------------
# Non-equivalent mutants
# ----------------------------------------------------------------------------
# --bad proves three mutants that differ from the RTL, and each proof must
# fail: outstanding bits that keep their value through reset, a release
# entry written at the read row, and device 0 lane 1 left open in BIST
if [ "${1:-}" = --bad ]; then
  [ $# -eq 1 ] || usage
  out="$root/build/new_line_equivalence/bad"
  mkdir -p "$out" || exit 1

  sed 's/(issue_here || test_here || !rst_n)/(issue_here || test_here)/' \
    rtl/host/cidr_host_outstanding.sv > "$out/outstanding.sv"
  sed 's/((column_write\[c\] && write_row\[c\]\[r\]) || !rst_n)/((column_write[c] \&\& read_row[c][r]) || !rst_n)/' \
    rtl/top/cidr_release_merge_queue.sv > "$out/release_queue.sv"
  sed 's/\.ports_closed   (ports_closed_ingress\[0\]\[1\]),/.ports_closed   (1'"'"'b0),/' \
    rtl/top/cidr.sv > "$out/wiring.sv"

  refused=0
  for part in outstanding release_queue wiring; do
    before=$failed
    if prepare "$part" "$out/$part.sv" "$out/$part"; then
      run_task "$part" "$out/$part" prove
    else
      failed=$((failed + 1))
    fi
    if [ "$failed" -eq "$before" ]; then
      echo "FAIL $part: the proof passed a mutant that differs from the RTL"
    elif ! grep -qs 'summary: .*failed assertion' "$out/$part/prove.log"; then
      echo "FAIL $part: the proof failed without a counterexample"
    else
      refused=$((refused + 1))
    fi
  done

  echo "$refused of 3 non-equivalent mutants refused with a counterexample"
  [ "$refused" -eq 3 ]
  exit
fi

# ----------------------------------------------------------------------------
# Proof of one mutant
# ----------------------------------------------------------------------------
[ $# -ge 2 ] && [ $# -le 3 ] || usage
part=$1
mutated=$(realpath "$2")
work=$(realpath -m "${3:-$root/build/new_line_equivalence/$part}")

if ! prepare "$part" "$mutated" "$work"; then
  echo "0 passed, 1 failed"
  exit 1
fi
for task in prove cover; do
  run_task "$part" "$work" "$task"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
