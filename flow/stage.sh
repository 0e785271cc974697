#!/usr/bin/env bash
# usage: stage.sh keep|save WORK STAGE PREFIX INPUT...
#
# ORFS restarts a stage when an input's date is newer than its results, and a
# fresh checkout dates every file anew. A stage here is kept when its inputs'
# content equals that of its last good run: keep then dates the stage's results
# after the checkout, and otherwise removes them so that ORFS redoes the stage.
set -eu
action=$1
work=$2
stage=$3
prefix=$4
shift 4

stamp=$work/stamps/$stage.sha1
sum=$(cat "$@" | sha1sum | cut -d ' ' -f 1)
results=$work/results/asap7/idd_slice/base
logs=$work/logs/asap7/idd_slice/base
reports=$work/reports/asap7/idd_slice/base

case $action in
  keep)
    mapfile -t outputs < <(ls -d "$results/$prefix"* "$logs/$prefix"* "$reports/$prefix"* 2> /dev/null | sort)
    if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ] && [ ${#outputs[@]} -gt 0 ]; then
      # Every result of the stage gets one date, so that none is newer than
      # another that ORFS makes from it. Synthesis also reads the objects and
      # writes clock_period.txt and mem.json without a stage prefix: left older
      # than the checkout's SDC, they made ORFS redo synthesis (release-3), and
      # dated after the results, a few microseconds were enough to do the same
      # (release-1.0). They are dated one second before the results.
      now=$(date +%s)
      if [ "$stage" = synth ]; then
        [ -d "$work/objects" ] && find "$work/objects" -exec touch -d "@$((now - 1))" {} +
        touch -c -d "@$((now - 1))" "$results/clock_period.txt" "$results/mem.json"
      fi
      touch -c -d "@$now" "${outputs[@]}"
      echo "stage $stage: inputs unchanged, ${#outputs[@]} results kept"
    else
      rm -f "$stamp" "$results/$prefix"*
      echo "stage $stage: inputs changed or not built, stage redone"
    fi
    ;;
  save)
    mkdir -p "$work/stamps"
    echo "$sum" > "$stamp"
    ;;
  *)
    echo "stage.sh: unknown action $action"
    exit 2
    ;;
esac
