#!/usr/bin/env bash
# Landing checks

set -uo pipefail
cd "$(dirname "$0")/.."
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "check: $name"
    if "$@"; then
        echo "check: $name passed"
        passed=$((passed + 1))
    else
        echo "check: $name FAILED"
        failed=$((failed + 1))
    fi
}

# Reference model on its own cases
step model python3 -B -m model.selftest

# Bench, design rules and mutants through the sign-off command
step bench-channel signoff run signoff/vtie_channel.toml --only lock,design,bench,coverage --out build/signoff/ci-channel
step bench-top signoff run signoff/vtie_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-top

# Control outputs known after every reset, in four-state simulation
step four-state python3 scripts/four_state.py

# Partition through placement; a stage stops on untimed endpoints, unmatched constraints and open supplies
step place-channel make place-channel views-channel
step floorplan-channel openroad -python -no_splash -exit scripts/check_floorplan.py vtie_channel build/vtie_channel/4_place.odb
step early-channel signoff run signoff/vtie_channel.toml --early build/vtie_channel/4_place.odb

# Top through its floorplan, with scan flops in place
step floorplan-top make floorplan-top
step floorplan-top-check openroad -python -no_splash -exit scripts/check_floorplan.py vtie_top build/vtie_top/2_floorplan.odb --unstitched
step early-top signoff run signoff/vtie_top.toml --early build/vtie_top/2_floorplan.odb -D views=views/merged

# Functional ECO: patched sources, their bench and mutants, and the endpoints that their synthesis changes
step eco-sources bash eco/prepare.sh
step bench-channel-eco signoff run signoff/vtie_channel_eco.toml --only lock,design,bench,coverage --out build/signoff/ci-channel-eco
step bench-top-eco signoff run signoff/vtie_top_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-top-eco
step eco-synth make eco-synth
step eco-endpoints python3 eco/patch_netlist.py build/vtie_channel/1_synth.v build/eco/build/vtie_channel/1_synth.v \
    --expected eco/expected_changes.txt --tcl build/eco/ci_edits.tcl

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
