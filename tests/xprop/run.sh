#!/usr/bin/env bash
# usage: run.sh [--seed N] [--patch FILE] [--design FILE.json] WORK_FOLDER
# XPROP_SIMULATOR is the four-state simulator's command, with {list}, {top} and {seed} to be filled in.
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "xprop: $*"
  echo "XPROP FAIL"
  exit 1
}

seed=1
patch_file=""
design=design.json
while [ $# -gt 1 ]; do
  case $1 in
    --seed) seed=$2; shift 2 ;;
    --patch) patch_file=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    *) fail "unknown option $1" ;;
  esac
done
[ $# -eq 1 ] || fail "usage: run.sh [--seed N] [--patch FILE] [--design FILE.json] WORK_FOLDER"
work=$1

[ -n "${XPROP_SIMULATOR:-}" ] || fail "XPROP_SIMULATOR is not set"
cells="${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -s "$cells" ] || fail "the kit's sequential cell models are not at $cells"
grep -q "module ICGx1_ASAP7_75t_R\b" "$cells" || fail "$cells has no ICGx1_ASAP7_75t_R"

# design files as the design file lists them, copied so that a patch never touches the checkout
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "$design could not be read"
rm -rf "$work"
mkdir -p "$work/source"
cp --parents $files models/fakeregfile_128x64.sv models/fakeregfile_32x46.sv tests/xprop/xprop_tb.sv "$work/source" \
  || fail "design files could not be copied"
if [ -n "$patch_file" ]; then
  [ -s "$patch_file" ] || fail "patch $patch_file is missing"
  patch -p1 -d "$work/source" < "$patch_file" > "$work/patch.log" 2>&1 || fail "patch $patch_file does not apply, see $work/patch.log"
  echo "xprop: applied $patch_file"
fi

# the clock gates run on the kit's own model, which the -v line keeps from being a top
list="$work/files.f"
{
  echo "-v $cells"
  for file in models/fakeregfile_128x64.sv models/fakeregfile_32x46.sv $files tests/xprop/xprop_tb.sv; do
    echo "$work/source/$file"
  done
} > "$list"

command=${XPROP_SIMULATOR//\{list\}/$list}
command=${command//\{top\}/xprop_tb}
command=${command//\{seed\}/$seed}
read -r -a words <<< "$command"
echo "xprop: ${words[*]}"
"${words[@]}" > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"

[ "$status" -eq 0 ] || fail "the simulation ended with status $status"
[ "$(grep -v '^\s*$' "$work/sim.log" | tail -1)" = "XPROP PASS" ] || fail "the last line of $work/sim.log is not XPROP PASS"
