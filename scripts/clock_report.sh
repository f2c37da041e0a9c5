#!/usr/bin/env bash
# ============================================================================
# clock_report.sh  Clock insertion delay and skew at both corners
# ============================================================================

set -uo pipefail

usage() {
  echo "usage: clock_report.sh [-o FOLDER] das_group DATABASE [SPEF_SLOW SPEF_FAST]" >&2
  echo "       clock_report.sh [-o FOLDER] das_top DATABASE PARTITION_REPORT [SPEF_SLOW SPEF_FAST]" >&2
  echo "DATABASE is an .odb after clock tree synthesis, PARTITION_REPORT the" >&2
  echo "partition's clock_report.txt. Without SPEF the wires are estimated." >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
output=""
if [[ ${1:-} == -o ]]; then
  output=$2
  shift 2
fi
level=${1:-}
database=${2:-}
partition=""
if [[ $level == das_top ]]; then
  partition=${3:-}
  shift 3 2>/dev/null || shift $#
else
  shift 2 2>/dev/null || shift $#
fi
spef_slow=${1:-}
spef_fast=${2:-}

if [[ $level != das_group && $level != das_top ]] || [[ -z $database ]]; then
  usage
fi
for file in "$database" $partition $spef_slow $spef_fast; do
  if [[ ! -s $file ]]; then
    echo "clock_report: FAIL, cannot read $file"
    exit 1
  fi
done
if [[ $level == das_top && -z $partition ]]; then
  echo "clock_report: FAIL, das_top needs the partition's clock report"
  exit 1
fi

output=${output:-$root/build/checks/clock_$level}
mkdir -p "$output"
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
views=${GROUP_VIEWS:-$root/build/das_group/views}
memory=RM_IHPSG13_1P_512x64_c2_bm_bist

# ----------------------------------------------------------------------------
# One session a corner
# ----------------------------------------------------------------------------

status=0
for corner in slow fast; do
  case $corner in
    slow) cells=sg13g2_stdcell_slow_1p08V_125C; macro=${memory}_slow_1p08V_125C; spef=$spef_slow ;;
    fast) cells=sg13g2_stdcell_fast_1p32V_m40C; macro=${memory}_fast_1p32V_m55C; spef=$spef_fast ;;
  esac
  liberty="$kit/lib/$cells.lib $kit/lib/$macro.lib"
  if [[ $level == das_top ]]; then
    liberty+=" $views/das_group_$corner.lib"
  fi
  for library in $liberty; do
    if [[ ! -s $library ]]; then
      echo "clock_report: FAIL, cannot read $library"
      exit 1
    fi
  done

  rm -f "$output/clock_$corner.txt" "$output/clock_report.txt"
  CLOCK_DATABASE=$(realpath "$database") CLOCK_CORNER=$corner CLOCK_LIBERTY="$liberty" \
  CLOCK_SDC="$root/constraints/${level}_func.sdc" CLOCK_SPEF=$spef \
  CLOCK_PARTITION=$partition CLOCK_OUTPUT=$output/clock_$corner.txt PLATFORM_DIR=$kit \
    openroad -no_init -no_splash -threads 4 -exit "$root/scripts/clock_report.tcl" \
    > "$output/clock_$corner.log" 2>&1
  if [[ $? -ne 0 || ! -s $output/clock_$corner.txt ]]; then
    grep -E 'clock_report|Error' "$output/clock_$corner.log" | tail -5
    echo "clock_report: FAIL at the $corner corner (see $output/clock_$corner.log)"
    status=1
  fi
done

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

if [[ $status -eq 0 ]]; then
  {
    echo "Clock arrival at the clock pins of $level, in ns, midway between early and late."
    echo "Skew is the spread of the arrivals within a class."
    echo
    cat "$output/clock_slow.txt"
    echo
    cat "$output/clock_fast.txt"
  } > "$output/clock_report.txt"
  cat "$output/clock_report.txt"
fi
exit $status
