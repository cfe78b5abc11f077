#!/usr/bin/env bash
# usage: run.sh WORK_FOLDER [TEST ...]
# Runs the bench of the 1,200 MHz grade twice on the same simulator and seed: on release 2.2's RTL with the
# rules of releases 1.1 and 2.2 (PPE_RULES 11), and on release 2.3's RTL with its rules (PPE_RULES 23). It
# writes each run's log and the difference of the two logs by test, with every context that leaves and every
# ring read printed (the bench's +trace), so that the cases that changed with release 2.3 are seen and every
# other line is seen equal. It fails when a run fails to build or run, or
# does not end in BENCH PASS. BENCH_SIMULATOR is the simulator's command, with {list}, {top}, {seed}, {defines}
# and {plusargs} to be filled in.
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "bench_diff: $*"
  echo "BENCH DIFF FAIL"
  exit 1
}

[ $# -ge 1 ] || fail "usage: run.sh WORK_FOLDER [TEST ...]"
work=$1; shift
tests=("$@")
[ ${#tests[@]} -gt 0 ] || tests=(workload random policer clear clear_phase core_reset ring_reset init malformed time ring limits)
[ -n "${BENCH_SIMULATOR:-}" ] || fail "BENCH_SIMULATOR is not set"
cells="${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -s "$cells" ] || fail "the kit's sequential cell models are not at $cells"
period=$(python3 -c 'import json; print(json.load(open("design_1200.json"))["clocks"][0]["period_ns"])' 2>/dev/null) \
  || fail "design_1200.json gives no core clock period"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design_1200.json"))["files"]))') \
  || fail "design_1200.json could not be read"
for file in release/2.2/ppe_refill.sv release/2.2/ppe_control.sv; do [ -s $file ] || fail "$file is missing"; done

rm -rf "$work"; mkdir -p "$work"
for release in 2.2 2.3; do
  list="$work/$release.f"
  {
    echo "-v $cells"
    for file in models/fakeregfile_128x64.sv models/fakeregfile_32x46.sv $files tb/ppe_model.sv tb/ppe_tb.sv; do
      if [ $release = 2.2 ] && [ -e release/2.2/$(basename $file) ]; then echo release/2.2/$(basename $file); else echo $file; fi
    done
  } > "$list"
  rules=$([ $release = 2.2 ] && echo 11 || echo 23)
  for test in "${tests[@]}"; do
    plusargs="+test=$test +period_ns=$period +trace"
    [ $test = limits ] && plusargs="$plusargs +preload=tests/cases/limits_preload.txt"
    command=${BENCH_SIMULATOR//\{list\}/$list}
    command=${command//\{top\}/ppe_tb}
    command=${command//\{seed\}/1}
    command=${command//\{defines\}/-D PPE_RULES=$rules}
    command=${command//\{plusargs\}/$plusargs}
    read -r -a words <<< "$command"
    "${words[@]}" > "$work/$release.$test.log" 2>&1
    status=$?
    [ $status -eq 0 ] || fail "release $release, test $test ended with status $status, see $work/$release.$test.log"
    grep -q "^BENCH PASS" "$work/$release.$test.log" || fail "release $release, test $test: no BENCH PASS in $work/$release.$test.log"
  done
done

# the two logs of each test, with the simulator's own lines and times left out
report="$work/bench_diff.txt"
{
  echo "# written by tests/bench_diff/run.sh: the bench on release 2.2's RTL with rules 11 against release 2.3's RTL with rules 23, seed 1, core clock $period ns"
  for test in "${tests[@]}"; do
    for release in 2.2 2.3; do
      grep -E '^(PASS|FAIL|BENCH|saturation flag|test |FIGURE|TRACE)' "$work/$release.$test.log" > "$work/$release.$test.lines"
    done
    lines=$(wc -l < "$work/2.3.$test.lines")
    changed=$(diff "$work/2.2.$test.lines" "$work/2.3.$test.lines" | grep -c '^[<>]')
    echo "== $test: $lines lines of release 2.3, $changed lines differ"
    diff "$work/2.2.$test.lines" "$work/2.3.$test.lines" | grep '^[<>]' | sed 's/^</  2.2:/; s/^>/  2.3:/'
  done
} > "$report"
cat "$report"
echo "BENCH DIFF DONE"
