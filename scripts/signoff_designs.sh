#!/usr/bin/env bash
# Whole sign-off of several designs

set -u -o pipefail
cd "$(dirname "$0")/.."
if [ $# -eq 0 ]; then
    echo "usage: signoff_designs.sh DESIGN..." >&2
    exit 2
fi
designs="$*"
mkdir -p build/logs

# Run one make target for a design
# Every line goes to the design's log and to the terminal behind its name.
run() {
    local design="$1" target="$2"
    make --no-print-directory DESIGN="$design" "$target" 2>&1 \
        | tee -a "build/logs/signoff_$design.log" | sed -u "s/^/$design: /"
}

# Build the layouts side by side
# An ECO design starts from its base design's routed layout, so the ECOs
# (named *_eco*) wait until the base layouts are built.
for design in $designs; do
    : > "build/logs/signoff_$design.log"
    rm -f "build/logs/signoff_$design.layout" "build/logs/signoff_$design.command"
done
for wave in base eco; do
    for design in $designs; do
        case "$design" in
            *_eco*) [ "$wave" = eco ] || continue ;;
            *) [ "$wave" = base ] || continue ;;
        esac
        ( run "$design" signoff-layout; echo $? > "build/logs/signoff_$design.layout" ) &
    done
    wait
done

# Sign off one design at a time, each beside the own checks of the one before
# The sign-off command holds back its tools until their estimated memory fits
# in 80% of the machine, and it counts only its own, so two commands at once
# could each take that share. At -j 8 the derivative's command peaked at
# 20.5 GB with its tools (72,000 placed cells, sampled every 2 s) and the
# released design's largest process alone held 7.2 GB (run signoff-5). So the
# commands run one after the other at full width, and the own checks, which
# need a few GB, run beside the next design's command.
for design in $designs; do
    if [ "$(cat "build/logs/signoff_$design.layout")" = 0 ]; then
        run "$design" signoff-command
        echo $? > "build/logs/signoff_$design.command"
    else
        echo "signoff: $design has no layout to sign off, see build/logs/signoff_$design.log"
    fi
    wait
    ( [ -f "build/logs/signoff_$design.command" ] && run "$design" signoff-checks ) &
done
wait

# Count the steps
# Each design has the sign-off command and its own checks, five or, for a
# speed grade, six. A step that never ran counts as failed.
failed=0
total=0
for design in $designs; do
    count=1
    [ "$(cat "build/logs/signoff_$design.command" 2>/dev/null)" = 0 ] && count=0
    own=$(make --no-print-directory -s DESIGN="$design" own-checks-count)
    checks=$(sed -n "s/^signoff-checks: $design: \([0-9]*\) of $own checks failed$/\1/p" "build/logs/signoff_$design.log")
    count=$((count + ${checks:-$own}))
    echo "signoff: $design: $count of $((own + 1)) steps failed"
    failed=$((failed + count))
    total=$((total + own + 1))
done
echo "signoff: $failed of $total steps failed"
[ "$failed" -eq 0 ]
