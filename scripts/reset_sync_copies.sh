#!/usr/bin/env bash
# Reset synchronizer copies through the bench
#
#   scripts/reset_sync_copies.sh COMMIT WORK_FOLDER OUTPUT
#
# Each copy of COMMIT has one alteration of rtl/sova_reset_sync.sv and runs
# the twelve bench runs through the sign-off command; OUTPUT gets one line
# per copy with the bench check's line and the runs that failed.

set -u
commit=$1
work=$2
output=$3
mkdir -p "$work"

declare -A change
change[none]=''
change[clear_n]='s/\.RESET_B(sync_stage1)/.RESET_B(clear_n)/'
change[no_clear]="s/\\.RESET_B(sync_stage1)/.RESET_B(1'b1)/"
change[d_stage1]="s/\\.D(1'b1)/.D(sync_stage1)/"
change[from_stage1]='s/assign reset_n = sync_stage2 | test_mode;/assign reset_n = sync_stage1 | test_mode;/'
change[third]="s/assign reset_n = sync_stage2 | test_mode;/logic sync_stage3;\\n  always_ff @(posedge clk or negedge clear_n) if (!clear_n) sync_stage3 <= 1'b0; else sync_stage3 <= sync_stage2;\\n  assign reset_n = sync_stage3 | test_mode;/"

echo "# copies of rtl/sova_reset_sync.sv at commit $commit through signoff run signoff/regent_sova.toml --only design,bench, written by scripts/reset_sync_copies.sh" > "$output"
for name in none clear_n no_clear d_stage1 from_stage1 third; do
  echo "== copy $name"
  tree=$work/$name
  rm -rf "$tree"
  mkdir -p "$tree"
  git archive "$commit" | tar -x -C "$tree"

  # alter the copy, and stop if the change did not apply
  if [ -n "${change[$name]}" ]; then
    sed -i "${change[$name]}" "$tree/rtl/sova_reset_sync.sv"
    if git show "$commit:rtl/sova_reset_sync.sv" | cmp -s - "$tree/rtl/sova_reset_sync.sv"; then
      echo "$name: the alteration did not apply" | tee -a "$output"
      exit 1
    fi
  fi

  # run the bench and list the runs whose last line is BENCH FAIL
  (cd "$tree" && signoff run signoff/regent_sova.toml --only design,bench --out "$tree/out" > "$tree/out.log" 2>&1)
  bench=$(grep -E '^(PASS|FAIL|ERROR) +bench' "$tree/out.log" | head -1)
  if [ -z "$bench" ]; then
    echo "$name: no bench line in $tree/out.log" | tee -a "$output"
    exit 1
  fi
  failed=""
  for log in "$tree"/out/bench/run.*.log; do
    [ "$(grep -v '^- \|^SIGNOFF\|^$' "$log" | tail -1)" = "BENCH PASS" ] || failed="$failed ${log##*/run.}"
  done
  echo "$name: $bench; failing runs:${failed:- none}" | sed 's/\.log//g' | tee -a "$output"
done
