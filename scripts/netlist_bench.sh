#!/usr/bin/env bash
# Testbench on a netlist

set -uo pipefail

usage() {
  echo "usage: scripts/netlist_bench.sh [-o OUT_DIR] [NETLIST]" >&2
  exit 2
}

out=build/netlist_bench
while getopts "o:h" option; do
  case $option in
    o) out=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -le 1 ] || usage
netlist=${1:-build/flow/6_final.v}

fail() {
  echo "netlist bench: $*"
  echo "netlist bench: FAIL"
  exit 1
}

started=$SECONDS
step() {
  echo "netlist bench: [$((SECONDS - started)) s] $*"
}

# Check inputs and tools
icg_models=tests/models/asap7_icg.v
sram_model=sim/fakeram_256x128.sv
limits=signoff/${GRADE_NAME:-window_buffer}.limits.toml
design=${DESIGN_JSON:-design.json}
for file in "$netlist" "$icg_models" "$sram_model" "$limits" flow/setup.tcl "$design"; do
  [ -f "$file" ] || fail "missing file $file"
done
python=${PYTHON:-python3}
for tool in yosys verilator "$python" awk timeout stdbuf; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the ASAP7 Liberty cannot be found"
mkdir -p "$out" || fail "cannot create $out"
step "netlist $netlist, output in $out"

# Read the bench from design.json and the bounds from the limits
"$python" - "$limits" "$design" > "$out/bench_setup.txt" <<'EOF' || fail "cannot read the bench of design.json or the goals of $limits"
import json
import sys
import tomllib

design = json.load(open(sys.argv[2]))
bench = design["bench"]
period = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"]
if len(period) != 1:
    sys.exit("design.json has no single clock on port clk")
print("top", bench["top"])
print("period", period[0])
for name in bench["files"]:
    print("file", name)
for entry in bench["plusargs"]:
    print("run", entry)

# Map the bench figures to the goals that bound them
goals = {goal["figure"]: goal["max"] for goal in tomllib.load(open(sys.argv[1], "rb")).get("goal", [])}
for figure, goal in (("tile_cycles", "bench_tile_cycles"),
                     ("tap_latency_cycles", "bench_max_tap_latency_cycles"),
                     ("writeback_latency_cycles", "bench_max_writeback_latency_cycles")):
    if goal not in goals:
        sys.exit(f"no goal {goal}")
    print("bound", figure, goals[goal])
EOF

bench_top=
core_period=
bench_files=()
runs=()
declare -A bound
while read -r kind rest; do
  case $kind in
    top) bench_top=$rest ;;
    period) core_period=$rest ;;
    file) bench_files+=("$rest") ;;
    run) runs+=("$rest") ;;
    bound) bound[${rest% *}]=${rest#* } ;;
    *) fail "unreadable line in $out/bench_setup.txt: $kind $rest" ;;
  esac
