#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh  Flat timing of the top with four partition copies
# ============================================================================

set -uo pipefail

usage() {
  echo "usage: flat_timing.sh [-o FOLDER] [--top-netlist FILE] [--group-netlist FILE]" >&2
  echo "         [--top-spef-slow FILE] [--top-spef-fast FILE]" >&2
  echo "         [--group-spef-slow FILE] [--group-spef-fast FILE]" >&2
  echo "         [--mode NAME=SDC[,SDC...]]... [--no-parasitics]" >&2
  echo "The defaults are sign-off's netlists and parasitics under build/signoff/." >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/signoff
output=$root/build/checks/flat_timing
top_netlist=$out/das_top/layout/final.v
group_netlist=$out/das_group/layout/final.v
top_spef_slow=$out/das_top/parasitics/slow_1p08V_125C.spef
top_spef_fast=$out/das_top/parasitics/fast_1p32V_m40C.spef
group_spef_slow=$out/das_group/parasitics/slow_1p08V_125C.spef
group_spef_fast=$out/das_group/parasitics/fast_1p32V_m40C.spef
parasitics=1
modes=()

while [[ $# -gt 0 ]]; do
  case $1 in
    -o)                output=$2; shift 2 ;;
    --top-netlist)     top_netlist=$2; shift 2 ;;
    --group-netlist)   group_netlist=$2; shift 2 ;;
    --top-spef-slow)   top_spef_slow=$2; shift 2 ;;
    --top-spef-fast)   top_spef_fast=$2; shift 2 ;;
    --group-spef-slow) group_spef_slow=$2; shift 2 ;;
    --group-spef-fast) group_spef_fast=$2; shift 2 ;;
    --mode)            modes+=("$2"); shift 2 ;;
    --no-parasitics)   parasitics=0; shift ;;
    *)                 usage ;;
  esac
done

