#!/usr/bin/env bash
# ==========================================================================
# four_state.sh
# Four-state RTL run for unknown outputs after reset
# ==========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: four_state.sh part|top [--inject-x | --selftest]"
level=${1:-}
shift || true
inject=""
selftest=""
while [ $# -gt 0 ]; do
  case $1 in
    --inject-x) inject=1; shift ;;
    --selftest) selftest=1; shift ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

case $level in
  part) design=hb_part ;;
  top)  design=hb_top ;;
  *) echo "$usage" >&2; exit 2 ;;
esac

bench=${level}_four_state_tb
out_dir=build/checks/four_state/$design${inject:+_inject_x}
timeout_s=${CHECK_TIMEOUT:-600}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
started=$(date +%s)

fail() {
  echo "FOUR-STATE FAIL $design: $1"
  exit 1
}

# --------------------------------------------------------------------------
# Self-test
# --------------------------------------------------------------------------

# The check must fail when the bench forces an unknown onto a control path.
if [ -n "$selftest" ]; then
  log=build/checks/four_state/${design}_selftest.log
  mkdir -p build/checks/four_state
  "$0" "$level" --inject-x > "$log" 2>&1
  status=$?
  cat "$log"
  last=$(tail -n 1 "$log")
  if [ "$status" -ne 0 ] && [[ $last == "FOUR-STATE FAIL"* ]] && \
     grep -q " is unknown " "${out_dir}_inject_x/sim.log"; then
    echo "FOUR-STATE SELFTEST PASS $design: the forced unknown fails the check"
    exit 0
  fi
  echo "FOUR-STATE SELFTEST FAIL $design: the forced unknown was not caught (status $status)"
  exit 1
fi

rm -rf "$out_dir"
mkdir -p "$out_dir" || fail "cannot make $out_dir"
[ -n "${SIM_RUN:-}" ] || fail "no simulator command (SIM_RUN is not set)"

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

rtl=${RTL_DIR:-rtl}
sources=("$rtl"/common/*.sv "$rtl"/part/*.sv)
[ "$level" = top ] && sources+=("$rtl"/top/*.sv)
for source in "${sources[@]}" "tests/four_state/$bench.sv"; do
  [ -s "$source" ] || fail "missing source $source"
done

{
  echo "+define+FUNCTIONAL"
  [ -n "$inject" ] && echo "+define+INJECT_X"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  for memory in $(grep -oh 'RM_IHPSG13_\w*' "${sources[@]}" | sort -u); do
    echo "$kit/sg13g2_sram/verilog/$memory.v"
  done
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  printf '%s\n' "${sources[@]}"
  echo "tests/four_state/$bench.sv"
} > "$out_dir/sources.f"

# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

timeout "$timeout_s" "$SIM_RUN" rtl "$bench" "$out_dir/sources.f" > "$out_dir/sim.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - started ))
grep -E "^ *[0-9]+: .* is unknown|^$bench:" "$out_dir/sim.log"

[ "$status" -ne 124 ] || fail "simulation timed out after $timeout_s s"
if ! grep -q "^$bench: PASS" "$out_dir/sim.log"; then
  grep -q "^$bench: FAIL" "$out_dir/sim.log" \
    || fail "simulation ended early with status $status (see $out_dir/sim.log)"
  fail "$(grep -oP "^$bench: FAIL \K.*" "$out_dir/sim.log"), $elapsed s"
fi
[ "$status" -eq 0 ] || fail "simulator exit status $status (see $out_dir/sim.log)"

echo "FOUR-STATE PASS $design no unknown outputs after reset, $elapsed s"
