#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

# Steps
# The model, the unit benches and the design descriptions are shared by both
# designs and run once. The rest runs for each design.
# The patched copy of ECO 1 is made once here, since the speed grade's and
# base B's streams both read it and would otherwise apply it at once.
shared_steps=${CI_SHARED_STEPS:-check-model unit-tests check-designs eco-source}
design_steps=${CI_STEPS:-signoff-function place equiv-placed signoff-early check-floorplan}
designs=${CI_DESIGNS:-soapberry_tc soapberry_tc_m32}

# Steps of each design's ECO
# None by default. With the speed grade's stream beside the two designs and
# the ECO designs' function checks after them, CI took 24 minutes on commit
# f78a791, over its 20. The ECO designs' function checks therefore run only
# in make signoff, in each ECO design's sign-off command. CI_ECO_STEPS puts them
# back into the stream of their base design.
eco_steps=${CI_ECO_STEPS:-}
eco_suffix=_eco1

# Sign-off width of each design
# The two designs run side by side. The derivative is larger and sets the
# length of the run, so it gets 8 jobs and the released design 4, which with
# the placement threads stays near the 15 cores of the machine. Unlike whole
# sign-off runs, the function checks and the early run need a few GB each
# (3.3 GB at most seen, the derivative's early run), so two may overlap.
declare -A cores=([soapberry_tc]=4 [soapberry_tc_m32]=8 [soapberry_tc_eco1]=4 [soapberry_tc_m32_eco1]=8 [soapberry_tc_f900]=4
    [soapberry_tc_f900b]=4)

# Steps of the speed grade
# The speed grade runs its function checks on the patched copy at its own
# period, and its flow through global placement with the early sign-off, in
# a stream of its own beside the two designs.
grades=${CI_GRADES:-soapberry_tc_f900 soapberry_tc_f900b}
declare -A grade_steps=([soapberry_tc_f900]="signoff-function place signoff-early check-floorplan")

# Steps of base B
# Base B shares the speed grade's RTL, bench and period, so its function
# checks would repeat the speed grade's and are left out. Its flow runs
# through global placement with the early sign-off, and the spare report
# holds the spare field from its creation to placement.
grade_steps[soapberry_tc_f900b]="place signoff-early check-floorplan spare-report-placed"
if [ -n "${CI_GRADE_STEPS:-}" ]; then
    for grade in $grades; do
        grade_steps[$grade]=$CI_GRADE_STEPS
    done
fi

# Run one make target for a design and record its outcome under a group
step() {
    local group="$1" design="$2" name="$3" log="build/ci/$1/$3.log"
    local started=$SECONDS
    mkdir -p "build/ci/$group"
    echo "=== $group: $name"
    if make --no-print-directory DESIGN="$design" SIGNOFF_CORES="${cores[$design]:-4}" "$name" > "$log" 2>&1; then
        echo "passed $group:$name" >> "build/ci/$group/outcomes"
        echo "    $group: $name passed in $((SECONDS - started)) s"
    else
        echo "failed $group:$name" >> "build/ci/$group/outcomes"
        echo "    $group: $name FAILED in $((SECONDS - started)) s; last lines of $log:"
        tail -n 30 "$log" | sed "s/^/    $group | /"
    fi
}

groups="shared $designs"
for design in $designs; do
    groups="$groups $design$eco_suffix"
done
groups="$groups $grades"
for group in $groups; do
    rm -f "build/ci/$group/outcomes"
done

# Run the shared steps
for name in $shared_steps; do
    step shared soapberry_tc "$name"
done

# Run each design's steps, the designs side by side
for design in $designs; do
    (
        for name in $design_steps; do
            step "$design" "$design" "$name"
        done
        for name in $eco_steps; do
            step "$design$eco_suffix" "$design$eco_suffix" "$name"
        done
    ) &
done
for grade in $grades; do
    (
        for name in ${grade_steps[$grade]:-}; do
            step "$grade" "$grade" "$name"
        done
    ) &
done
wait

passed=0
failed=0
failures=""
for group in $groups; do
    [ -f "build/ci/$group/outcomes" ] || continue
    while read -r outcome name; do
        if [ "$outcome" = passed ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures="$failures $name"
        fi
    done < "build/ci/$group/outcomes"
done

# Count a step that left no outcome, such as one whose stream was killed, as failed
expected=$(( $(wc -w <<< "$shared_steps") + $(wc -w <<< "$designs") * ($(wc -w <<< "$design_steps") + $(wc -w <<< "$eco_steps")) ))
for grade in $grades; do
    expected=$((expected + $(wc -w <<< "${grade_steps[$grade]:-}")))
done
if [ $((passed + failed)) -lt "$expected" ]; then
    failures="$failures ($((expected - passed - failed)) without an outcome)"
    failed=$((expected - passed))
fi

echo
[ -n "$failures" ] && echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
