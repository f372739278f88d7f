#!/usr/bin/env bash
# Soft reset before a short stop: runs the bench of the checkout on the RTL
# of an earlier commit and on the checkout's own RTL, and writes the count
# of errors by step series, the BENCH lines and the first errors of each
# series. The earlier RTL must fail the new steps and the checkout's must
# pass them.
#
#   scripts/short_stop_old_rtl.sh OLD_COMMIT OUTPUT
#
# Work folders go under build/short_stop. Exit status 0 only where the
# earlier RTL fails and the checkout's passes.

set -u
cd "$(dirname "$0")/.."
old=$1
output=$2
work=$(pwd)/build/short_stop
rm -rf "$work"
mkdir -p "$work"
head=$(git rev-parse --short HEAD)
old_short=$(git rev-parse --short "$old")

# the earlier commit's rtl/ and design.json with this checkout's bench,
# sign-off configuration and locked limits
git worktree remove --force "$work/old" 2>/dev/null
git worktree add -q --detach "$work/old" "$old" || exit 1
cp -r tb "$work/old/"
git show "$old":signoff/regent_sova.toml > "$work/old/signoff/regent_sova.toml"
mkdir -p "$work/old.build"
ln -sfn "$work/old.build" "$work/old/build"

run_bench() {
  local root=$1 out=$2
  (cd "$root" && signoff run signoff/regent_sova.toml --only design,bench --out "$out" > "$out.log" 2>&1)
  # reset_soft with both channels at 12.048 ns, from the same bench binary
  (cd "$root" && prlimit --fsize=50000000 --core=0 --stack=1000000000 "$out/bench/obj/bench" \
     +verilator+seed+1 +test=reset_soft +period_ns=12.048 > "$out/reset_soft_12.log" 2>&1)
}

run_bench "$work/old" "$work/old.build/bench" &
run_bench "$(pwd)" "$work/new" &
wait

# one log's errors by series
series() {
  local log=$1
  if [ ! -s "$log" ]; then
    echo "    missing log $log"
    return 1
  fi
  local pairs between others
  pairs=$(grep ERROR "$log" | grep -c 'two soft reset beats')
  between=$(grep ERROR "$log" | grep -c 'after lock rose from a stop')
  others=$(grep ERROR "$log" | grep -vc 'two soft reset beats\|after lock rose from a stop')
  echo "$(basename "$log"): $(grep -c ERROR "$log") error lines ($pairs in the series with two beats, $between in the series with a beat just after lock rose, $others others); $(grep '^BENCH' "$log" || echo 'no BENCH line')"
  grep -h 'short stop:' "$log" | sed 's/^/    /'
  grep ERROR "$log" | grep 'two soft reset beats' | head -2 | sed 's/^/    /'
  grep ERROR "$log" | grep 'after lock rose from a stop' | head -2 | sed 's/^/    /'
  grep ERROR "$log" | grep -v 'two soft reset beats\|after lock rose from a stop' | head -2 | sed 's/^/    /'
}

report() {
  local out=$1
  grep -E '^(PASS|FAIL)  bench' "$out.log" || echo "no bench line in $out.log"
  series "$out/bench/run.test=reset_lock.log"
  series "$out/bench/run.test=reset_soft,channel_ns=20,channel1_ns=27.log"
  series "$out/reset_soft_12.log"
}

{
  echo "# soft reset before a short stop: written by scripts/short_stop_old_rtl.sh $old_short at $head on $(date -u +%Y-%m-%d)."
  echo "# The bench of $head runs through signoff run signoff/regent_sova.toml --only design,bench (Verilator, RTL), and"
  echo "# reset_soft once more with both channels at 12.048 ns from the same binary; for each log, the error lines by"
  echo "# step series, the BENCH line, the series' summary line and the first errors of each series"
  echo
  echo "## rtl/ and design.json of $old_short"
  report "$work/old.build/bench"
  echo
  echo "## rtl/ and design.json of $head"
  report "$work/new"
} > "$output"

git worktree remove --force "$work/old"
cat "$output"

# the earlier RTL must fail both reset runs, and this checkout's must pass every run
old_fail=$(grep -c '^BENCH FAIL' "$work/old.build/bench/bench/run.test=reset_lock.log" \
  "$work/old.build/bench/bench/run.test=reset_soft,channel_ns=20,channel1_ns=27.log" "$work/old.build/bench/reset_soft_12.log" \
  | awk -F: '{s += $2} END {print s}')
new_pass=$(grep -c '^BENCH PASS' "$work/new/bench/run.test=reset_lock.log" \
  "$work/new/bench/run.test=reset_soft,channel_ns=20,channel1_ns=27.log" "$work/new/reset_soft_12.log" \
  | awk -F: '{s += $2} END {print s}')
if [ "$old_fail" -eq 3 ] && [ "$new_pass" -eq 3 ] && grep -q '^PASS  bench' "$work/new.log"; then
  echo "short_stop_old_rtl: the RTL of $old_short fails the three reset runs and that of $head passes the whole bench"
else
  echo "short_stop_old_rtl: FAIL: $old_fail of 3 reset runs failed on $old_short, $new_pass of 3 passed on $head"
  exit 1
fi
