#!/usr/bin/env bash
# Each check runs even when an earlier one fails; the summary line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
mkdir -p "$BUILD/ci"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" > "$BUILD/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        tail -n 15 "$BUILD/ci/$name.log"
        echo "--- $name: pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -n 40 "$BUILD/ci/$name.log"
        echo "--- $name: FAIL"
    fi
}

# verdict of a signoff run: PASS or PARTIAL with exit 0 counts
signoff_step() {
    local name=$1
    shift
    step "$name" bash -c 'signoff run "$@" && ! grep -q "^FAIL" "$0"' "$BUILD/ci/$name.log" "$@"
}

# FUNCTION
signoff_step part_function signoff/dpc_part.toml --only lock,design,bench,mutants,coverage --out "$BUILD/ci/part_function"
signoff_step top_function signoff/thrasher_dpc.toml --only lock,design,bench,mutants,coverage --out "$BUILD/ci/top_function"
# faults of the BIST_STATUS idle bit, each a patch that the bench must catch
signoff_step top_faults signoff/thrasher_dpc.toml --only faults -j 8 --out "$BUILD/ci/top_faults"
# mutants drawn only from the rollback merge, the partition's own logic and its rollback FIFO
signoff_step merge_mutants signoff/thrasher_dpc_merge.toml --only design,bench,mutants --out "$BUILD/ci/merge_mutants"
# the BIST's stuck-cell run, outside the sign-off bench, and the same run on a BIST that never fails
step bist_fault make bist-fault
step bist_fault_self_test make bist-fault-self-test
step ir_scripts_self_test make ir-scripts-self-test
step power_activity_self_test make power-activity-self-test
step power_units_self_test make power-units-self-test
step hold_cells_self_test make hold-cells-self-test
step eco_hold_list_self_test make eco-hold-list-self-test
step handoff_self_test make handoff-self-test
step spare_check_self_test make spare-check-self-test
step eco_endpoint_self_test make eco-endpoint-self-test
step eco_clip_drc_self_test make eco-clip-drc-self-test
step hold_compare_self_test make hold-compare-self-test
step clock_tree_compare_self_test make clock-tree-compare-self-test

# PARTITION THROUGH PLACEMENT
step part_place make dpc_part-place
step part_equivalence make equiv-dpc_part EQ_RUN=ci_place EQ_NETLIST="$BUILD/dpc_part/5_place.v"
step part_floorplan_check make dpc_part-check
signoff_step part_early signoff/dpc_part.toml --early "$BUILD/dpc_part/5_place.def" --out "$BUILD/ci/part_early"

# TOP
# The top is placed on the partition's views, which come from its routed database.
step part_views make dpc_part-views
step top_place make top-place
# the top that CI places is a new layout of the current netlist, with its own stage reports
step top_floorplan_check make top-floorplan-check TOP_STAGES_DIR="$BUILD/thrasher_dpc" \
    TOP_FLOORPLAN_DEFS="$BUILD/thrasher_dpc/3_place.def" \
    PART_FLOORPLAN_DEF="$BUILD/dpc_part/5_place.def"
signoff_step top_early signoff/thrasher_dpc.toml --early "$BUILD/thrasher_dpc/3_place.def" --out "$BUILD/ci/top_early"

if [ ${#failures[@]} -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
