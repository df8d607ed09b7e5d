#!/usr/bin/env bash
# ==========================================================================
# scan_flush.sh
# Scan shift flush of the layout netlists of one level
# ==========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scan_flush.sh part|top [--cut CHAIN | --selftest CHAIN]"
level=${1:-}
shift || true
cut_chain=""
selftest=""
while [ $# -gt 0 ]; do
  case $1 in
    --cut)      cut_chain=${2:-}; shift 2 ;;
    --selftest) selftest=${2:-}; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

case $level in
  part) design=hb_part ;;
  top)  design=hb_top ;;
  *) echo "$usage" >&2; exit 2 ;;
esac

name=$design${cut_chain:+_cut$cut_chain}${SCAN_TAG:+_$SCAN_TAG}
out_dir=build/checks/scan/$name
scratch=${CHECK_SCRATCH:-build/checks/scratch}/scan/$name
timeout_s=${CHECK_TIMEOUT:-1800}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
started=$(date +%s)

fail() {
  echo "SCAN FAIL $design: $1"
  exit 1
}

# --------------------------------------------------------------------------
# Self-test
# --------------------------------------------------------------------------

# The check must fail on a copy with one link of the chain cut, and the
# simulation itself must see the cut chain fail.
if [ -n "$selftest" ]; then
  log=build/checks/scan/${design}_selftest.log
  mkdir -p build/checks/scan
  "$0" "$level" --cut "$selftest" > "$log" 2>&1
  status=$?
  cat "$log"
  last=$(tail -n 1 "$log")
  if [ "$status" -ne 0 ] && [[ $last == "SCAN FAIL"* ]] && \
     grep -qE "^chain +$selftest +length.*FAIL$" "build/checks/scan/${design}_cut$selftest/sim.log"; then
    echo "SCAN SELFTEST PASS $design: cut chain $selftest fails the check"
    exit 0
  fi
  echo "SCAN SELFTEST FAIL $design: cut chain $selftest was not caught (status $status)"
  exit 1
fi

rm -rf "$out_dir" "$scratch"
mkdir -p "$out_dir" "$scratch" || fail "cannot make $out_dir or $scratch"
[ -n "${SIM_RUN:-}" ] || fail "no simulator command (SIM_RUN is not set)"

# --------------------------------------------------------------------------
# Netlist snapshots
# --------------------------------------------------------------------------

# The layout may be rebuilt while the check runs, so each netlist is copied
# first and only a copy whose source did not change during the copy is used.
snapshot() {
  local source=$1 copy=$2 before after
  [ -s "$source" ] || fail "missing netlist $source"
  before=$(stat -c %Y-%s "$source")
  cp "$source" "$copy" || fail "cannot copy $source"
  after=$(stat -c %Y-%s "$source")
  [ "$before" = "$after" ] || fail "netlist $source changed while it was copied"
  tail -n 5 "$copy" | grep -q endmodule || fail "netlist $source is incomplete"
  echo "netlist $source ($(date -r "$source" '+%F %T'))"
}

part_netlist=${PART_NETLIST:-build/hb_part/final.v}
snapshot "$part_netlist" "$scratch/hb_part.v"
netlists=("$scratch/hb_part.v")
trace_options=(--top hb_part)

if [ "$level" = top ]; then
  top_netlist=${TOP_NETLIST:-}
  if [ -z "$top_netlist" ]; then
    top_netlist=build/hb_top/final.v
    [ -s "$top_netlist" ] || top_netlist=build/hb_top/route.v
  fi
  snapshot "$top_netlist" "$scratch/hb_top.v"
  netlists=("$scratch/hb_top.v" "$scratch/hb_part.v")
  trace_options=(--top hb_top --block hb_part)
fi

# --------------------------------------------------------------------------
# Chain tracing
# --------------------------------------------------------------------------

trace_ok=1
scripts/scan_flush.py trace "${trace_options[@]}" --json "$out_dir/chains.json" \
  --include "$out_dir/scan_chains.svh" "${netlists[@]}" > "$out_dir/trace.log" 2>&1 \
  || trace_ok=0
cat "$out_dir/trace.log"
[ -s "$out_dir/scan_chains.svh" ] || fail "chain tracing did not finish (see $out_dir/trace.log)"

# A cut copy is traced on its own, and simulated against the lengths of the
# intact netlist.
if [ -n "$cut_chain" ]; then
  [ "$trace_ok" = 1 ] || fail "the intact netlist does not trace cleanly"
  scripts/scan_flush.py cut --json "$out_dir/chains.json" --chain "$cut_chain" \
    --output "$out_dir/${netlists[0]##*/}" "${netlists[0]}" || fail "cannot cut chain $cut_chain"
  netlists[0]=$out_dir/${netlists[0]##*/}
  scripts/scan_flush.py trace "${trace_options[@]}" --json "$out_dir/cut_chains.json" \
    --include "$out_dir/cut_chains.svh" "${netlists[@]}" > "$out_dir/cut_trace.log" 2>&1 \
    || trace_ok=0
  grep -v ' ok$' "$out_dir/cut_trace.log"
fi
traced=$(date +%s)

# --------------------------------------------------------------------------
# Shift simulation
# --------------------------------------------------------------------------

{
  echo "+define+FUNCTIONAL"
  [ "$level" = top ] && echo "+define+SCAN_TOP"
  echo "+incdir+$out_dir"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  for memory in $(grep -oh 'RM_IHPSG13_\w*' "${netlists[@]}" | sort -u); do
    echo "$kit/sg13g2_sram/verilog/$memory.v"
  done
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  printf '%s\n' "${netlists[@]}"
  echo "tests/scan/scan_flush_tb.sv"
} > "$out_dir/sources.f"

timeout "$timeout_s" "$SIM_RUN" gate scan_flush_tb "$out_dir/sources.f" > "$out_dir/sim.log" 2>&1
status=$?
finished=$(date +%s)
grep -E '^chain +[0-9]+ +length' "$out_dir/sim.log"

[ "$status" -ne 124 ] || fail "simulation timed out after $timeout_s s"
chains=$(grep -c '^chain .* PASS$' "$out_dir/sim.log")
expected=$(grep -c '^chain .*length' "$out_dir/trace.log")
lengths=$(grep -oP '^chain +\d+ +length +\K\d+' "$out_dir/trace.log" | tr '\n' ' ')
times="trace $((traced - started)) s, simulation $((finished - traced)) s"
if ! grep -q '^scan_flush_tb: PASS' "$out_dir/sim.log"; then
  grep -q '^scan_flush_tb: FAIL' "$out_dir/sim.log" \
    || fail "simulation ended early with status $status (see $out_dir/sim.log)"
  fail "$((expected - chains)) of $expected chains wrong in simulation, $times"
fi
[ "$status" -eq 0 ] || fail "simulator exit status $status (see $out_dir/sim.log)"
[ "$trace_ok" = 1 ] || fail "netlist tracing found broken or unstitched chains"
[ "$chains" = "$expected" ] || fail "$chains chains simulated, $expected traced"

echo "SCAN PASS $design $chains chains, lengths ${lengths% }, $times"
