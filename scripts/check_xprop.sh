#!/usr/bin/env bash
# Run from the project root as scripts/check_xprop.sh, or with --spoil to force
# a control output to X for one cycle, which must fail.
set -uo pipefail

name=xprop
work=build/checks/xprop
plusargs=()
if [[ ${1:-} == --spoil ]]; then
  work=build/checks/xprop_spoiled
  plusargs=(+spoil)
fi

fail() {
  echo "CHECK FAIL $name: $1"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[[ -f rtl/stc_pkg.sv && -f rtl/stc_core.sv ]] || fail "run from the project root, rtl/ is incomplete"
rm -rf "$work"
mkdir -p "$work"

# BUILD
# The package goes first, and the cell model stands in for the kit's clock gate.
sources=(tests/xprop/stc_xprop_tb.sv tests/xprop/ICGx1_ASAP7_75t_L.sv rtl/stc_pkg.sv)
for file in rtl/*.sv; do
  [[ $file == rtl/stc_pkg.sv ]] || sources+=("$file")
done
timeout 300 iverilog -g2012 -s stc_xprop_tb -o "$work/xprop.vvp" "${sources[@]}" > "$work/build.log" 2>&1 \
  || fail "iverilog failed or timed out (see $work/build.log)"

# RUN
timeout 600 vvp -n "$work/xprop.vvp" "${plusargs[@]}" > "$work/run.log" 2>&1
status=$?
[[ $status -eq 0 ]] || fail "vvp exited with $status (see $work/run.log)"
grep '^XPROP UNKNOWN' "$work/run.log"
error=$(grep -m1 '^XPROP ERROR' "$work/run.log")
[[ -z $error ]] || fail "${error#XPROP ERROR }"

# VERDICT
pattern='^XPROP RESULT cycles=([0-9]+) samples=([0-9]+) unknown=([0-9]+) beats=([0-9]+) results=([0-9]+) prune=([0-9]+)$'
result=$(grep '^XPROP RESULT' "$work/run.log")
[[ $(grep -c '^XPROP RESULT' "$work/run.log") -eq 1 && $result =~ $pattern ]] \
  || fail "no result line (see $work/run.log)"
cycles=${BASH_REMATCH[1]}
samples=${BASH_REMATCH[2]}
unknown=${BASH_REMATCH[3]}
echo "xprop: $cycles clk cycles, $samples samples of 10 control outputs, ${BASH_REMATCH[4]} operand beats," \
  "${BASH_REMATCH[5]} result beats, ${BASH_REMATCH[6]} pruning results"
echo "FIGURE xprop_unknown_samples $unknown"
[[ $samples -gt 0 ]] || fail "nothing was sampled"
[[ $unknown -eq 0 ]] || fail "$unknown of $samples control output samples were X or Z"
echo "CHECK PASS $name"
