#!/usr/bin/env bash
# Scan shift simulation

set -uo pipefail

usage() {
  echo "usage: scripts/scan_shift.sh [-o OUT_DIR] [NETLIST [CHAIN_DESCRIPTION]]" >&2
  exit 2
}

out=build/scan_sim
while getopts "o:h" option; do
  case $option in
    o) out=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -le 2 ] || usage
netlist=${1:-build/flow/6_final.v}
chains=${2:-build/flow/scan_chains.txt}

fail() {
  echo "scan shift: $*"
  echo "scan shift: FAIL"
  exit 1
}

started=$SECONDS
step() {
  echo "scan shift: [$((SECONDS - started)) s] $*"
}

# Check inputs and tools
tb=tests/scan/scan_shift_tb.sv
icg_models=tests/models/asap7_icg.v
sram_model=sim/fakeram_256x128.sv
for file in "$netlist" "$chains" "$tb" "$icg_models" "$sram_model" flow/setup.tcl; do
  [ -f "$file" ] || fail "missing file $file"
done
for tool in yosys iverilog vvp awk timeout stdbuf; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the ASAP7 Liberty cannot be found"
mkdir -p "$out" || fail "cannot create $out"
step "netlist $netlist, chains $chains, output in $out"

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
grep -q '^module SDFHx1_ASAP7_75t_L(' "$out/cells.v" || fail "no SDFH model in $out/cells.v"

# Give physical-only cells (taps, fillers, decaps) an empty model, since they have no connections in the netlist
awk '/^ [A-Za-z_][A-Za-z0-9_]* .*\(\);$/ { print $1 }' "$netlist" | sort -u > "$out/physical_cells.txt"
: > "$out/physical_cells.v"
while read -r master; do
  grep -q "^module $master(" "$out/cells.v" && continue
  echo "module $master; endmodule" >> "$out/physical_cells.v"
done < "$out/physical_cells.txt"
step "empty models for $(grep -c . "$out/physical_cells.v") physical-only cell types"

