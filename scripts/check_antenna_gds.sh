#!/usr/bin/env bash
# ANTENNA RATIOS ON THE GDS
# Usage: check_antenna_gds.sh LAYOUT.gds OUT_DIR THREADS
# Sign-off's antenna check (check_antennas) reads only the antenna values of the SRAM's LEF, and the kit's
# antenna deck counts a driver or diode that only a higher metal joins, so neither shows a net across an SRAM's
# edge whose metal, summed up the layers with the metal and gates inside the SRAM, is over the limit. This check
# runs the kit's deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc) in a stricter form, made at run time
# in a temporary folder and not kept: a diode counts only from the layer whose metal joins it, and every gate
# takes the limit without a diode. scripts/check_antenna_gds.py then judges the report.
set -euo pipefail
gds=$1
out=$2
threads=$3
decks=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
test -f "$gds" || { echo "FAIL missing layout $gds"; exit 1; }
test -f "$decks/antenna.drc" || { echo "FAIL missing deck $decks/antenna.drc"; exit 1; }
mkdir -p "$out"
# The deck reads its paths from its own folder: give it absolute ones
gds=$(realpath "$gds")
out=$(realpath "$out")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$work/strict.drc"
# The three edits must each have taken, or the deck is the kit's own
for pattern in '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  grep -qF "$pattern" "$work/strict.drc" || { echo "FAIL the stricter deck lacks: $pattern"; exit 1; }
done
if grep -qF 'area(d) > 0.16 ? 1 : 0' "$work/strict.drc"; then
  echo "FAIL the stricter deck still counts diodes"; exit 1
fi
rm -f "$out/antenna.lyrdb"
klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell=fdps -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" > "$out/klayout.log" 2>&1 || { tail -20 "$out/klayout.log"; echo "FAIL the deck stopped"; exit 1; }
"${KLAYOUT_PYTHON:-${PYTHON_EXE:-python3}}" "$(dirname "$0")/check_antenna_gds.py" "$out/antenna.lyrdb"
