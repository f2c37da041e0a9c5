#!/usr/bin/env bash
# ============================================================================
# reset_xcheck.sh  Four-state control-output check after reset
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

build=build/reset_xcheck
mkdir -p "$build/rtl"

# Netlists given as arguments, else the RTL of the design file
if [ $# -gt 0 ]; then
  design=("$@")
  label="netlist $1, $# files"
else
  label="RTL"

  # Icarus cannot parse every concurrent assertion, even when told to ignore them, so they
  # are blanked in copies of the sources. Assertions drive nothing, and line numbers stay.
  design=()
  sources=$(python3 -c 'import json; print(" ".join(json.load(open("designs/das_top.json"))["files"]))')
  for source in $sources; do
    copy=$build/rtl/$(basename "$source")
    python3 - "$source" "$copy" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
pattern = r"^[ \t]*(\w+[ \t]*:[ \t]*)?(assert|assume|cover)[ \t]+property\b.*?\);[ \t]*$"
text = re.sub(pattern, lambda match: "\n" * match.group(0).count("\n"), text, flags=re.M | re.S)
open(sys.argv[2], "w").write(text)
PYTHON
    design+=("$copy")
  done
fi

# Kit models of cells and macros
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$stdcell/sg13g2_stdcell.v"
  "$stdcell/sg13g2_udp.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# Icarus notes once per cell path that it cannot model conditional timing. The check runs
# without delays, so these notes are left out of the log shown.
quiet="sorry: ifnone with an edge-sensitive path"

if ! iverilog -g2012 -gno-assertions -DFUNCTIONAL -s reset_xcheck_tb -o "$build/sim.vvp" \
    tb/reset_xcheck_tb.sv "${design[@]}" "${models[@]}" 2> "$build/compile.log"; then
  grep -v "$quiet" "$build/compile.log" | head -40
  echo "reset_xcheck FAIL ($label): compile error"
  exit 1
fi
grep -v "$quiet" "$build/compile.log" | head -20

vvp -n "$build/sim.vvp" > "$build/sim.log" 2>&1
cat "$build/sim.log"

if grep -q "^XCHECK PASS" "$build/sim.log" && ! grep -q "^XCHECK FAIL" "$build/sim.log"; then
  echo "reset_xcheck PASS ($label)"
  exit 0
fi
echo "reset_xcheck FAIL ($label)"
exit 1
