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
    shift 2
    make --no-print-directory DESIGN="$design" "$@" "$target" 2>&1 \
        | tee -a "build/logs/signoff_$design.log" | sed -u "s/^/$design: /"
}

# Wait for a free command slot
# At most $slots commands run at once, to keep within the machine's memory.
take_slot() {
    local design="$1"
    while true; do
        if ( flock 9
             running=$(find build/logs -maxdepth 1 -name 'signoff_*.running' | wc -l)
             [ "$running" -lt "$slots" ] && touch "build/logs/signoff_$design.running" ) 9> build/logs/slots.lock; then
            return
        fi
        sleep 20
    done
}

# Sign off one design and run its own checks
# A speed grade's checks compare its abstract with its released tile's, so
# they wait until that tile's checks have written it.
sign_off() {
    local design="$1" released
    if [ "$(cat "build/logs/signoff_$design.layout")" != 0 ]; then
        echo "signoff: $design has no layout to sign off, see build/logs/signoff_$design.log"
        touch "build/logs/signoff_$design.checked"
        return
    fi
    take_slot "$design"
    run "$design" signoff-command SIGNOFF_CORES="$cores"
    echo $? > "build/logs/signoff_$design.command"
    rm -f "build/logs/signoff_$design.running"
    released=$(make --no-print-directory -s DESIGN="$design" grade-of)
    if [ -n "$released" ]; then
        while [ ! -f "build/logs/signoff_$released.checked" ]; do
            sleep 20
        done
    fi
    run "$design" signoff-checks
    touch "build/logs/signoff_$design.checked"
}

# Build the layouts and sign each off as soon as it is built
# An ECO design starts from its base design's routed layout, so the ECOs
# (named *_eco*) wait until the base layouts are built.
# A command's run is held up by a few single-threaded timing audits (about
# half an hour each for the released tile on this machine, where a whole
# command took about an hour at -j 8), so the commands run side by side at
# a share of the cores each. The command holds back its tools until their
# estimated memory fits in 80% of the machine and counts only its own, so
# the share is kept small: at -j 3 each command's own process held about
# 5 GB and its tools a few GB more.
cores=${SIGNOFF_CORES_EACH:-3}
slots=${SIGNOFF_COMMANDS:-3}
for design in $designs; do
    : > "build/logs/signoff_$design.log"
    rm -f "build/logs/signoff_$design.layout" "build/logs/signoff_$design.command" "build/logs/signoff_$design.checked" \
        "build/logs/signoff_$design.running"
done

# Build each wave's layouts, then sign them off
# The ECO layouts wait only for the base layouts, and the ECO commands for a
# free slot, so they follow the first command that ends.
for wave in base eco; do
    layouts=""
    for design in $designs; do
        case "$design" in
            *_eco*) [ "$wave" = eco ] || continue ;;
            *) [ "$wave" = base ] || continue ;;
        esac
        ( run "$design" signoff-layout; echo $? > "build/logs/signoff_$design.layout" ) &
        layouts="$layouts $!"
    done
    [ -z "$layouts" ] || wait $layouts
    for design in $designs; do
        case "$design" in
            *_eco*) [ "$wave" = eco ] || continue ;;
            *) [ "$wave" = base ] || continue ;;
        esac
        sign_off "$design" &
    done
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
