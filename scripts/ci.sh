#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

# Run one make target and record its outcome
step() {
    local name="$1"
    local started=$SECONDS
    echo "=== $name"
    if make --no-print-directory "$name" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "    passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "    FAILED in $((SECONDS - started)) s; last lines of build/ci/$name.log:"
        tail -n 30 "build/ci/$name.log" | sed 's/^/    | /'
    fi
}

for name in ${CI_STEPS:-check-model unit-tests signoff-function place equiv-placed signoff-early check-floorplan}; do
    step "$name"
done

echo
[ -n "$failures" ] && echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
