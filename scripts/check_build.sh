#!/usr/bin/env bash
# ============================================================================
# check_build.sh    Steps that a stop cut short, and finished steps
# ============================================================================
set -euo pipefail

# A step writes NAME.start, holding its make target, when it begins and
# NAME.done when its session has ended well. A start marker without a later
# done marker is a step that was cut: its target may be partly written, so
# it is removed and make runs the step again.
log=${1:?usage: check_build.sh LOG_FOLDER}
if [ ! -d "$log" ]; then
    echo "check_build: no log folder $log, nothing was built"
    exit 0
fi

finished=0
cut=0
shopt -s nullglob
# A finished step keeps its done marker; the stray mover removes its start
# marker once the session has ended, so finished steps are counted by their
# done markers
for done_marker in "$log"/*.done; do
    step=$(basename "$done_marker" .done)
    start=$log/$step.start
    if [ ! -e "$start" ] || [ ! "$done_marker" -ot "$start" ]; then
        finished=$((finished + 1))
    fi
done
for start in "$log"/*.start; do
    step=$(basename "$start" .start)
    done_marker=$log/$step.done
    if [ -e "$done_marker" ] && [ ! "$done_marker" -ot "$start" ]; then
        continue
    fi
    target=$(head -n 1 "$start")
    if [ -z "$target" ]; then
        echo "check_build: $start names no target"
        exit 1
    fi
    cut=$((cut + 1))
    case $target in
        */*)
            rm -f "$target"
            echo "check_build: step $step was cut short, $target removed"
            ;;
        *)
            echo "check_build: step $step was cut short ($target)"
            ;;
    esac
    rm -f "$start"
done
echo "check_build: $finished steps finished, $cut cut short"
