#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7/lef" ]; then
  echo "run_checks: FLOW_HOME does not lead to the asap7 platform"
  echo "0 passed, 1 failed"
  exit 1
fi
kit="$FLOW_HOME/platforms/asap7/lef"
lefs="$kit/asap7sc7p5t_28_R_1x_220121a.lef $kit/asap7sc7p5t_28_L_1x_220121a.lef $kit/asap7sc7p5t_28_SL_1x_220121a.lef $kit/fakeregfile_128x64.lef $kit/fakeregfile_32x46.lef"
cases=tests/cases
log=$(mktemp)
passed=0
failed=0

expect() {
  local want=$1 finding=$2
  shift 2
  "$@" >"$log" 2>&1
  local status=$?
  local name="${1##*/} ${2##*/}"
  if [ "$want" = pass ] && [ $status -eq 0 ] && grep -q -- "${finding:-PASS}" "$log"; then
    passed=$((passed + 1))
    echo "ok    $name"
  elif [ "$want" = fail ] && [ $status -ne 0 ] && grep -q -- "$finding" "$log"; then
    passed=$((passed + 1))
    echo "ok    $name fails: $finding"
  else
    failed=$((failed + 1))
    echo "WRONG $name, wanted $want${finding:+: $finding}"
    sed 's/^/      /' "$log"
  fi
}

# starting utilization
expect pass "" scripts/check_utilization $cases/utilization_good.def --lef $lefs
expect fail "utilization 41.70%" scripts/check_utilization $cases/utilization_low.def --lef $lefs
expect fail "cannot measure" scripts/check_utilization $cases/missing.def --lef $lefs

# slvt share
expect pass "" scripts/check_slvt $cases/slvt_good.v
expect fail "SLVT 50.00%" scripts/check_slvt $cases/slvt_high.v

# bank read depth
bank_patterns=(--request "*read_request*" --data "u_engine*.counter_read_data*" --banks 2)
expect pass "" scripts/check_bank_depth $cases/bank_depth_good.v --lef $lefs "${bank_patterns[@]}"
expect fail "read depths \[6, 7\]" scripts/check_bank_depth $cases/bank_depth_uneven.v --lef $lefs "${bank_patterns[@]}"
expect fail "2 banks found, not 16" scripts/check_bank_depth $cases/bank_depth_good.v --lef $lefs --request "*read_request*" --data "u_engine*.counter_read_data*"

# floorplan and scan
floorplan() {
  scripts/check_floorplan --placed "$1" --floorplan $cases/utilization_good.def --lef $lefs \
    --settings "${2:-$cases/routing_layers_good.tcl}" --halo 2
}
expect pass "" floorplan $cases/floorplan_good.def
expect pass "chains not stitched yet" floorplan $cases/floorplan_unstitched.def
expect fail "in_data\[0\] on the north" floorplan $cases/floorplan_pin_side.def
expect fail "has no macro facing its pins" floorplan $cases/floorplan_orientation.def
expect fail "stray_buffer lies inside the keep-out" floorplan $cases/floorplan_halo.def
expect fail "has neither a halo nor rows cut back" floorplan $cases/floorplan_no_keepout.def
expect fail "8 complete chains, not 9" floorplan $cases/floorplan_chain.def
expect fail "1.500 times as wide as tall" floorplan $cases/floorplan_outline.def
expect fail "signal routing layers M2-M9, not M2-M7" floorplan $cases/floorplan_good.def $cases/routing_layers_high.tcl
expect fail "starting utilization 41.70%" scripts/check_floorplan --placed $cases/floorplan_good.def \
  --floorplan $cases/utilization_low.def --lef $lefs --settings $cases/routing_layers_good.tcl --halo 2

# spare cells
spare_out=$(mktemp -d)
for fault in moved resized missing off_tie open_input far_register output_used not_fixed unlisted unstitched_flop stitched_spare; do
  sed -f $cases/spares_$fault.sed $cases/spares_good.def > $spare_out/$fault.def
done
spares() {
  scripts/check_spares --def "$1" --lef $lefs --spares $cases/spares_good.tsv --regions "${2:-$cases/spares_regions.tsv}"
}
expect pass "" spares $cases/spares_good.def
expect fail "spare_g000_buf4_1 moved" spares $spare_out/moved.def
expect fail "spare_g001_nand2_1 resized" spares $spare_out/resized.def
expect fail "spare_g000_xor2 is missing from the DEF" spares $spare_out/missing.def
expect fail "spare_g001_aoi22 B2 is on scan_en, not spare_g001_tie_lo" spares $spare_out/off_tie.def
expect fail "spare_g000_sdfh_0 CLK is on no net" spares $spare_out/open_input.def
expect fail "engine_ring: 1 of 2 registers beyond 12 um" spares $spare_out/far_register.def
expect fail "spare_g000_inv2_0 Y drives chain_0_0" spares $spare_out/output_used.def
expect fail "spare_g001_tie_hi is PLACED, not FIXED" spares $spare_out/not_fixed.def
expect fail "spare_g002_sync (DFFHQNx1_ASAP7_75t_R) is in the DEF and not in the list" spares $spare_out/unlisted.def
expect fail "cannot read the inputs" spares $cases/spares_good.def $cases/missing.tsv

