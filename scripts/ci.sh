#!/bin/bash
# Every step runs, and the run fails if any step failed.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

# model and testbench
step "reference model" python3 -m pytest -q tests/test_model.py tests/test_merge_classes.py
step "partition function" signoff run signoff/redm_antenna.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci_antenna_function
step "top function" signoff run signoff/redm_top.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci_top_function

# the slot-stop ECO on a patched copy of the sources, whose bench is released
step "ECO sources" make eco-sources
step "ECO function" signoff run signoff/redm_top_eco.toml --only lock,design,bench \
    --out build/signoff/ci_eco_function

# release 1.3: the NUM_RB guard on a copy of its own, with the bench that
# merges the 1.0, slot-stop and guard cases
step "1.3 sources" make eco13-sources
step "1.3 function" signoff run signoff/redm_top_1_3.toml --only lock,design,bench \
    --out build/signoff/ci_top_1_3_function

# release 1.6: the merge and bridge mends on a copy of their own
step "1.6 sources" make eco16-sources
step "1.6 function" signoff run signoff/redm_top_1_6.toml --only lock,design,bench \
    --out build/signoff/ci_top_1_6_function

# release 1.7: the core handshake's mend on a copy of its own, and the
# bridge's reset bench, which must fail on the 1.6 copy
step "1.7 sources" make eco17-sources
step "1.7 function" signoff run signoff/redm_top_1_7.toml --only lock,design,bench \
    --out build/signoff/ci_top_1_7_function
step "bridge reset" make check-bridge-reset-all

# release 1.8: the MBIST status mend on copies of their own, for both
# products, and its reset bench, which must fail on the 1.7 copy
step "1.8 sources" make eco18-sources
step "grade sources" make grade18-sources
step "mbist reset" make check-mbist-reset-all

# APB reads of the descriptor memories while the generators walk, on both 1.8
# copies, which must fail on the 1.8 copy with a fixed-priority arbiter
step "descriptor reads" make check-descriptor-read-all

# The 1.1 GHz grade's 1.8 copy holds the 1.8 RTL and bench, and differs only
# once the grade has an RTL patch of its own. While the copies and the two
# designs' bench runs are equal, the grade's run at 909 ps, with coverage and
# mutants, stands for the 1.8 run, which would repeat the same runs at 1 ns.
same_runs() {
    python3 -c 'import json, sys; runs = [json.load(open(name))["bench"]["plusargs"] for name in sys.argv[1:]]; sys.exit(runs[0] != runs[1])' \
        designs/redm_top_1_8.json designs/redm_top_1100.json
}
if diff -rq build/eco18/src build/grade_1100_1_8/src > /dev/null && same_runs; then
    echo "=== 1.8 function: the grade's copy and bench runs equal the 1.8 ones, so the grade function covers it"
else
    step "1.8 function" signoff run signoff/redm_top_1_8.toml --only lock,design,bench \
        --out build/signoff/ci_top_1_8_function
fi
step "grade function" signoff run signoff/redm_top_1100.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci_grade_function

# partition layout through global placement, with the flow gate
step "partition placement" make place-antenna
step "partition equivalence" make prove-antenna

# top through global placement on the placed partition's abstract
step "top placement" make place-top
step "floorplan check" python3 -m pytest -q tests/test_check_floorplan.py

# constraints of every level before routing
step "partition early" signoff run signoff/redm_antenna.toml --early build/redm_antenna/results/3_3_place_gp.def \
    --out build/signoff/ci_antenna_early
step "top early" signoff run signoff/redm_top.toml --early build/redm_top/results/3_3_place_gp.def \
    --out build/signoff/ci_top_early

# release 1.2: the new base of the top through global placement, and its
# constraints before routing
step "1.2 top placement" make place-top-1-2
step "1.2 top early" signoff run signoff/redm_top_1_2.toml --early build/redm_top_1_2/results/3_3_place_gp.def \
    --out build/signoff/ci_top_1_2_early

# release 1.5: the partition laid out afresh with spare cells, through
# placement, on the 1.0 partition's routed pins, and its constraints before
# routing
step "1.5 partition placement" make place-antenna-1-5
step "1.5 partition early" signoff run signoff/redm_antenna_1_5.toml --early build/redm_antenna_1_5/results/3_place.def \
    --out build/signoff/ci_antenna_1_5_early

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
