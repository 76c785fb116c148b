#!/usr/bin/env bash
# usage: scripts/antenna/run.sh GDS TOPCELL OUT THREADS
set -euo pipefail

# KLayout takes a relative report path from the layout's folder
gds=$(realpath -m "$1")
top=$2
out=$(realpath -m "$3")
threads=$4
rules=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

rm -rf "$out"
mkdir -p "$out"
if [ ! -f "$gds" ] || [ ! -f "$rules/antenna.drc" ]; then
  echo "antenna: missing $gds or the kit's antenna deck" > "$out/antenna.rpt"
  echo FAIL >> "$out/antenna.rpt"
  cat "$out/antenna.rpt"
  exit 1
fi

# kit deck, read from its own folder
sed -e "s|^ *script_dir = .*|script_dir = '$rules'|" "$rules/antenna.drc" > "$out/kit.drc"

# Stricter copy: a gate counts as protected only by a diode on its own net as
# the ratio is taken, not by a driver that a higher metal joins later.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  "$out/kit.drc" > "$out/strict.drc"

status=0
for deck in kit strict; do
  klayout -b -r "$out/$deck.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/$deck.lyrdb" \
    -rd threads="$threads" > "$out/$deck.log" 2>&1 || status=1
done

python3 "$(dirname "$0")/report.py" --out "$out/antenna.rpt" --status $status --gds "$gds" \
  --kit "$out/kit.lyrdb" --strict "$out/strict.lyrdb" --kit-deck "$out/kit.drc" --strict-deck "$out/strict.drc"
