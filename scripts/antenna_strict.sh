#!/usr/bin/env bash
# ============================================================================
# antenna_strict.sh    Antenna rules on a GDS, counting only joined diodes
# ============================================================================
#
# usage: scripts/antenna_strict.sh GDS TOPCELL NAME
#        scripts/antenna_strict.sh --probe
#
# The kit's antenna deck lets any diode or driver on a net protect all of
# its metal, also metal that joins that diode only through a higher layer.
# This run makes a copy of the kit's deck at run time, in the build folder,
# in which a net's metal on each layer counts unless a diode or driver area
# above 0.16 um2 is joined to the gate through that layer or the ones below,
# and the ratio is always judged against the limit without a diode. It
# reads the whole GDS, so the gates inside the bands and the SRAMs count
# against the top's wires, which check_antennas, reading their abstracts,
# does not see.
#
# Every item of the deck fails the check, except a cumulative metal ratio
# (Ant.b) from 200 to 220: the technology LEF's limit is 200, and a ratio
# up to 220 of this copy may stand. Those are listed with their figures.
# --probe runs the check on a small GDS made here: an inverter whose input
# carries a 300 um Metal1 wire, and one whose input also has a diode. It
# passes only if the check fails the first and passes the second.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: antenna_strict.sh GDS TOPCELL NAME | --probe"

fail() {
  echo "antenna_strict: FAIL $*" >&2
  exit 1
}

probe=0
if [[ ${1:-} == --probe ]]; then
  probe=1
  name=probe
else
  gds=${1:?$usage}
  topcell=${2:?$usage}
  name=${3:?$usage}
fi
out=$root/build/antenna_strict/$name
threads=${NUM_CORES:-8}
rm -rf "$out"
mkdir -p "$out"

command -v klayout >/dev/null || fail "klayout is not on PATH"
python=${PYTHON_EXE:-python3}
"$python" -c "import klayout.db" 2>/dev/null || fail "$python has no klayout module"

# ------------------------------------------------------------------ deck ---
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[[ -f $decks/antenna.drc ]] || fail "no antenna deck in $decks"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" >"$out/strict.drc"
# Each of the four edits must have taken, or the copy is the kit's deck.
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(' "script_dir = '$decks'"; do
  grep -qF "$pattern" "$out/strict.drc" || fail "the deck copy lacks: $pattern"
done

# ----------------------------------------------------------------- probe ---
if [[ $probe -eq 1 ]]; then
  gds=$out/probe.gds
  topcell=probe
  "$python" - "$gds" <<'PY' || fail "probe GDS not written"
import os, sys
import klayout.db as db
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
layout = db.Layout()
layout.read(kit)
top = layout.create_cell("probe")
metal1 = layout.layer(8, 0)
um = lambda value: int(round(value * 1000))
inv = layout.cell("sg13g2_inv_1").cell_index()
diode = layout.cell("sg13g2_antennanp").cell_index()
# Input A of sg13g2_inv_1 lies at (0.31 1.52) (0.625 1.85) on Metal1; the
# diode's A reaches x = 0.38 to 0.98 from its origin.
top.insert(db.CellInstArray(inv, db.Trans(0, 0)))
top.shapes(metal1).insert(db.Box(um(-300), um(1.52), um(0.625), um(1.85)))
top.insert(db.CellInstArray(inv, db.Trans(0, um(20))))
top.shapes(metal1).insert(db.Box(um(-301.5), um(21.52), um(0.625), um(21.85)))
top.insert(db.CellInstArray(diode, db.Trans(um(-302), um(20))))
layout.write(sys.argv[1])
PY
fi
[[ -f $gds ]] || fail "no GDS $gds"

# ------------------------------------------------------------------- run ---
echo "antenna_strict: $name: $gds ($topcell), $threads threads, log $out/klayout.log"
start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" \
  -rd report="$out/antenna.lyrdb" -rd threads="$threads" >"$out/klayout.log" 2>&1 \
  || fail "$name: klayout stopped, see $out/klayout.log"
grep -q "Executing rule Ant.i" "$out/klayout.log" || fail "$name: the deck did not reach its last rule, see $out/klayout.log"
echo "antenna_strict: $name: deck ran in $(( $(date +%s) - start )) s"

# ---------------------------------------------------------------- report ---
status=0
python3 "$root/scripts/antenna_report.py" "$out/antenna.lyrdb" >"$out/antenna.rpt" || status=$?
cat "$out/antenna.rpt"
if [[ $probe -eq 1 ]]; then
  [[ $status -eq 1 ]] || fail "probe: the check did not fail the bare inverter (status $status)"
  grep -q "^gate (0.650 0.590)" "$out/antenna.rpt" || fail "probe: the bare inverter's gate is not listed"
  if grep -q "^gate (0.650 20" "$out/antenna.rpt"; then
    fail "probe: the inverter with a diode is listed"
  fi
  echo "antenna_strict: PASS probe: the bare inverter fails, the one with a diode passes"
  exit 0
fi
[[ $status -eq 0 ]] || fail "$name: see $out/antenna.rpt"
echo "antenna_strict: PASS $name"