# Check the description against the netlist's flops and write the chain table for the testbench
step "reading the chain description"
awk -v header="$out/scan_chains.svh" '
  function complain(message) {
    print "scan shift: " message
    errors++
  }

  BEGIN {
    flops = 0
    scan_flops = 0
    plain_flops = 0
    missing = 0
    errors = 0
    chain = -1
  }

  # Flops of the netlist
  FNR == NR {
    if ($1 ~ /^SDFH/ && NF >= 2) {
      name = $2
      sub(/^\\/, "", name)
      scan_flop[name] = 1
      scan_flops++
    } else if ($1 ~ /^(DFF|DHL|DLL|SDFL)/) {
      if (plain_flops < 5) {
        complain("flop without scan in the netlist: " $1 " " $2)
      }
      plain_flops++
    }
    next
  }

  # Chain headers and flop lines of the description
  /^#/ || NF == 0 {
    next
  }
  $1 == "chain" {
    if (NF != 6 || $2 !~ /^[0-9]+$/ || $6 !~ /^[0-9]+$/) {
      complain("unreadable chain header at line " FNR ": " $0)
      chain = -1
      next
    }
    chain = $2 + 0
    if (chain in length_of) {
      complain("chain " chain " is described twice")
    }
    if ($4 != "scan_in[" chain "]" || $5 != "scan_out[" chain "]") {
      complain("chain " chain " names ports " $4 " and " $5)
    }
    clock_of[chain] = $3
    length_of[chain] = $6 + 0
    start_of[chain] = flops
    listed[chain] = 0
    next
  }
  {
    if (NF != 1 || chain < 0) {
      complain("unreadable line " FNR " of the description: " $0)
      next
    }
    if ($1 in position) {
      complain("flop " $1 " appears twice in the description")
    }
    if (!($1 in scan_flop)) {
      if (missing < 5) {
        complain("flop " $1 " of chain " chain " is not a scan flop of the netlist")
      }
      missing++
    }
    position[$1] = flops
    name_of[flops] = $1
    listed[chain]++
    flops++
  }

  END {
    if (scan_flops == 0) {
      complain("the netlist has no scan flops")
    }
    if (plain_flops > 0) {
      complain(plain_flops " flops of the netlist have no scan")
    }
    if (missing > 0) {
      complain(missing " flops of the description are missing from the netlist")
    }
    for (c = 0; c < 16; c++) {
      if (!(c in length_of)) {
        complain("chain " c " is missing from the description")
      } else if (listed[c] != length_of[c]) {
        complain("chain " c " is described as " length_of[c] " flops and lists " listed[c])
      }
    }
    for (c in length_of) {
      if (c + 0 >= 16) {
        complain("chain " c " has no scan port")
      }
    }
    if (flops != scan_flops) {
      complain("the description lists " flops " flops and the netlist has " scan_flops " scan flops")
    }
    if (errors > 0) {
      exit 1
    }

    longest = 0
    for (c = 0; c < 16; c++) {
      if (length_of[c] > longest) {
        longest = length_of[c]
      }
    }
    print "localparam int CHAIN_COUNT = 16;" > header
    print "localparam int FLOP_COUNT = " flops ";" > header
    print "localparam int LONGEST_CHAIN = " longest ";" > header
    print "" > header
    print "function automatic int chain_length(input int chain);" > header
    print "  case (chain)" > header
    for (c = 0; c < 16; c++) {
      print "    " c ": return " length_of[c] ";" > header
    }
    print "    default: return 0;\n  endcase\nendfunction\n" > header
    print "function automatic int chain_start(input int chain);" > header
    print "  case (chain)" > header
    for (c = 0; c < 16; c++) {
      print "    " c ": return " start_of[c] ";" > header
    }
    print "    default: return 0;\n  endcase\nendfunction\n" > header
    print "function automatic string chain_clock(input int chain);" > header
    print "  case (chain)" > header
    for (c = 0; c < 16; c++) {
      print "    " c ": return \"" clock_of[c] "\";" > header
    }
    print "    default: return \"\";\n  endcase\nendfunction\n" > header
    print "function automatic string flop_name(input int flop);" > header
    print "  case (flop)" > header
    for (i = 0; i < flops; i++) {
      print "    " i ": return \"" name_of[i] "\";" > header
    }
    print "    default: return \"\";\n  endcase\nendfunction\n" > header
    print "wire [FLOP_COUNT-1:0] flop_state;" > header
    for (i = 0; i < flops; i++) {
      print "assign flop_state[" i "] = dut.\\" name_of[i] " .QN;" > header
    }
    printf "scan shift: %d chains, %d scan flops, longest chain %d\n", 16, flops, longest
  }
' "$netlist" "$chains" || fail "the chain description does not match the netlist"

# Compile
step "compiling with Icarus"
iverilog -g2012 -o "$out/scan_shift.vvp" -I "$out" -s scan_shift_tb \
  "$tb" "$icg_models" "$sram_model" "$out/cells.v" "$out/physical_cells.v" "$netlist" \
  > "$out/compile.log" 2>&1
status=$?
head -20 "$out/compile.log"
[ $status -eq 0 ] || fail "iverilog failed (see $out/compile.log)"
[ ! -s "$out/compile.log" ] || fail "iverilog printed warnings (see $out/compile.log)"

# Simulate
step "shifting"
timeout 600 stdbuf -oL vvp -n "$out/scan_shift.vvp" 2>&1 | tee "$out/simulation.log"
status=${PIPESTATUS[0]}
[ $status -ne 124 ] || fail "simulation timed out after 600 s"
[ $status -eq 0 ] || fail "vvp ended with status $status"
if grep -q -E '^(ERROR|FATAL|WARNING|Error|error|warning)' "$out/simulation.log"; then
  fail "the simulator reported an error or a warning"
fi
grep -q '^scan shift: PASS$' "$out/simulation.log" || fail "the testbench did not report a pass"
step "done"
echo "scan shift: PASS"
