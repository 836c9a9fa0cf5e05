#!/usr/bin/env bash
# Runs every continuous-integration step, goes on after a failure, and ends with one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.result
began=$SECONDS

STEPS="model cases sram-gates function-tsp_quadrant function-groundsel_tsp place-tsp_quadrant place-groundsel_tsp
    equivalence-tsp_quadrant floorplan-tsp_quadrant floorplan-groundsel_tsp early-tsp_quadrant early-groundsel_tsp"

# Steps run side by side, so each one prints its lines in one piece under a lock, and leaves its verdict in a
# file that the summary counts.
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    local verdict=PASS
    "$@" >"$log" 2>&1 || verdict=FAIL
    local seconds=$((SECONDS - start))
    echo "$verdict $seconds" >"build/ci/$name.result"
    {
        flock 9
        if [ "$verdict" = PASS ]; then
            echo "PASS $name ($seconds s)"
        else
            echo "FAIL $name ($seconds s), last lines of $log:"
            tail -n 25 "$log" | sed 's/^/    /'
        fi
    } 9>>build/ci/output.lock
    [ "$verdict" = PASS ]
}

# A signoff run passes on SIGNOFF PASS, OPEN or PARTIAL; its exit code says so.
signoff_run() {
    local cores=$1
    shift
    signoff run "$@" -j "$cores"
}

# The layout steps place the present RTL on all layers (TOP_BASE empty), where make signoff takes the released
# layouts and their fix.
make_run() {
    local threads=$1
    shift
    make TOP_BASE= THREADS="$threads" PNR_THREADS="$threads" SIM_THREADS="$threads" EQUIVALENCE_THREADS="$threads" "$@"
}

# THREE LANES ON 15 CORES
# The function runs take 6 and 5 cores and the layout lane 4. The top's function run is the longest step, and
# for most of it only one or two of its jobs run, so more cores would not shorten it.
step function-groundsel_tsp signoff_run 6 signoff/groundsel_tsp.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/signoff_groundsel_tsp &

step function-tsp_quadrant signoff_run 5 signoff/tsp_quadrant.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/signoff_tsp_quadrant &

# LAYOUT LANE
# Make steps of one checkout rewrite the same content digests, so they never overlap. The top's placement
# redoes the partition's placement once, with the same result, so nothing reads the partition's database
# until the top is placed.
layout_lane() {
    step model python3 model/test_model.py
    step cases python3 model/make_cases.py --check
    step sram-gates make_run 1 sram-gates sram-gates-faults

    step place-tsp_quadrant make_run 4 place-tsp_quadrant
    step place-groundsel_tsp make_run 4 place-groundsel_tsp

    step early-tsp_quadrant signoff_run 1 signoff/tsp_quadrant.toml --early build/tsp_quadrant/2_place.def \
        --out build/ci/early_tsp_quadrant &
    step early-groundsel_tsp signoff_run 2 signoff/groundsel_tsp.toml --early build/groundsel_tsp/2_place.def \
        --out build/ci/early_groundsel_tsp &

    step equivalence-tsp_quadrant make_run 1 EQUIVALENCE_STAGE=2_place equivalence-tsp_quadrant
    step floorplan-tsp_quadrant make_run 1 check-tsp_quadrant check-faults-tsp_quadrant
    step floorplan-groundsel_tsp make_run 1 check-groundsel_tsp check-faults-groundsel_tsp
    wait
}
layout_lane &

wait

# SUMMARY
# A step that left no verdict counts as failed.
passed=0
failed=0
failures=""
for name in $STEPS; do
    if grep -qs '^PASS' "build/ci/$name.result"; then
        passed=$((passed + 1))
    else
        [ -e "build/ci/$name.result" ] || echo "FAIL $name (left no verdict)"
        failed=$((failed + 1))
        failures="$failures $name"
    fi
done

echo "all steps: $((SECONDS - began)) s"
if [ "$failed" -gt 0 ]; then
    echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
