#!/usr/bin/env bash
# Sign-off steps and their verdicts
set -u

make=${MAKE:-make}
mkdir -p "$STEP_LOG_DIR"
failed=0
summary=()

# Run one make target, its output shown and kept in a log
run_step() {
    local step=$1
    shift
    local start=$SECONDS
    local status
    local verdict
    echo "signoff: $step, log in $STEP_LOG_DIR/$step.log"
    $make "$step" "$@" 2>&1 | tee "$STEP_LOG_DIR/$step.log"
    status=${PIPESTATUS[0]}
    if [[ $status -eq 0 ]]; then
        verdict=PASS
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    summary+=("$(printf '%-24s %-4s %6d s' "$step" "$verdict" $((SECONDS - start)))")
    echo "signoff: $step $verdict"
    return "$status"
}

# Build the layout to GDS, then judge it
build=ok
run_step "$BUILD_STEP" $BUILD_ARGS || build=stopped
for step in $STEPS; do
    if [[ $build != ok ]]; then
        echo "signoff: $step not run, the build stopped"
        summary+=("$(printf '%-24s %-4s %s' "$step" FAIL "not run, the build stopped")")
        failed=$((failed + 1))
        continue
    fi
    run_step "$step"
done

# One verdict a step, then the sign-off command's own
echo
echo "signoff: verdicts"
for line in "${summary[@]}"; do
    echo "  $line"
done
if [[ -f $STEP_LOG_DIR/$SIGNOFF_STEP.log ]]; then
    grep -h "^SIGNOFF " "$STEP_LOG_DIR/$SIGNOFF_STEP.log" | tail -1 | sed 's/^/  sign-off command: /'
fi
echo "signoff: $failed of $((1 + $(wc -w <<< "$STEPS"))) steps failed"
[[ $failed -eq 0 ]]
