#!/usr/bin/env bash
# ==========================================================================
# load_loss.sh
# Calendar losses of the block under random arrivals at one pulse width
# ==========================================================================
# Runs the block bench's random_load run with every channel at one pulse
# every 65 ticks on average (exponential gaps after a dead time of the width
# plus 3 ticks), one width a run, for each width and seed given, and writes
# the hits delivered and the losses by counter to
# build/checks/load_loss/load_loss.csv. A measurement, not a check: it
# fails only when a run fails or its figures cannot be read.
#
# load_loss.sh [FRAMES] [SEEDS] [WIDTHS]    defaults: 24 "1 2 3" "3 .. 40"
set -uo pipefail
cd "$(dirname "$0")/.."

frames=${1:-24}
seeds=${2:-"1 2 3"}
widths=${3:-$(seq -s ' ' 3 40)}
jobs=${LOAD_JOBS:-4}
out_dir=build/checks/load_loss
timeout_s=${CHECK_TIMEOUT:-1800}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

fail() {
  echo "LOAD-LOSS FAIL: $1"
  exit 1
}

[ -n "${SIM_RUN:-}" ] || fail "no simulator command (SIM_RUN is not set)"
rm -rf "$out_dir"
mkdir -p "$out_dir" || fail "cannot make $out_dir"

sources=(rtl/common/*.sv rtl/part/*.sv rtl/top/*.sv tb/hb_model_pkg.sv tb/hb_top_model_pkg.sv tb/hb_top_tb.sv)
for source in "${sources[@]}"; do
  [ -s "$source" ] || fail "missing source $source"
done
{
  echo "+define+FUNCTIONAL"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  for memory in $(grep -oh 'RM_IHPSG13_\w*' rtl/common/*.sv rtl/part/*.sv rtl/top/*.sv | sort -u); do
    echo "$kit/sg13g2_sram/verilog/$memory.v"
  done
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  printf "$PWD/%s\n" "${sources[@]}"
} > "$out_dir/sources.f"

# One run: width and seed
run_one() {
  local width=$1 seed=$2 dir
  dir=$out_dir/w${width}_s${seed}
  mkdir -p "$dir"
  (cd "$dir" && timeout "$timeout_s" "$OLDPWD/$SIM_RUN" rtl hb_top_tb ../sources.f +test=random_load \
    +load_width="$width" +load_frames="$frames" +seed="$seed" > sim.log 2>&1)
  echo $? > "$dir/status"
}
export -f run_one
export out_dir frames timeout_s SIM_RUN

for width in $widths; do
  for seed in $seeds; do
    echo "$width $seed"
  done
done | xargs -P "$jobs" -n 2 bash -c 'run_one "$0" "$1"'

# Figures of each run
echo "width,seed,delivered,late,ahead,full,lost_ppm" > "$out_dir/load_loss.csv"
for width in $widths; do
  for seed in $seeds; do
    dir=$out_dir/w${width}_s${seed}
    [ "$(cat "$dir/status" 2>/dev/null)" = 0 ] || fail "width $width seed $seed: run failed (see $dir/sim.log)"
    grep -q "^BENCH PASS" "$dir/sim.log" || fail "width $width seed $seed: no BENCH PASS (see $dir/sim.log)"
    line=$(grep -E "^random_load: [0-9]+ hits delivered, [0-9]+ lost, widths $width ticks, $frames frames of load" "$dir/sim.log") \
      || fail "width $width seed $seed: no summary line (see $dir/sim.log)"
    delivered=$(echo "$line" | awk '{print $2}')
    lost=$(echo "$line" | awk '{print $5}')
    read -r late ahead full < <(grep -E "^partition [0-3] lost [0-9]+ late, [0-9]+ ahead, [0-9]+ in full buckets" "$dir/sim.log" |
      awk '{l += $4; a += $6; f += $8} END {print l + 0, a + 0, f + 0}')
    [ $((late + ahead + full)) -eq "$lost" ] \
      || fail "width $width seed $seed: counters give $((late + ahead + full)) losses, the bench saw $lost"
    echo "$width,$seed,$delivered,$late,$ahead,$full,$(( lost * 1000000 / (delivered + lost) ))" >> "$out_dir/load_loss.csv"
  done
done

# Each width: hits over its seeds, and the largest share of each loss in one run
awk -F, 'NR > 1 {
    total = $3 + $4 + $5 + $6
    hits[$1] += total
    if (!($1 in order)) { order[$1] = ++count; width[count] = $1 }
    late = 1e6 * $4 / total; ahead = 1e6 * $5 / total; full = 1e6 * $6 / total
    if (late > max_late[$1]) max_late[$1] = late
    if (ahead > max_ahead[$1]) max_ahead[$1] = ahead
    if (full > max_full[$1]) max_full[$1] = full
  }
  END {
    print "width,hits,late_ppm_max,ahead_ppm_max,full_ppm_max"
    for (i = 1; i <= count; i++) {
      w = width[i]
      printf "%s,%d,%.0f,%.0f,%.0f\n", w, hits[w], max_late[w], max_ahead[w], max_full[w]
    }
  }' "$out_dir/load_loss.csv" > "$out_dir/load_loss_by_width.csv"
cat "$out_dir/load_loss_by_width.csv"
echo "LOAD-LOSS DONE: $(($(wc -l < "$out_dir/load_loss.csv") - 1)) runs, $frames frames of load each"
