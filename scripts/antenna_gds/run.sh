#!/usr/bin/env bash
# GDS ANTENNA CHECK
# The kit's antenna deck, run on a level's GDS with every macro merged in,
# in a stricter form: a diode or a driver counts at a layer only once the
# metal up to that layer joins it to the gate, and the diode's higher limit
# (Ant.e, Ant.f) never applies. The kit's deck counts a diode that only a
# higher metal joins, and the router's check_antennas and sign-off's
# antenna check see no wire inside a macro, so neither shows a gate inside
# an SRAM or a slice whose wires, its own and the level's together, pass
# the ratio before a diode joins them. The strict deck is made from the
# kit's deck at each run; nothing of it is kept in the repository.
#
# Usage: run.sh TOPCELL GDS OUT_DIR THREADS
# Fails if a gate is over a ratio, and if the deck cannot be made, does
# not finish, or writes a report that report.py cannot read.
set -euo pipefail
cell=$1 gds=$2 out=$3 threads=$4
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
[ -f "$gds" ] || { echo "antenna-gds: no GDS $gds"; exit 2; }
# KLayout takes a relative report path from the layout's folder.
gds=$(realpath "$gds") out=$(realpath "$out")
[ -f "$deck_dir/antenna.drc" ] || { echo "antenna-gds: no deck $deck_dir/antenna.drc"; exit 2; }

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
# Each edit must have taken, or the run would be the kit's own deck.
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var}) / area" "script_dir = '$deck_dir'"; do
    count=$(grep -cF "$edit" "$out/strict.drc" || true)
    [ "$count" = 1 ] || { echo "antenna-gds: the kit's deck has changed; edit '$edit' found $count times"; exit 2; }
done

rm -f "$out/antenna.lyrdb"
start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$cell" -rd report="$out/antenna.lyrdb" \
    -rd threads="$threads" -rd log="$out/klayout.log" > "$out/klayout.out" 2>&1 \
    || { tail -5 "$out/klayout.out"; echo "antenna-gds: the deck stopped"; exit 2; }
grep -q 'Executing rule Ant.i' "$out/klayout.out" || { echo "antenna-gds: the deck did not reach its last rule"; exit 2; }
echo "antenna-gds: $cell in $gds, strict deck, $threads threads, $(( $(date +%s) - start )) s"
python3 "$(dirname "$0")/report.py" "$out/antenna.lyrdb"
