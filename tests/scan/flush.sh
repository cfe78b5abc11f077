#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "scan flush: $*"
  echo "SCAN FLUSH FAIL"
  exit 1
}

[ $# -eq 3 ] || fail "usage: flush.sh NETLIST CHAIN_REPORT WORK_FOLDER"
netlist=$1
report=$2
work=$3
[ -s "$netlist" ] || fail "netlist $netlist is missing"
[ -s "$report" ] || fail "chain report $report is missing"
[ -n "${LIB_FILES:-}" ] || fail "LIB_FILES, the Liberty files of the cells, is not set"
rm -rf "$work"
mkdir -p "$work"

# chain lengths from the stitch report
lengths=$(awk '$1 ~ /^[0-9]+$/ && $2 ~ /_clk$/ { printf "%s%d", (n++ ? "," : ""), $3 }' "$report")
[ "$(echo "$lengths" | tr ',' ' ' | wc -w)" -eq 9 ] || fail "expected 9 chains in $report, found: $lengths"

# Cell models from the Liberty functions. The clock gates have none there, so each gets a latch
# model of its own under its library name.
cells=""
for lib in $LIB_FILES; do
  case $(basename "$lib") in
    asap7sc7p5t_*) cells="$cells $lib" ;;
  esac
done
yosys -q -p "$(for lib in $cells; do printf 'read_liberty -ignore_miss_func %s; ' "$lib"; done) write_verilog -noattr $work/cells.v" \
  > "$work/yosys.log" 2>&1 || fail "cell models not written, see $work/yosys.log"
for gate in $(for lib in $cells; do
    case $lib in *.gz) zcat "$lib" ;; *) cat "$lib" ;; esac
  done | sed -n 's/^ *cell *( *\(ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\) *).*/\1/p' | sort -u); do
  cat >> "$work/cells.v" <<EOF
module $gate (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF
done

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${THREADS:-4}" --top-module scan_flush_tb \
  --Mdir "$work/obj" -o flush tests/scan/scan_flush_tb.sv "$work/cells.v" models/fakeregfile_128x64.sv \
  models/fakeregfile_32x46.sv "$netlist" > "$work/build.log" 2>&1 || fail "the simulation did not build, see $work/build.log"

"$work/obj/flush" "+lengths=$lengths" 2>&1 | tee "$work/flush.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || fail "the simulation ended with status $status"
grep -q "^SCAN FLUSH PASS" "$work/flush.log" || fail "no pass line in $work/flush.log"
