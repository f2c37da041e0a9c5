#!/usr/bin/env bash
# ============================================================================
# clock_report.sh  Clock insertion delay and skew at both corners
# ============================================================================

set -uo pipefail

usage() {
  echo "usage: clock_report.sh [-o FOLDER] das_group DATABASE [SPEF_SLOW SPEF_FAST]" >&2
  echo "       clock_report.sh [-o FOLDER] das_top DATABASE PARTITION_REPORT [SPEF_SLOW SPEF_FAST]" >&2
  echo "--ideal-port (before the level) reads the constraints without their driving" >&2
  echo "cells, as the timing views do; the top's clock flow reads such a partition report." >&2
  echo "DATABASE is an .odb after clock tree synthesis, PARTITION_REPORT the" >&2
  echo "partition's clock_report.txt. Without SPEF the wires are estimated. At the" >&2
  echo "top, the partitions' registers are timed flat from sign-off's SPEF of both" >&2
  echo "levels (the partition's as its report names it) and the netlist that sign-off" >&2
  echo "wrote beside each, in layout/final.v, so SPEF is needed." >&2
  echo "Figures over the skew budgets of doc/spec.rst fail the report." >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
output=""
ideal_port=0
while [[ ${1:-} == -o || ${1:-} == --ideal-port ]]; do
  if [[ $1 == -o ]]; then
    output=$2
    shift 2
  else
    ideal_port=1
    shift
  fi
done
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
spec=$root/doc/spec.rst

# ----------------------------------------------------------------------------
# Flat inputs of the top
# ----------------------------------------------------------------------------
# The partition's report names its SPEF of each corner.

if [[ $level == das_top ]]; then
  if [[ -z $spef_slow || -z $spef_fast ]]; then
    echo "clock_report: FAIL, das_top needs extracted parasitics for the flat arrivals"
    exit 1
  fi
  group_spef_slow=$(sed -n 's/^corner *slow, parasitics extracted (\(.*\))$/\1/p' "$partition" | head -1)
  group_spef_fast=$(sed -n 's/^corner *fast, parasitics extracted (\(.*\))$/\1/p' "$partition" | head -1)

  # Netlists as extracted
  # Sign-off extracts its own export of each database, whose netlist keeps the
  # antenna diodes that 6_final.v leaves out. Read with 6_final.v, a SPEF net
  # through a diode pin loses its wire: u_group3's clock tap net did, and put
  # that copy's registers 0.085 ns early at the slow corner. Each level is
  # therefore read with the netlist that sign-off wrote beside its SPEF.
  layout_of() {
    echo "$(dirname "$(dirname "$(realpath "$1")")")/layout/final.v"
  }
  top_netlist=$(layout_of "$spef_slow")
  group_netlist=""
  if [[ -n $group_spef_slow ]]; then
    group_netlist=$(layout_of "$group_spef_slow")
  fi
  for file in "$top_netlist" "$group_netlist" "$group_spef_slow" "$group_spef_fast"; do
    if [[ -z $file || ! -s $file ]]; then
      echo "clock_report: FAIL, no flat input '$file' (sign-off's SPEF of each level, with layout/final.v beside its parasitics folder)"
      exit 1
    fi
  done
  if [[ $(layout_of "$spef_fast") != "$top_netlist" || $(layout_of "$group_spef_fast") != "$group_netlist" ]]; then
    echo "clock_report: FAIL, the slow and fast SPEF of a level come from different sign-off runs"
    exit 1
  fi
fi

# ----------------------------------------------------------------------------
# Flat arrivals of the top, both corners side by side
# ----------------------------------------------------------------------------

liberty_of() {
  case $1 in
    slow) echo "$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/lib/${memory}_slow_1p08V_125C.lib" ;;
    fast) echo "$kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/lib/${memory}_fast_1p32V_m55C.lib" ;;
  esac
}

status=0
if [[ $level == das_top ]]; then
  for corner in slow fast; do
    eval top_spef=\$spef_$corner group_spef=\$group_spef_$corner
    rm -f "$output/flat_$corner.txt"
    FLAT_LIBERTY="$(liberty_of $corner)" FLAT_NETLISTS="$top_netlist $group_netlist" \
    FLAT_SDC="$root/constraints/das_top_func.sdc" FLAT_TOP_SPEF=$top_spef FLAT_GROUP_SPEF=$group_spef \
    FLAT_OUTPUT=$output/flat_$corner.txt \
      sta -no_init -no_splash -exit "$root/scripts/clock_levels.tcl" > "$output/flat_$corner.log" 2>&1 &
  done
  wait
  for corner in slow fast; do
    if [[ ! -s $output/flat_$corner.txt ]]; then
      grep -E 'clock_levels|flat_design|Error' "$output/flat_$corner.log" | tail -5
      echo "clock_report: FAIL, no flat arrivals at the $corner corner (see $output/flat_$corner.log)"
      exit 1
    fi
  done
fi

# ----------------------------------------------------------------------------
# One session a corner
# ----------------------------------------------------------------------------

for corner in slow fast; do
  case $corner in
    slow) spef=$spef_slow ;;
    fast) spef=$spef_fast ;;
  esac
  if [[ -n $spef ]]; then
    spef=$(realpath "$spef")
  fi
  liberty=$(liberty_of $corner)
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
  CLOCK_SDC="$root/constraints/${level}_func.sdc" CLOCK_SPEF=$spef CLOCK_LEVEL=$level CLOCK_IDEAL_PORT=$ideal_port \
  CLOCK_FLAT=$output/flat_$corner.txt CLOCK_SPEC=$spec CLOCK_OUTPUT=$output/clock_$corner.txt \
  PLATFORM_DIR=$kit \
    openroad -no_init -no_splash -threads 2 -exit "$root/scripts/clock_report.tcl" \
    > "$output/clock_$corner.log" 2>&1
  result=$?
  grep -E '^clock_report' "$output/clock_$corner.log" | tail -5
  # Exit 3 is a figure over its budget, with the report written.
  if [[ $result -eq 3 && -s $output/clock_$corner.txt ]]; then
    status=1
  elif [[ $result -ne 0 || ! -s $output/clock_$corner.txt ]]; then
    echo "clock_report: FAIL at the $corner corner (see $output/clock_$corner.log)"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

{
  echo "Clock arrival at the clock pins of $level, in ns, midway between early and late."
  echo "Skew is the spread of the arrivals within a class. The budgets are those of"
  echo "doc/spec.rst, section Clock trees."
  echo
  cat "$output/clock_slow.txt"
  echo
  cat "$output/clock_fast.txt"
} > "$output/clock_report.txt"
cat "$output/clock_report.txt"
echo "clock_report: $([[ $status -eq 0 ]] && echo PASS || echo FAIL, figures over their budgets)"
exit $status
