#!/bin/bash
# Build and run the protocol models with rumur, usage: run.sh [build folder]
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-$root/build/model}
mkdir -p "$out"
out=$(cd "$out" && pwd)

failures=0
passes=0

# check NAME MODEL VARIANT EXPECT [sed expression ...]
# EXPECT is "pass" for the design, or the message that the planted fault
# must produce. Deadlock detection is off because neither model ever stops
# (host writes and idle cycles go on), and the liveness properties cover it.
check() {
  local name=$1 model=$2 variant=$3 expect=$4
  shift 4
  local edits=(-e "s/^  VARIANT : DESIGN;/  VARIANT : $variant;/")
  for edit in "$@"; do
    edits+=(-e "$edit")
  done
  sed "${edits[@]}" "$here/$model" > "$out/$name.m"

  rumur --quiet --threads 2 --deadlock-detection off --colour off \
    --set-capacity 268435456 --output "$out/$name.c" "$out/$name.m"
  cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  local start=$SECONDS
  local status=0
  "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1)

  local verdict=FAIL
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
      verdict=PASS
    fi
  else
    if [ $status -ne 0 ] && grep -qF "$expect" "$out/$name.log"; then
      verdict=PASS
    fi
  fi
  if [ $verdict = PASS ]; then
    passes=$((passes + 1))
  else
    failures=$((failures + 1))
  fi
  printf '%-4s %-40s %6ss  %s\n' "$verdict" "$name" "$seconds" "$states"
}

# Designs
check merge_protocol merge_protocol.m DESIGN pass
check bank_pipeline bank_pipeline.m DESIGN pass

# The liveness pass of the cycle model runs past five minutes at full
# budget, so the bank is shown to drain at one break and one snoop.
check bank_pipeline_liveness bank_pipeline.m DESIGN pass \
  's/^  BREAKS : 2;/  BREAKS : 1;/' \
  's/^  SNOOPS : 2;/  SNOOPS : 1;/' \
  's/^  CHECK_LIVENESS : false;/  CHECK_LIVENESS : true;/'

# Planted faults, each of which must be found
check merge_break_before_increment merge_protocol.m BREAK_BEFORE_INCREMENT \
  'invariant "count: share count equals the users of the frame" failed'
check merge_open_before_owed_beats merge_protocol.m OPEN_BEFORE_OWED_BEATS \
  'verify response for a merge slot that expects none'
check merge_write_spares_ready merge_protocol.m WRITE_SPARES_READY \
  'data: remap onto a frame of other content'
check merge_tag_freed_while_presented merge_protocol.m TAG_FREED_WHILE_PRESENTED \
  'verify response for a merge slot that expects none'
check merge_source_reads_early merge_protocol.m SOURCE_READS_EARLY \
  'data: remap onto a frame of other content'
check merge_freed_frame_reads_any merge_protocol.m FREED_FRAME_READS_ANY \
  'ownership: remap onto a free frame'
check merge_count_checked_after_reset merge_protocol.m COUNT_CHECKED_AFTER_RESET \
  'invariant "count: share count equals the users of the frame" failed'
check merge_saturated_break_skipped merge_protocol.m SATURATED_BREAK_SKIPPED \
  'invariant "count: share count equals the users of the frame" failed'

check bank_break_before_update bank_pipeline.m BREAK_BEFORE_UPDATE \
  'count: break entered the bank ahead of an owed share increment'
check bank_held_unblocked bank_pipeline.m HELD_UNBLOCKED \
  'ownership: remap issued past a break that released its entry'
check bank_pick_unfiltered bank_pipeline.m PICK_UNFILTERED \
  'remap from a slot that is not ready'
check bank_no_break_kill bank_pipeline.m NO_BREAK_KILL \
  'order: remap in the cycle after a break of its handle was taken'
check bank_no_snoop_history bank_pipeline.m NO_SNOOP_HISTORY \
  'order: remap after a snooped write to the page or the candidate'
check bank_tag_freed_while_presented bank_pipeline.m TAG_FREED_WHILE_PRESENTED \
  'verify beat for a merge slot that expects none'
check bank_no_snoop_kill bank_pipeline.m NO_SNOOP_KILL \
  'order: remap after a snooped write to the page or the candidate'

echo "model: $passes passed, $failures failed"
[ $failures -eq 0 ]
