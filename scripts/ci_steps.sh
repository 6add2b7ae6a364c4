#!/usr/bin/env bash
# CI steps and their count
set -u

make=${MAKE:-make}
mkdir -p "$CI_LOG_DIR"
passed=0
failed=0

# Count one step by its exit status and time
count() {
    if [[ $2 -eq 0 ]]; then
        echo "ci: $1 passed in $3 s"
        passed=$((passed + 1))
    else
        echo "ci: $1 FAILED in $3 s"
        failed=$((failed + 1))
    fi
}

# Start the steps that need nothing built beside the others
for step in $CI_BACKGROUND; do
    echo "ci: $step started, log in $CI_LOG_DIR/$step.log"
    (
        start=$SECONDS
        $make "$step" > "$CI_LOG_DIR/$step.log" 2>&1
        echo "$? $((SECONDS - start))" > "$CI_LOG_DIR/$step.status"
    ) &
done

# Run the build steps in order, skipping those behind a stopped layout
layout=ok
for step in $CI_STEPS; do
    if [[ $layout != ok && " $CI_AFTER_LAYOUT " == *" $step "* ]]; then
        echo "ci: $step not run, the layout stopped before it"
        failed=$((failed + 1))
        continue
    fi
    echo "ci: $step"
    start=$SECONDS
    $make "$step"
    status=$?
    count "$step" $status $((SECONDS - start))
    if [[ $status -ne 0 && " $CI_LAYOUT " == *" $step "* ]]; then
        layout=stopped
    fi
done

# Collect the background steps
wait
for step in $CI_BACKGROUND; do
    echo "ci: $step, the end of its log"
    tail -n 12 "$CI_LOG_DIR/$step.log"
    read -r status seconds < "$CI_LOG_DIR/$step.status"
    count "$step" "$status" "$seconds"
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
