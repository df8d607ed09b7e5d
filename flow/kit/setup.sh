#!/usr/bin/env bash
# ==========================================================================
# setup.sh
# Assembles the kit views that the design reads
# ==========================================================================
set -euo pipefail

# Usage: flow/kit/setup.sh OUT_DIR
out=${1:-build/kit}
kit=${PDK_ROOT:?PDK_ROOT must point at the process kits}/ihp-sg13g2/libs.ref
platform=${FLOW_HOME:?FLOW_HOME must point at the stock flow}/platforms/ihp-sg13g2
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C"

# Memories of the current release used by hb_part and hb_top
macros="RM_IHPSG13_1P_1024x32_c2_bm_bist
RM_IHPSG13_2P_512x32_c2_bm_bist
RM_IHPSG13_2P_256x32_c2_bm_bist"

# Withdrawn from the release. Its views are never assembled, so any instance
# of it stops synthesis and layout at read.
withdrawn="RM_IHPSG13_2P_1024x32_c2_bm_bist"

for macro in $macros; do
  for gone in $withdrawn; do
    if [ "$macro" = "$gone" ]; then
      echo "setup.sh: $macro is withdrawn from the memory release" >&2
      exit 1
    fi
  done
done

rm -rf "$out.tmp"
mkdir -p "$out.tmp/lef" "$out.tmp/lib" "$out.tmp/gds" "$out.tmp/verilog"

# Technology and standard cells. The LEFs and Liberty are the stock
# platform's, which the layout flow and sign-off read. The kit's own LEFs
# differ (TopMetal1 pitch, the generated via rules), so a DEF of the flow
# does not read back with them, and its later Liberty release (0.1.4 against
# 0.1.3) timed the block's inputs up to 0.4 ns apart from sign-off.
cp "$platform/lef/sg13g2_tech.lef" "$out.tmp/lef/"
cp "$platform/lef/sg13g2_stdcell.lef" "$out.tmp/lef/"
cp "$kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds" "$out.tmp/gds/"
for lib in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
  cp "$platform/lib/sg13g2_stdcell_$lib.lib" "$out.tmp/lib/"
done

# Memory macros
for macro in $macros; do
  cp "$kit/sg13g2_sram/lef/$macro.lef" "$out.tmp/lef/"
  cp "$kit/sg13g2_sram/gds/$macro.gds" "$out.tmp/gds/"
  cp "$kit/sg13g2_sram/verilog/$macro.v" "$out.tmp/verilog/"
  for corner in $corners; do
    cp "$kit/sg13g2_sram/lib/${macro}_$corner.lib" "$out.tmp/lib/"
  done
done
cp "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$out.tmp/verilog/"
cp "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$out.tmp/verilog/"

# Refuse a kit view of a withdrawn macro that slipped in
for gone in $withdrawn; do
  if ls "$out.tmp"/*/"$gone"* >/dev/null 2>&1; then
    echo "setup.sh: views of $gone found in $out" >&2
    exit 1
  fi
done

rm -rf "$out"
mv "$out.tmp" "$out"
echo "setup.sh: $(ls "$out"/lef | wc -l) LEF, $(ls "$out"/lib | wc -l) Liberty, $(ls "$out"/gds | wc -l) GDS in $out"
