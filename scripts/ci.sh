#!/usr/bin/env bash
# Each check runs even when an earlier one fails; the summary line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LOGS=$BUILD/ci
mkdir -p "$LOGS"
rm -f "$LOGS"/*.result "$LOGS"/*.summary "$LOGS"/*.cpu

# STEPS
# Lanes end in any order, so each step keeps its verdict and tail in files of its own, printed in list order at the
# end. Its CPU time is that of its subshell's children (bash's times). With LISTING set, a step prints only its name.
step() {
    local name=$1
    shift
    if [ -n "${LISTING:-}" ]; then
        echo "$name"
        return
    fi
    local start=$SECONDS verdict lines
    if ( "$@"; status=$?; times > "$LOGS/$name.cpu"; exit $status ) > "$LOGS/$name.log" 2>&1; then
        verdict=pass
        lines=15
    else
        verdict=FAIL
        lines=40
    fi
    local seconds=$((SECONDS - start))
    local cpu
    cpu=$(awk 'NR == 2 { for (i = 1; i <= 2; i++) { split($i, part, "m"); total += part[1] * 60 + part[2] } printf "%.0f", total }' \
        "$LOGS/$name.cpu" 2>/dev/null)
    {
        echo "=== $name"
        tail -n "$lines" "$LOGS/$name.log"
        echo "--- $name: $verdict"
    } > "$LOGS/$name.summary"
    echo "$verdict $seconds ${cpu:-?}" > "$LOGS/$name.result"
    printf '%6d s  %-30s %s in %d s, %s s of CPU\n' "$SECONDS" "$name" "$verdict" "$seconds" "${cpu:-?}"
}

# verdict of a signoff run: PASS or PARTIAL with exit 0 counts
signoff_step() {
    local name=$1
    shift
    step "$name" bash -c 'signoff run "$@" && ! grep -q "^FAIL" "$0"' "$BUILD/ci/$name.log" "$@"
}

# LANES
# The layout steps form one chain. The sign-off runs of function need nothing built and none needs another.
layout_lane() {
    step part_place make dpc_part-place
    step part_equivalence make equiv-dpc_part EQ_RUN=ci_place EQ_NETLIST="$BUILD/dpc_part/5_place.v"
    step part_floorplan_check make dpc_part-check
    signoff_step part_early signoff/dpc_part.toml --early "$BUILD/dpc_part/5_place.def" --out "$BUILD/ci/part_early"

    # The top is placed on the partition's views, which come from its routed database.
    step part_views make dpc_part-views
    step top_place make top-place
    step top_floorplan_check make top-floorplan-check \
        TOP_FLOORPLAN_DEFS="$BUILD/thrasher_dpc/3_place.def" \
        PART_FLOORPLAN_DEF="$BUILD/dpc_part/5_place.def"
    signoff_step top_early signoff/thrasher_dpc.toml --early "$BUILD/thrasher_dpc/3_place.def" --out "$BUILD/ci/top_early"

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
    step hold_compare_self_test make hold-compare-self-test
    step clock_tree_compare_self_test make clock-tree-compare-self-test
}

# 1 GHz grade and the merge's mutants
grade_lane() {
    step grades_check make grades-check
    step grades_check_self_test make grades-check-self-test
    step grade_paths_self_test make grade-paths-self-test
    step abstract_compare_self_test make abstract-compare-self-test
    step reset_length make reset-length
    signoff_step part_1g_bench signoff/dpc_part_1g.toml --only lock,design,bench --out "$BUILD/ci/part_1g_bench"
    signoff_step top_1g_bench signoff/thrasher_dpc_1g.toml --only lock,design,bench --out "$BUILD/ci/top_1g_bench"
    # Mutants drawn only from the rollback merge, the partition's own logic and its rollback FIFO. The bench check
    # is left out, since this configuration includes thrasher_dpc.toml and top_function runs the same bench.
    signoff_step merge_mutants signoff/thrasher_dpc_merge.toml --only design,mutants --out "$BUILD/ci/merge_mutants"
}

top_function_lane() {
    signoff_step top_function signoff/thrasher_dpc.toml --only lock,design,bench,mutants,coverage --out "$BUILD/ci/top_function"
}

function_lane() {
    # faults of the BIST_STATUS idle bit, each a patch that the bench must catch
    signoff_step top_faults signoff/thrasher_dpc.toml --only faults --out "$BUILD/ci/top_faults"
    signoff_step part_function signoff/dpc_part.toml --only lock,design,bench,mutants,coverage --out "$BUILD/ci/part_function"
}

LANES=(layout_lane grade_lane top_function_lane function_lane)

# CORES
# A fifth of the cores (at least one) takes the layout and grade lanes, the rest the two function lanes. The lanes
# of a group share its cores, so that each fills the other's serial stretches, and signoff sizes its jobs from the
# cores that it is pinned to. Side by side the lanes hold about 2 GB a core, so with less than twice that free, or
# with one core, they run one after another.
read -r -a cpus <<< "$(python3 -c 'import os; print(*sorted(os.sched_getaffinity(0)))')"
count=${#cpus[@]}
memory=$(awk '/^MemAvailable:/ { printf "%d", $2 / 1048576 }' /proc/meminfo)
if [ "$count" -ge 2 ] && [ "$memory" -ge $((4 * count)) ]; then
    layout=$(( (count + 2) / 5 > 0 ? (count + 2) / 5 : 1 ))
    layout_cpus=$(IFS=,; echo "${cpus[*]:0:$layout}")
    function_cpus=$(IFS=,; echo "${cpus[*]:$layout}")
    echo "$count cores and $memory GB free: layout and grade lanes on $layout_cpus, function lanes on $function_cpus"
    for index in "${!LANES[@]}"; do
        list=$([ "$index" -lt 2 ] && echo "$layout_cpus" || echo "$function_cpus")
        ( taskset -cp "$list" $BASHPID > /dev/null && "${LANES[$index]}" ) &
    done
    wait
else
    echo "$count cores and $memory GB free: the lanes one after another"
    for lane in "${LANES[@]}"; do
        "$lane"
    done
fi

# SUMMARY
passed=0
failed=0
failures=()
for lane in "${LANES[@]}"; do
    for name in $(LISTING=1 "$lane"); do
        if [ -f "$LOGS/$name.summary" ]; then
            cat "$LOGS/$name.summary"
        else
            echo "=== $name"
            echo "--- $name: FAIL (it did not run)"
        fi
        if read -r verdict _ < "$LOGS/$name.result" 2> /dev/null && [ "$verdict" = pass ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures+=("$name")
        fi
    done
done

if [ ${#failures[@]} -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