done < "$out/bench_setup.txt"
[ -n "$bench_top" ] && [ -n "$core_period" ] || fail "design.json gives no bench top or core period"
[ ${#bench_files[@]} -gt 0 ] || fail "design.json lists no bench files"
for file in "${bench_files[@]}"; do
  [ -f "$file" ] || fail "missing file $file"
done
for figure in tile_cycles tap_latency_cycles writeback_latency_cycles; do
  [[ ${bound[$figure]:-} =~ ^[0-9]+$ ]] || fail "no integer bound for $figure"
done
step "bounds: tile_cycles ${bound[tile_cycles]}, tap_latency_cycles ${bound[tap_latency_cycles]}, writeback_latency_cycles ${bound[writeback_latency_cycles]}"

# Require the workload among the runs
printf '%s\n' "${runs[@]}" | grep -q -x -e '+test=workload' || fail "design.json has no +test=workload entry"

# Match the bank count of the netlist to the bench
bench_banks=$(sed -n 's/^ *localparam int BANKS = \([0-9]*\);.*/\1/p' "${bench_files[@]}" | head -1)
netlist_banks=$(grep -c '^ *fakeram_256x128 ' "$netlist")
[ -n "$bench_banks" ] || fail "the bench files give no BANKS"
[ "$bench_banks" = "$netlist_banks" ] || fail "the bench expects $bench_banks banks and the netlist has $netlist_banks SRAMs"
step "$netlist_banks SRAMs, as the bench expects"

# Write cell models from the Liberty that the flow maps to
step "writing cell models from the ASAP7 Liberty"
cat > "$out/cells.tcl" <<EOF
yosys -import
source flow/setup.tcl
foreach lib \$slow_libs {
  read_liberty -overwrite -ignore_miss_func \$lib
}
write_verilog -noattr $out/cells.v
EOF
yosys -q -l "$out/cells.log" -c "$out/cells.tcl" > /dev/null || fail "yosys could not write the cell models (see $out/cells.log)"
grep -q '^module DFFHQNx1_ASAP7_75t_L(' "$out/cells.v" || fail "no flop models in $out/cells.v"

# Give physical-only cells (taps, fillers, decaps) an empty model, since they have no connections in the netlist
awk '/^ [A-Za-z_][A-Za-z0-9_]* .*\(\);$/ { print $1 }' "$netlist" | sort -u > "$out/physical_cells.txt"
: > "$out/physical_cells.v"
while read -r master; do
  grep -q "^module $master(" "$out/cells.v" && continue
  echo "module $master; endmodule" >> "$out/physical_cells.v"
done < "$out/physical_cells.txt"
step "empty models for $(grep -c . "$out/physical_cells.v") physical-only cell types"

# Build the bench around the netlist
# Compile the C++ at -O1, because the build takes most of the time and the runs are short.
step "building $bench_top with Verilator (4 threads)"
rm -rf "$out/obj"
timeout 1800 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top "$bench_top" -CFLAGS -O1 --Mdir "$out/obj" -o bench \
  "${bench_files[@]}" "$icg_models" "$sram_model" "$out/cells.v" "$out/physical_cells.v" "$netlist" \
  > "$out/build.log" 2>&1
status=$?
grep -m 20 '%Error' "$out/build.log"
[ $status -ne 124 ] || fail "the Verilator build timed out after 1800 s"
[ $status -eq 0 ] || fail "the Verilator build failed with status $status (see $out/build.log)"
[ -x "$out/obj/bench" ] || fail "the build wrote no executable"
step "built, $(grep -c '^%Warning' "$out/build.log") warnings in $out/build.log"

# Run the bench
failures=0
figures_found=0
for args in "${runs[@]}"; do
  name=${args%% *}
  name=${name#+test=}
  log=$out/run_$name.log
  step "running $args +period_ns=$core_period"

  # Cut the log at 10 MB, because a bench check that keeps failing in a loop would fill the disk
  # shellcheck disable=SC2086
  timeout 120 stdbuf -oL "$out/obj/bench" $args +period_ns="$core_period" +verilator+quiet 2>&1 \
    | head -c 10000000 > "$log"
  status=${PIPESTATUS[0]}
  result=$(grep -v -e '^- ' -e '^$' "$log" | tail -1)
  if [ $status -eq 124 ] || [ $status -eq 141 ]; then
    grep -m 5 '^BENCH FAIL' "$log"
    [ $status -eq 124 ] && echo "netlist bench: $name timed out after 120 s"
    [ $status -eq 141 ] && echo "netlist bench: $name was stopped at 10 MB of log"
    failures=$((failures + 1))
    continue
  fi
  grep -m 5 -e '^BENCH FAIL' -e '^%Error' -e '^%Warning' "$log"
  if [ $status -ne 0 ] || [ "$result" != "BENCH PASS" ] || grep -q -e '^%Error' -e '^%Warning' "$log"; then
    echo "netlist bench: $name failed, status $status, last line: $result"
    failures=$((failures + 1))
    continue
  fi
  echo "netlist bench: $name passed"

  # Read the figures of the workload
  [ "$name" = workload ] || continue
  declare -A figure=()
  while read -r line; do
    [[ $line =~ ^FIGURE\ ([a-z_]+)\ (-?[0-9]+)$ ]] || fail "unparsed figure line in $log: $line"
    figure[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
  done < <(grep '^FIGURE' "$log")
  for key in tile_cycles tap_latency_cycles writeback_latency_cycles; do
    if [ -z "${figure[$key]:-}" ]; then
      echo "netlist bench: the workload printed no FIGURE $key"
      failures=$((failures + 1))
      continue
    fi
    verdict=ok
    if [ "${figure[$key]}" -gt "${bound[$key]}" ]; then
      verdict="OVER the bound"
      failures=$((failures + 1))
    fi
    printf 'netlist bench: FIGURE %-26s %4d  bound %4d  %s\n' "$key" "${figure[$key]}" "${bound[$key]}" "$verdict"
    figures_found=$((figures_found + 1))
  done
done

# Judge
step "done"
[ $figures_found -eq 3 ] || fail "the workload gave $figures_found of 3 figures"
[ $failures -eq 0 ] || fail "$failures failures"
echo "netlist bench: PASS"
