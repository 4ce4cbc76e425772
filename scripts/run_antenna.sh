#!/bin/bash
# Antenna ratios on a stream, gates and wires inside the kit's macros included:
#   scripts/run_antenna.sh GDS TOPCELL OUT_DIR [THREADS]
# The kit's antenna deck counts a net as protected when any diffusion joins
# it at any layer, so a gate whose wire reaches its driver or diode only
# through a higher metal passes there. The copy made below counts a diode or
# driver at a layer only once the metal up to that layer joins it, and
# judges every other net piece against Ant.b (200).
set -euo pipefail

gds=$1
top=$2
out=$3
threads=${4:-4}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

test -s "$gds" || { echo "antenna: no stream $gds"; exit 1; }
test -s "$decks/antenna.drc" || { echo "antenna: no kit deck $decks/antenna.drc"; exit 1; }
mkdir -p "$out"
out=$(realpath "$out")
gds=$(realpath "$gds")
rm -f "$out/antenna.lyrdb" "$out/strict.drc"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"

# Each edit must have landed once, or the deck is not the one meant
changed=$(diff "$decks/antenna.drc" "$out/strict.drc" | grep -c '^>' || true)
if [ "$changed" != 4 ] || ! grep -q "put('has_diode', 0)" "$out/strict.drc" \
    || ! grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" "$out/strict.drc"; then
  echo "antenna: the kit's antenna deck has changed, $changed lines edited"
  exit 1
fi

klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    -rd threads="$threads" > "$out/antenna.log" 2>&1 || { tail -20 "$out/antenna.log"; echo "antenna: the deck failed"; exit 1; }
test -s "$out/antenna.lyrdb" || { echo "antenna: the deck wrote no report"; exit 1; }
python3 -B "$(dirname "$0")/antenna_report.py" "$out/antenna.lyrdb" | tee "$out/report.txt"
exit "${PIPESTATUS[0]}"
