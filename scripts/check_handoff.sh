#!/usr/bin/env bash
# Hand-off views read back

set -uo pipefail

usage() {
  echo "usage: scripts/check_handoff.sh [-o OUT_DIR] VIEWS_DIR" >&2
  exit 2
}

out=build/handoff_check
while getopts "o:h" option; do
  case $option in
    o) out=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -eq 1 ] || usage
views=$1

# A timing view must match the block's own timing to 1 ps, since both time the same netlist and
# parasitics without derates and the view keeps five decimals of a ps
tolerance_ps=1

failures=0
started=$SECONDS
step() {
  echo "check_handoff: [$((SECONDS - started)) s] $*"
}
failed() {
  echo "check_handoff: FAIL  $*"
  failures=$((failures + 1))
}

# Check tools and the manifest
[ -n "${FLOW_HOME:-}" ] || { echo "check_handoff: FAIL  FLOW_HOME is not set"; exit 1; }
for tool in openroad sta klayout sha256sum; do
  command -v $tool > /dev/null || { echo "check_handoff: FAIL  missing tool $tool"; exit 1; }
done
manifest=$views/manifest.txt
[ -f "$manifest" ] || { echo "check_handoff: FAIL  $manifest is missing"; exit 1; }
database=$(sed -n 's/^database //p' "$manifest")
parasitics=$(sed -n 's/^parasitics //p' "$manifest")
[ -n "$database" ] || { echo "check_handoff: FAIL  the manifest names no database"; exit 1; }
spef=
[[ $parasitics == "estimated from placement"* ]] || spef=$parasitics
rm -rf "$out"
mkdir -p "$out"
step "views $views, from $database, run $(sed -n 's/^run //p' "$manifest")"

# Hold every view to its size and sha256 in the manifest
step "manifest"
listed=0
while read -r kind name size hash; do
  [ "$kind" = file ] || continue
  listed=$((listed + 1))
  if [ ! -f "$views/$name" ]; then
    failed "manifest: $name is missing"
  elif [ "$(stat -c %s "$views/$name")" != "$size" ] || [ "$(sha256sum "$views/$name" | cut -d' ' -f1)" != "$hash" ]; then
    failed "manifest: $name differs from its size or sha256"
  fi
done < "$manifest"
for name in window_buffer.gds window_buffer.lef window_buffer.v window_buffer.spef window_buffer_slow.lib window_buffer_fast.lib \
    window_buffer_func_slow.sdc window_buffer_func_fast.sdc window_buffer_shift_slow.sdc window_buffer_shift_fast.sdc \
    window_buffer_scan_chains.txt window_buffer_pins.txt window_buffer_keepout.txt window_buffer_bench.txt; do
  grep -q "^file $name " "$manifest" || failed "manifest: $name is not listed"
done
echo "check_handoff: $listed files listed"

# Read the abstract into a fresh database as a placed macro
step "abstract"
CHECK_LEF=$views/window_buffer.lef CHECK_NETLIST=$views/window_buffer.v \
  openroad -no_init -no_splash -exit scripts/check_handoff_lef.tcl > "$out/lef.log" 2>&1 \
  || failed "abstract (see $out/lef.log)"
grep '^check_handoff_lef: ' "$out/lef.log"

# Read the layout against the abstract
step "layout"
CHECK_GDS=$views/window_buffer.gds CHECK_LEF=$views/window_buffer.lef \
  klayout -zz -r scripts/check_handoff_gds.py > "$out/gds.log" 2>&1 \
  || failed "layout (see $out/gds.log)"
grep '^check_handoff_gds: ' "$out/gds.log"

# Hold the chain description to the netlist, and the bench figures and keep-out report to the run and the plan
step "chains, bench figures and keep-out"
python3 scripts/check_handoff_files.py "$views" > "$out/files.log" 2>&1 || failed "chains, bench figures or keep-out (see $out/files.log)"
grep '^check_handoff_files: ' "$out/files.log"

