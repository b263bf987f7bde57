#!/bin/sh
# usage: run.sh [--expect STATUS] OUT PROOF[:TASK]...
set -u

expect=PASS
if [ "$1" = "--expect" ]; then
  expect=$2
  shift 2
fi
out=$1
shift

here=$(dirname "$0")
status=0
for item in "$@"; do
  proof=${item%%:*}
  task=
  [ "$item" != "$proof" ] && task=${item#*:}
  folder=$out/$proof${task:+_$task}
  work=$proof${task:+_$task}

  if ! python3 "$here/instrument.py" "$proof" "$folder"; then
    echo "formal $item: ERROR (no model)"
    status=1
    continue
  fi

  # the proof runs in its folder, so the .sby file names its sources relatively.
  # abc pdr took 23 s, 129 s and over 900 s on the proof of mutant 92 in three
  # runs on a loaded machine, so each proof has 30 minutes before it counts as
  # undecided
  start=$(date +%s)
  (cd "$folder" && timeout 1800 sby -f "$proof.sby" $task > sby.log 2>&1)
  result=$(cut -d' ' -f1 "$folder/$work/status" 2>/dev/null)
  [ -n "$result" ] || result=ERROR
  echo "formal $item: $result in $(( $(date +%s) - start )) s ($folder/sby.log)"
  if [ "$result" != "$expect" ]; then
    grep -E 'failed assertion|Assert failed|ERROR' "$folder/sby.log" | head -3
    status=1
  fi
done
exit $status
