#!/usr/bin/env bash
# The stricter antenna count on a final GDS, with the metal and gates inside the macros: the
# kit's antenna deck, changed at run time so that a diode or a driver protects a gate only from
# the metal layer that joins it (the kit's own deck counts a driver that only a higher metal
# joins, and passes most such nets). The changed deck is written into the report folder and is
# not kept in the repository. Any marker fails the check; a missing deck, a deck whose lines
# the change no longer matches, a run that fails or a report that cannot be read fails too.
# usage: [TOPCELL=NAME] scripts/check_antenna.sh GDS REPORT_DIR (top cell effingham_eq by default)
set -euo pipefail
gds=$1
dir=$2
deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
deck=$deck_dir/antenna.drc
[ -f "$gds" ] || { echo "no GDS: $gds"; exit 2; }
[ -f "$deck" ] || { echo "no antenna deck: $deck"; exit 2; }
command -v klayout >/dev/null || { echo "missing tool: klayout"; exit 2; }
rm -rf "$dir"
mkdir -p "$dir"
# the deck resolves relative paths elsewhere, so both are made absolute
gds=$(realpath "$gds")
dir=$(realpath "$dir")
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck" > "$dir/strict.drc"
# each of the four changes must have taken, or the deck is not the one this check was made for
grep -q 'area(d) > 0.16 ? 1 : 0' "$dir/strict.drc" && { echo "the deck's diode test is unchanged"; exit 2; }
grep -q '{ "d" => diode, var =>' "$dir/strict.drc" || { echo "no diode in the deck's metal count"; exit 2; }
grep -q 'area(d) > 0.16 ? 0 : area(' "$dir/strict.drc" || { echo "no diode test in the deck's metal area"; exit 2; }
grep -q "script_dir = '$deck_dir'" "$dir/strict.drc" || { echo "the deck's script folder is unchanged"; exit 2; }
start=$SECONDS
timeout 10800 klayout -b -r "$dir/strict.drc" -rd input="$gds" -rd topcell="${TOPCELL:-effingham_eq}" \
  -rd report="$dir/antenna.lyrdb" > "$dir/klayout.log" 2>&1 || { tail -n 20 "$dir/klayout.log"; echo "klayout failed"; exit 2; }
echo "klayout: $((SECONDS - start)) s"
python3 "$(dirname "$0")/antenna_report.py" "$dir/antenna.lyrdb"