# Time the sampled ports on the database at each corner, two sessions side by side
step "the block's own timing at both corners"
for corner in slow fast; do
  sed '/^set_driving_cell/d; /^set_load/d' "$views/window_buffer_func_$corner.sdc" > "$out/view_$corner.sdc"
  FLOW_CORNER=$corner CHECK_DB=$database CHECK_SPEF=$spef CHECK_SDC=$out/view_$corner.sdc \
    CHECK_REFERENCE=$out/reference_$corner.txt \
    openroad -no_init -no_splash -exit -threads 2 scripts/handoff_timing_reference.tcl > "$out/reference_$corner.log" 2>&1 &
  eval "reference_$corner=$!"
done
for corner in slow fast; do
  eval "pid=\$reference_$corner"
  wait "$pid" || failed "the block's own timing at the $corner corner (see $out/reference_$corner.log)"
done

# Read each timing view into OpenSTA and compare it with the block's own timing at its corner
for corner in slow fast; do
  step "timing view at the $corner corner"
  CHECK_LIB=$views/window_buffer_$corner.lib CHECK_NETLIST=$views/window_buffer.v CHECK_REFERENCE=$out/reference_$corner.txt \
    CHECK_WRAPPER=$out/wrapper.v CHECK_TOLERANCE_PS=$tolerance_ps \
    sta -no_init -no_splash -exit scripts/check_handoff_lib.tcl > "$out/lib_$corner.log" 2>&1 \
    || failed "timing view at the $corner corner (see $out/lib_$corner.log)"
  grep '^check_handoff_lib: ' "$out/lib_$corner.log" | sed "s/^check_handoff_lib: /check_handoff_lib: $corner: /"
done

# Read the netlist, its parasitics and each mode's constraints into OpenSTA with no other file, four sessions side by side
step "netlist, parasitics and constraints of both modes at both corners"
if [ ! -f "$views/window_buffer.spef" ]; then
  failed "no SPEF among the views, so the constraints cannot be read back on extracted parasitics"
else
  pids=()
  for corner in slow fast; do
    for mode in func shift; do
      FLOW_CORNER=$corner CHECK_MODE=$mode CHECK_NETLIST=$views/window_buffer.v CHECK_SPEF=$views/window_buffer.spef \
        CHECK_SDC=$views/window_buffer_${mode}_$corner.sdc \
        sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl > "$out/sdc_${mode}_$corner.log" 2>&1 &
      pids+=($!)
    done
  done
  index=0
  for corner in slow fast; do
    for mode in func shift; do
      wait "${pids[$index]}" || failed "$mode constraints at the $corner corner (see $out/sdc_${mode}_$corner.log)"
      index=$((index + 1))
      grep '^check_handoff_sdc: ' "$out/sdc_${mode}_$corner.log" | sed "s/^check_handoff_sdc: /check_handoff_sdc: $mode $corner: /"
    done
  done
fi

# Compare the committed pin map with the database's
step "pin map"
PIN_MAP_DB=$database PIN_MAP_TABLE=$out/pin_map.rst PIN_MAP_LIST=$out/pins.txt \
  openroad -no_init -no_splash -exit scripts/pin_map.tcl > "$out/pin_map.log" 2>&1 \
  || failed "pin map (see $out/pin_map.log)"
if diff <(tail -n +2 doc/pin_map.rst) <(tail -n +2 "$out/pin_map.rst") > "$out/pin_map.diff"; then
  echo "check_handoff: ok    doc/pin_map.rst matches $database"
else
  failed "doc/pin_map.rst differs from $database (see $out/pin_map.diff; make pin-map)"
fi

# Report the verdict
step "done"
if [ $failures -ne 0 ]; then
  echo "check_handoff: $failures checks failed"
  echo "check_handoff: FAIL"
  exit 1
fi
echo "check_handoff: PASS"