# Functional and shift mode, each with the scan port budgets after it
if [[ ${#modes[@]} -eq 0 ]]; then
  modes=("func=$root/constraints/das_top_func.sdc,$root/constraints/das_top_scan.sdc"
         "shift=$root/constraints/das_top_shift.sdc,$root/constraints/das_top_scan.sdc")
fi

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib
memory=RM_IHPSG13_1P_512x64_c2_bm_bist
liberty_slow="$kit/sg13g2_stdcell_slow_1p08V_125C.lib $kit/${memory}_slow_1p08V_125C.lib"
liberty_fast="$kit/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/${memory}_fast_1p32V_m55C.lib"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

required=("$top_netlist" "$group_netlist" $liberty_slow $liberty_fast)
if [[ $parasitics -eq 1 ]]; then
  required+=("$top_spef_slow" "$top_spef_fast" "$group_spef_slow" "$group_spef_fast")
fi
for mode in "${modes[@]}"; do
  IFS=, read -ra sdcs <<< "${mode#*=}"
  required+=("${sdcs[@]}")
done

missing=0
for file in "${required[@]}"; do
  if [[ ! -s $file ]]; then
    echo "flat_timing: missing $file"
    missing=1
  fi
done
if [[ $missing -eq 1 ]]; then
  echo "flat_timing: FAIL, inputs missing"
  exit 1
fi

mkdir -p "$output"
rm -f "$output"/summary_*.txt "$output"/crossing_*.txt "$output"/scan_*.txt "$output"/clocks_*.txt \
  "$output"/worst_*.txt "$output"/boundary_*.txt "$output"/parasitics_*.txt

# ----------------------------------------------------------------------------
# One session a mode and corner, two at a time
# ----------------------------------------------------------------------------

sessions=()
for mode in "${modes[@]}"; do
  name=${mode%%=*}
  sdc=$(echo "${mode#*=}" | tr , ' ')
  for corner in slow fast; do
    if [[ $parasitics -eq 1 ]]; then
      eval top_spef=\$top_spef_$corner group_spef=\$group_spef_$corner
    else
      top_spef=""
      group_spef=""
    fi
    eval liberty=\$liberty_$corner
    FLAT_MODE=$name FLAT_CORNER=$corner FLAT_LIBERTY="$liberty" \
    FLAT_NETLISTS="$top_netlist $group_netlist" FLAT_SDC="$sdc" \
    FLAT_TOP_SPEF=$top_spef FLAT_GROUP_SPEF=$group_spef FLAT_OUTPUT=$output \
      sta -no_init -no_splash -exit "$root/scripts/flat_timing.tcl" \
      > "$output/${name}_$corner.log" 2>&1 &
    sessions+=("${name}_$corner")
    if [[ $(jobs -rp | wc -l) -ge 2 ]]; then
      wait -n
    fi
  done
done

wait

# A session has run when it wrote its slack, its crossings, its clocks and,
# with SPEF, the copies' wire.
failed=0
for tag in "${sessions[@]}"; do
  files="summary_$tag clocks_$tag crossing_${tag}_setup crossing_${tag}_hold scan_${tag}_hold"
  if [[ $parasitics -eq 1 ]]; then
    files+=" parasitics_$tag"
  fi
  for file in $files; do
    if [[ ! -s $output/$file.txt ]]; then
      grep '^flat_design' "$output/$tag.log"
      echo "flat_timing: the $tag session failed, no $file.txt (see $output/$tag.log)"
      failed=1
      break
    fi
  done
done

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

{
  if [[ $parasitics -eq 1 ]]; then
    echo "Flat timing of das_top with four das_group copies."
    echo "spef   $top_spef_slow $top_spef_fast"
    echo "       $group_spef_slow $group_spef_fast (each copy)"
  else
    echo "Mechanics check without parasitics. These figures are not a timing result."
  fi
  echo "top    $top_netlist"
  echo "group  $group_netlist"
  echo
  echo "WNS and TNS over every endpoint, and the worst slack of a path across a"
  echo "partition boundary, in ns."
  echo
  printf "%-6s  %-6s  %-5s  %9s  %12s  %9s\n" mode corner check WNS TNS crossing
  for tag in "${sessions[@]}"; do
    cat "$output/summary_$tag.txt" 2>/dev/null
  done
  if [[ $parasitics -eq 1 ]]; then
    echo
    echo "Wire of each copy: the core clock net in pF, the copy's nets with wire"
    echo "capacitance, and its boundary nets without."
    echo
    printf "%-6s  %-6s  %-9s  %9s  %7s  %8s\n" mode corner copy clk_core wired unwired
    for tag in "${sessions[@]}"; do
      cat "$output/parasitics_$tag.txt" 2>/dev/null
    done
  fi
  echo
  echo "Clock arrival at the registers of each level, in ns, midway between early"
  echo "and late. The port delays count from the reference, which the SDC takes"
  echo "as the mean over every register of the flat design."
  echo
  printf "%-6s  %-6s  %-9s  %-9s  %6s  %7s  %7s  %7s\n" mode corner clock level pins min mean max
  for tag in "${sessions[@]}"; do
    cat "$output/clocks_$tag.txt" 2>/dev/null
  done
  for tag in "${sessions[@]}"; do
    if [[ $tag == shift_* ]]; then
      echo
      echo "Worst shift-mode hold paths across a partition boundary, ${tag#shift_} corner"
      echo
      head -11 "$output/crossing_${tag}_hold.txt" 2>/dev/null
      echo
      echo "Worst shift-mode hold paths through the copies' scan pins, ${tag#shift_} corner"
      echo
      head -11 "$output/scan_${tag}_hold.txt" 2>/dev/null
    fi
  done
} > "$output/flat_timing.txt"
cat "$output/flat_timing.txt"

if [[ $failed -eq 0 ]] && awk '$4 < 0 || ($6 != "-" && $6 < 0) { bad = 1 } END { exit !bad }' "$output"/summary_*.txt; then
  failed=1
fi
# A run without parasitics checks the mechanics only, so it never passes.
if [[ $parasitics -eq 0 ]]; then
  echo "flat_timing: FAIL, no parasitics were read (mechanics check only)"
  exit 1
fi
echo "flat_timing: $([[ $failed -eq 0 ]] && echo PASS || echo FAIL)"
exit $failed
