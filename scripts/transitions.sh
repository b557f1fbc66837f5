#!/usr/bin/env bash
# Transitions of the layout stages in each mode, against the limits that the mode's constraints set on its clocks
# (scripts/transitions.tcl with TRANS_MODE), and the flow's limits reports summed up (scripts/limits_summary.py).
# Every pin inside the pad ring counts, untimed pins included, and the script fails if one is over a limit of any
# mode at the final stage, or if a stage or mode could not be read.
# TRANS_LEFS, TRANS_LIBS, TRANS_PLATFORM, TRANS_DIR (the stages' DEFs and limits reports), TRANS_SPEF (the final
# stage's parasitics), TRANS_SDCS (one file a mode, named after the mode up to its first underscore); TRANS_STAGES
# and TRANS_LOGS are optional.
set -u

stages=${TRANS_STAGES:-place cts groute final}
logs=${TRANS_LOGS:-$TRANS_DIR/transitions}
script_dir=$(dirname "$0")

[ -n "$TRANS_SDCS" ] || { echo "transitions: no mode's constraints given"; exit 1; }
for sdc in $TRANS_SDCS; do
  test -e "$sdc" || { echo "transitions: $sdc is missing"; exit 1; }
done
test -e "$TRANS_SPEF" || { echo "transitions: $TRANS_SPEF is missing, run the sign-off first"; exit 1; }
case " $stages " in
  *" final "*) ;;
  *) echo "transitions: the stages ($stages) leave out the final one, which the verdict is on"; exit 1;;
esac
mkdir -p "$logs"

# the modes of a stage side by side, one thread each
failed=0
for stage in $stages; do
  spef=
  [ "$stage" = final ] && spef=$TRANS_SPEF
  pids=()
  modes=()
  for sdc in $TRANS_SDCS; do
    mode=$(basename "$sdc" .sdc)
    mode=${mode%%_*}
    TRANS_DEF=$TRANS_DIR/$stage.def TRANS_SDC=$sdc TRANS_TAG=$stage TRANS_MODE=$mode TRANS_SPEF=$spef \
      openroad -exit -no_init -threads 1 "$script_dir/transitions.tcl" > "$logs/${stage}_$mode.log" 2>&1 &
    pids+=($!)
    modes+=("$mode")
  done
  for index in "${!pids[@]}"; do
    log=$logs/${stage}_${modes[$index]}.log
    if ! wait "${pids[$index]}"; then
      echo "transitions $stage ${modes[$index]}: the run failed, from $log:"
      tail -5 "$log"
      failed=1
      continue
    fi
    grep "^transitions" "$log"
    if [ "$stage" = final ]; then
      over=$(sed -n "s/^transitions final ${modes[$index]}: \([0-9]*\) pins inside the ring over a limit$/\1/p" "$log")
      if [ -z "$over" ]; then
        echo "transitions final ${modes[$index]}: no count of the pins over a limit in $log"
        failed=1
      elif [ "$over" -gt 0 ]; then
        failed=1
      fi
    fi
  done
done

reports=()
for stage in $stages; do
  reports+=("$TRANS_DIR/${stage}_limits.rpt")
done
python3 "$script_dir/limits_summary.py" "${reports[@]}" || failed=1

# the final stage by mode
for sdc in $TRANS_SDCS; do
  mode=$(basename "$sdc" .sdc)
  mode=${mode%%_*}
  grep -h "^transitions final $mode: .* over [0-9.]* ns" "$logs/final_$mode.log" 2>/dev/null \
    | sed -n "s/^transitions final $mode: \([a-z]*\) worst \([0-9.]*\) ns at \([^;]*\); \([0-9]*\) pins on \([0-9]*\) nets over \([0-9.]*\) ns.*/transitions summary: final $mode \1 \4 pins on \5 nets over \6 ns, worst \2 ns at \3/p"
done
if [ $failed = 1 ]; then
  echo "transitions: FAIL, pins inside the ring over a limit at the final stage, or a stage that was not read"
  exit 1
fi
echo "transitions: pass, no pin inside the ring over a limit of any mode at the final stage"
