#!/usr/bin/env bash
# Hand-off read-back on damaged views

set -uo pipefail

[ $# -eq 2 ] || { echo "usage: tests/cases/damage_views.sh VIEWS_DIR DAMAGED_DIR" >&2; exit 2; }
views=$1
damaged=$2
[ -f "$views/manifest.txt" ] || { echo "damage_views: FAIL  $views holds no views (make handoff)"; exit 1; }
rm -rf "$damaged"
cp -r "$views" "$damaged" || { echo "damage_views: FAIL  cannot copy $views"; exit 1; }

# Move one north pin to M4 and close the keep-out on M1
python3 tests/cases/damage_lef.py "$views/window_buffer.lef" "$damaged/window_buffer.lef" || exit 1
echo "damage_views: abstract with drain_tdata[0] on M4 and M1 closed over the keep-out"

# Drop the M5 pin labels, as a stream with a layer map that lacks them would
CHECK_GDS_IN=$views/window_buffer.gds CHECK_GDS_OUT=$damaged/window_buffer.gds \
  klayout -zz -r tests/cases/damage_gds.py || exit 1
echo "damage_views: layout without its M5 labels"

# Hand over the slow timing view as the fast one
cp "$views/window_buffer_slow.lib" "$damaged/window_buffer_fast.lib"
echo "damage_views: the slow timing view in place of the fast one"

# Misspell a port in the functional constraints at the slow corner
sed -i 's/writeback_data\[\*\]/writeback_dat[*]/' "$damaged/window_buffer_func_slow.sdc"
echo "damage_views: functional constraints naming writeback_dat[*]"

# Drop one flop from the chain description
sed -i '0,/^u_/{/^u_/d}' "$damaged/window_buffer_scan_chains.txt"
echo "damage_views: chain description with one flop fewer"

# Run the read-back and expect each damage to be found
bash scripts/check_handoff.sh -o build/handoff_check_selftest "$damaged" > build/handoff_check_selftest.log 2>&1
status=$?
failures=0
if [ $status -eq 0 ]; then
  echo "damage_views: FAIL  the read-back passed the damaged views"
  failures=$((failures + 1))
fi
for expected in \
    'check_handoff: FAIL  manifest: window_buffer.lef differs' \
    'check_handoff_lef: FAIL  pin_layers' \
    'check_handoff_lef: FAIL  obstruction_M1' \
    'check_handoff_gds: FAIL  pin_labels' \
    'check_handoff_lib: fast: FAIL  setup writeback_valid' \
    'check_handoff_sdc: func slow: FAIL  sdc_reads' \
    'check_handoff_files: FAIL  chain_lengths'; do
  if grep -q -F "$expected" build/handoff_check_selftest.log; then
    echo "damage_views: found   $expected"
  else
    echo "damage_views: MISSED  $expected"
    failures=$((failures + 1))
  fi
done
if [ $failures -ne 0 ]; then
  echo "damage_views: FAIL  (see build/handoff_check_selftest.log)"
  exit 1
fi
echo "damage_views: PASS, the read-back failed on every damaged view"
