#!/usr/bin/env bash
# ============================================================================
# antenna_gds.sh  Antenna ratios of a final GDS, macros and partitions included
# ============================================================================
# Sign-off's antenna check reads the routed database, where a macro or a
# partition is an abstract, and the kit's antenna deck counts a driver or a
# diode as protecting every layer of a net once any metal joins it. This
# check runs a copy of the kit's deck, written at run time into the output
# folder, in which a driver or a diode protects a gate only from the metal
# layer on which it joins the gate's net:
#   - the net-wide "has_diode" flag is 0, so every ratio is judged against
#     the limit without a diode (Ant.b for metal, Ant.d for vias);
#   - each layer's ratio is 0 where a diode or a driver's diffusion of more
#     than 0.16 um2 is joined to the gate by that layer and the ones below.
# Every item that the deck reports fails the check; antenna_report.py lists
# them with their ratios and, with a database, the cells and nets under them.
#
# usage: antenna_gds.sh [-o FOLDER] [-j THREADS] GDS TOPCELL [ODB ...]
# The ODB files, the top's first, name the cells under each item.

set -uo pipefail

usage() {
  echo "usage: antenna_gds.sh [-o FOLDER] [-j THREADS] GDS TOPCELL [ODB ...]" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
output=""
threads=4
while [[ ${1:-} == -* ]]; do
  case $1 in
    -o) output=$2; shift 2 ;;
    -j) threads=$2; shift 2 ;;
    *) usage ;;
  esac
done
[[ $# -ge 2 ]] || usage
gds=$1
topcell=$2
shift 2
databases=("$@")

fail() {
  echo "antenna_gds: FAIL, $*"
  exit 1
}

output=${output:-$root/build/checks/antenna_$topcell}
mkdir -p "$output" || fail "cannot make $output"
output=$(cd "$output" && pwd)
rm -f "$output"/{strict.drc,antenna.lyrdb,klayout.log,deck.log,report.txt}

[[ -s $gds ]] || fail "cannot read $gds"
command -v klayout > /dev/null || fail "klayout is not on PATH"
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[[ -s $decks/antenna.drc ]] || fail "no $decks/antenna.drc"

# ----------------------------------------------------------------------------
# The strict copy of the deck
# ----------------------------------------------------------------------------
# Three edits, each of which must take: the deck of another kit version
# that they miss stops the check.

sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$output/strict.drc" || fail "cannot write the strict deck"

grep -q "put('has_diode', 0)" "$output/strict.drc" || fail "the deck's diode flag was not found"
grep -q '{ "d" => diode, var =>' "$output/strict.drc" || fail "the deck's layer ratios were not found"
grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$output/strict.drc" || fail "the deck's ratio term was not found"
grep -q "script_dir = '$decks'" "$output/strict.drc" || fail "the deck's rule folder was not found"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

echo "antenna_gds: $gds ($topcell), $threads threads"
SECONDS=0
klayout -b -r "$output/strict.drc" \
  -rd input="$gds" -rd topcell="$topcell" -rd report="$output/antenna.lyrdb" \
  -rd threads="$threads" -rd log="$output/deck.log" \
  > "$output/klayout.log" 2>&1
status=$?
echo "antenna_gds: deck ran $SECONDS s, exit $status"
if [[ $status -ne 0 ]]; then
  tail -20 "$output/klayout.log"
  fail "klayout exit $status"
fi
[[ -s $output/antenna.lyrdb ]] || fail "the deck wrote no report"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

args=(--lyrdb "$output/antenna.lyrdb" --report "$output/report.txt")
if [[ ${#databases[@]} -gt 0 ]]; then
  for database in "${databases[@]}"; do
    [[ -s $database ]] || fail "cannot read $database"
  done
  openroad -no_init -no_splash -python -exit "$root/scripts/antenna_report.py" \
    "${args[@]}" --odb "${databases[@]}" > "$output/report.log" 2>&1
else
  python3 "$root/scripts/antenna_report.py" "${args[@]}" > "$output/report.log" 2>&1
fi
status=$?
cat "$output/report.txt" 2> /dev/null || tail -20 "$output/report.log"
exit $status
