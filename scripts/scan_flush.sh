#!/usr/bin/env bash
# ============================================================================
# scan_flush.sh  Scan chain trace and shift simulation of a netlist
# ============================================================================

set -uo pipefail

usage() {
  echo "usage: scan_flush.sh [-o FOLDER] das_group [NETLIST]" >&2
  echo "       scan_flush.sh [-o FOLDER] das_top [TOP_NETLIST GROUP_NETLIST]" >&2
  echo "A netlist is a .v or an .odb. The default is the flow's 6_final.v." >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
output=""
if [[ ${1:-} == -o ]]; then
  output=$2
  shift 2
fi
level=${1:-}
shift || true

results() {
  echo "$root/build/$1/results/ihp-sg13g2/$1/base/6_final.v"
}

case $level in
  das_group)
    netlists=("${1:-$(results das_group)}")
    ;;
  das_top)
    netlists=("${1:-$(results das_top)}" "${2:-$(results das_group)}")
    ;;
  *)
    usage
    ;;
esac
output=${output:-$root/build/checks/scan_$level}
mkdir -p "$output"
output=$(cd "$output" && pwd)
rm -f "$output"/{trace.txt,members.txt,scan_chains.svh,scan_flush_dut.sv,scan_flush.vvp,shift.txt,shift.log,result.txt}

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
threads=4

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

verilog=()
for netlist in "${netlists[@]}"; do
  if [[ ! -s $netlist ]]; then
    echo "scan_flush: FAIL, cannot read $netlist"
    exit 1
  fi
  if [[ $netlist == *.odb ]]; then
    written=$output/$(basename "$netlist" .odb).v
    echo "read_db $netlist
write_verilog $written" > "$output/write_netlist.tcl"
    if ! openroad -no_init -no_splash -threads $threads -exit "$output/write_netlist.tcl" \
         > "$output/write_netlist.log" 2>&1 || [[ ! -s $written ]]; then
      echo "scan_flush: FAIL, no netlist written from $netlist (see $output/write_netlist.log)"
      exit 1
    fi
    netlist=$written
  fi
  verilog+=("$(realpath "$netlist")")
done

memories=$(grep -ohE '\bRM_IHPSG13_[0-9A-Za-z_]+' "${verilog[@]}" | sort -u)

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

liberty="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
for memory in $memories; do
  liberty+=" $kit/sg13g2_sram/lib/${memory}_typ_1p20V_25C.lib"
done

echo "scan_flush: $level from ${verilog[*]}"
SCAN_TOP=$level SCAN_NETLISTS="${verilog[*]}" SCAN_LIBERTY="$liberty" SCAN_OUTPUT=$output \
  sta -no_init -no_splash -exit "$root/scripts/scan_flush.tcl" > "$output/trace.log" 2>&1
trace_status=$?
if [[ ! -s $output/scan_chains.svh || ! -s $output/trace.txt ]]; then
  tail -20 "$output/trace.log"
  echo "scan_flush: FAIL, the netlist could not be traced (see $output/trace.log)"
  exit 1
fi

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit's flip-flop models switch Q in zero time, so a flip-flop behind a
# longer clock path (a gate or a tree) takes its neighbour's new value in the
# same time step. A run-time copy gives Q a delay of 0.1 ns.

awk '
  /^module/ { name = $2 }
  { line[NR] = $0; owner[NR] = name }
  /ihp_dff/ { flop[name] = 1 }
  END {
    for (i = 1; i <= NR; i++) {
      text = line[i]
      if (flop[owner[i]]) {
        sub(/^\tbuf \(Q/, "\tbuf #(0.1) (Q", text)
      }
      print text
    }
  }' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$output/cells.v"

models=("$output/cells.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
for memory in $memories; do
  models+=("$kit/sg13g2_sram/verilog/$memory.v")
done
if [[ -n $memories ]]; then
  models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
fi

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

if ! iverilog -g2012 -o "$output/scan_flush.vvp" -s scan_flush_tb -I "$output" \
     "$root/tb/scan_flush_tb.sv" "$output/scan_flush_dut.sv" "${verilog[@]}" "${models[@]}" \
     > "$output/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$output/compile.log" | tail -20
  echo "scan_flush: FAIL, the bench does not compile (see $output/compile.log)"
  exit 1
fi
vvp -n "$output/scan_flush.vvp" > "$output/shift.log" 2>&1
grep -E '^shift' "$output/shift.log" > "$output/shift.txt"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# A chain passes when both its trace and its shift pass.

awk '
  FNR == 1 { file++ }
  file == 1 && $1 ~ /^[0-9]+$/ {
    chains[$1] = 1; clock[$1] = $4; flops[$1] = $5; trace[$1] = $7
    note[$1] = ""
    for (i = 8; i <= NF; i++) note[$1] = note[$1] " " $i
  }
  file == 1 && /^flip-flops:/ { summary = $0; if ($NF != 0) outside = 1 }
  file == 2 && /^shift chain/ {
    chain = $3; sub(/:/, "", chain)
    shift[chain] = $4
    detail = ""
    for (i = 5; i <= NF; i++) detail = detail " " $i
    shift_note[chain] = detail
  }
  END {
    failed = 0
    printf "%-5s  %-9s  %5s  %-5s  %-5s  %-6s  %s\n", "chain", "clock", "flops", "trace", "shift", "result", "note"
    for (chain = 0; chain in chains; chain++) {
      result = (trace[chain] == "PASS" && shift[chain] == "PASS") ? "PASS" : "FAIL"
      if (result == "FAIL") failed++
      printf "%-5d  %-9s  %5d  %-5s  %-5s  %-6s %s\n", chain, clock[chain], flops[chain], \
        trace[chain], (chain in shift) ? shift[chain] : "none", result, \
        (note[chain] != "" ? note[chain] : shift_note[chain])
    }
    print summary
    if (chain == 0) { print "no scan chain found"; failed++ }
    if (outside) failed++
    printf "scan_flush: %s\n", failed ? "FAIL" : "PASS"
    exit failed ? 1 : 0
  }' "$output/trace.txt" "$output/shift.txt" | tee "$output/result.txt"
status=${PIPESTATUS[0]}

if [[ $status -eq 0 && $trace_status -ne 0 ]]; then
  echo "scan_flush: FAIL, the trace exited with $trace_status (see $output/trace.log)"
  status=1
fi
exit $status
