#!/usr/bin/env bash
# ============================================================================
# run_bist_hold.sh  Build and run the BIST hold testbench
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# A file list, one path a line, replaces the design sources and names the
# build folder
if [ $# -gt 0 ]; then
  if [ ! -f "$1" ]; then
    echo "no file list $1"
    exit 1
  fi
  mapfile -t design < "$1"
  name=$(basename "$1")
  name=${name%.*}
else
  design=(rtl/common/cidr_pkg.sv)
  for file in rtl/host/*_pkg.sv rtl/top/*_pkg.sv rtl/common/*.sv rtl/host/*.sv rtl/top/*.sv; do
    [ -f "$file" ] || continue
    case " ${design[*]} " in
      *" $file "*) ;;
      *) design+=("$file") ;;
    esac
  done
  design+=(sim/fakeregfile_128x64.sv)
  name=rtl
fi
bench=(tests/bench/cidr_bist_hold_tb.sv)

build=$root/build/bist_hold/$name
object=$build/verilator
mkdir -p "$build"

# Behavioural clock gate for the kit cell behind cidr_clock_gate
cat > "$build/icg_model.sv" <<'EOF'
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latch;
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latch;
endmodule
EOF

printf '%s\n' "$build/icg_model.sv" "${design[@]}" "${bench[@]}" > "$build/files.f"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
echo "building in $object"
start=$(date +%s%N)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
       --top-module cidr_bist_hold_tb -Mdir "$object" -o cidr_bist_hold_tb -j 4 \
       "$build/icg_model.sv" "${design[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "build failed"
  exit 1
fi
milliseconds=$((($(date +%s%N) - start) / 1000000))
printf 'build %d.%03d s\n' $((milliseconds / 1000)) $((milliseconds % 1000))

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
log=$build/run.log
start=$(date +%s%N)
timeout 60 "$object/cidr_bist_hold_tb" +period_ns=0.889 > "$log" 2>&1
status=$?
milliseconds=$((($(date +%s%N) - start) / 1000000))
cat "$log"
printf 'run %d.%03d s\n' $((milliseconds / 1000)) $((milliseconds % 1000))

last=$(grep -v '^[[:space:]]*$' "$log" | grep -v '^- ' | tail -1)
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] &&
   ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
  echo "bist_hold PASS"
  exit 0
fi
echo "bist_hold FAIL"
exit 1
