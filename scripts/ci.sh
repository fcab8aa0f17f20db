#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${CI_THREADS:-8}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    echo "== $name: $*"
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
        tail -n 25 "$out/$name.log" | sed 's/^/   | /'
    fi
}

# Check one sign-off report for its verdict
verdict() {
    local log=$1
    shift
    signoff run "$@" -j "$threads" > "$log.full" 2>&1
    local status=$?
    tail -n 40 "$log.full"
    grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)' "$log.full" && [ $status -eq 0 ]
}

# Locked limits
step lock signoff lock

# Function at both levels and both grades
step function_ring verdict "$out/function_ring" signoff/dls_ring.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_ring
step function_top verdict "$out/function_top" signoff/acamar_dls.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_top
step function_ring_150 verdict "$out/function_ring_150" signoff/dls_ring_150.toml \
    --only lock,design,bench --out build/signoff/ci_function_ring_150
step function_top_150 verdict "$out/function_top_150" signoff/acamar_dls_150.toml \
    --only lock,design,bench --out build/signoff/ci_function_top_150

# Function of Acamar-DLS-2K's top at both grades
step function_top_2k verdict "$out/function_top_2k" signoff/acamar_dls_2k.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_top_2k
step function_top_2k_150 verdict "$out/function_top_2k_150" signoff/acamar_dls_2k_150.toml \
    --only lock,design,bench --out build/signoff/ci_function_top_2k_150

# Partition flow through global placement
step place_ring make THREADS="$threads" flow-dls_ring-place

# Equivalence of the placed partition's netlist to the RTL
step equivalence_ring make THREADS="$threads" equivalence-ring-placed

# Constraints and taps before routing
step early_ring verdict "$out/early_ring" signoff/dls_ring_150.toml \
    --early build/flow/dls_ring/6_detail_place.def --out build/signoff/ci_early_ring
step synth_top make THREADS="$threads" synth-top
step early_top verdict "$out/early_top" signoff/acamar_dls_150.toml \
    --early build/synth/acamar_dls/synth.v --out build/signoff/ci_early_top
step synth_top_2k make THREADS="$threads" synth-top-2k
step early_top_2k verdict "$out/early_top_2k" signoff/acamar_dls_2k_150.toml \
    --early build/synth/acamar_dls_2k/synth.v --out build/signoff/ci_early_top_2k

# Floorplan and scan targets of the placed partition
step floorplan_ring make THREADS="$threads" check-floorplan-ring
step floorplan_bad_case make flow-check-case
step layout_check_cases make check-layout-cases
step crosstalk_cases make check-crosstalk-cases

# Translation of the library cells for the pattern generator, against their Liberty functions
step atpg_cells make atpg-cells
step atpg_cells_case make atpg-cells-case

# BIST sequence of the chip-test notes against its source and the RTL
step bist_sequence make bist-sequence-check
step cell_growth_case make cell-growth-case
step power_breakdown_case make power-breakdown-case
step spare_reach_case make spare-reach-case

echo
if [ ${#failures[@]} -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