# spares in use after a change in metal
used() {
  scripts/check_spares --def "$1" --lef $lefs --spares $cases/spares_good.tsv --regions $cases/spares_regions.tsv --used "$2"
}
expect pass "spares in use 1, on 1 pins" used $spare_out/output_used.def $cases/spares_used.tsv
expect fail "spare_g000_inv2_0 Y drives chain_0_0" used $spare_out/output_used.def $cases/spares_used_none.tsv
expect fail "reg_0_0 is given as a spare in use, and is not a spare" used $spare_out/output_used.def $cases/spares_used_not_spare.tsv
expect fail "spare_g000_inv2_0 Y is on no net, not chain_0_0 as the change gives" used $cases/spares_good.def $cases/spares_used.tsv
expect pass "4 spare flops (spare_\*) left out" floorplan $cases/spares_good.def
expect fail "1 scan flops on no chain, such as u_egress.flag_q" floorplan $spare_out/unstitched_flop.def
expect fail "1 spare flops on a chain, such as spare_g000_sdfh_0" floorplan $spare_out/stitched_spare.def
expect pass "spare_map: 32 spares" scripts/spare_map --def $cases/spares_good.def --lef $lefs --spares $cases/spares_good.tsv \
  --regions $cases/spares_regions.tsv --output $spare_out/spares.svg
expect fail "listed spares are not in" scripts/spare_map --def $spare_out/missing.def --lef $lefs --spares $cases/spares_good.tsv \
  --regions $cases/spares_regions.tsv --output $spare_out/spares.svg
rm -rf "$spare_out"

# functional ECO difference
eco_libs=$(ls $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_SS_nldm_2*.lib*)
eco_out=$(mktemp -d)
eco_diff() {
  scripts/eco_diff --layout $cases/eco_layout.v --new "$1" --lib $eco_libs --hold scan_en --ignore 'scan_out*' \
    --patch $eco_out/patch.txt --report $eco_out/difference.rpt
}
expect pass "cells to remove 1" eco_diff $cases/eco_new.v
expect fail "port y is in tests/cases/eco_layout.v and not in" eco_diff $cases/eco_new_port_renamed.v
expect fail "no endpoint differs" eco_diff $cases/eco_new_unchanged.v
rm -rf "$eco_out"

# constraints written from the limits
limits_out=$(mktemp -d)
sed -f $cases/limits_east_budget.sed signoff/redondo_ppe_1200.limits.toml > $limits_out/redondo_ppe_1200.limits.toml
expect pass "constraints/redondo_ppe_func.sdc is what" scripts/write_constraints signoff/redondo_ppe.limits.toml --check
expect pass "constraints/redondo_ppe_1200_func.sdc is what" scripts/write_constraints signoff/redondo_ppe_1200.limits.toml --check
expect fail 'core_outside -max 500 .context_outputs' scripts/write_constraints $limits_out/redondo_ppe_1200.limits.toml --check
rm -rf "$limits_out"

# path classes of a timing table
expect pass "prepare, cycles 3 and 4" scripts/path_classes $cases/path_classes_good.tsv
expect fail "1 missing endpoints match no class" scripts/path_classes $cases/path_classes_unknown.tsv

# power split of a sign-off instance table
expect pass "macro estimate                          3.40" scripts/power_split $cases/power_split_good.tsv --macro-mw fakeregfile_128x64=3.4
expect fail "the parts do not add up to total_w" scripts/power_split $cases/power_split_parts.tsv
expect fail "no instance of fakeregfile_32x46" scripts/power_split $cases/power_split_good.tsv --macro-mw fakeregfile_32x46=1.7

# power by mode: report tables, clock edges and inputs
expect pass "total 67.509 mW" scripts/power_modes --read-power $cases/power_report_good.txt
expect fail "no Pad, Total line" scripts/power_modes --read-power $cases/power_report_truncated.txt
expect fail "line 9 not understood: -nan" scripts/power_modes --read-instances $cases/power_instances_nan.txt
expect pass "core_clk 3 macro_clock_0 2" scripts/power_modes --read-vcd $cases/power_window_no_gate.vcd --nets core_clk macro_clock_0
expect fail "lacks 1 needed nets: g_engine\[0\].u_engine._0406_" scripts/power_modes --read-vcd $cases/power_window_no_gate.vcd \
  --nets core_clk "g_engine[0].u_engine._0406_"
expect fail "inputs missing or empty: $cases/missing.v" scripts/power_modes --netlist $cases/missing.v --spef $cases/missing.spef \
  --sdc constraints/redondo_ppe_1200_func.sdc --limits signoff/redondo_ppe_1200.limits.toml --lib $eco_libs --lef $lefs \
  --out "$(mktemp -u)"

rm -f "$log"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
