#!/usr/bin/env bash
# ============================================================================
#  eco_selftest.sh    Drill checks on a placed and a moved cell
# ============================================================================

set -u
work=$ECO/selftest
mkdir -p $work
failures=0

# $1 label, $2 the verdict line it must print, rest the command
expect_fail() {
    local label=$1 verdict=$2
    shift 2
    "$@" > $work/$label.log 2>&1
    local status=$?
    if [ $status -eq 1 ] && grep -qx "$verdict" $work/$label.log; then
        echo "selftest $label: seen to fail ($(grep -E '^(added [0-9]|[0-9]+ base layers|base layers that differ)' $work/$label.log))"
    else
        echo "selftest $label: NOT SEEN TO FAIL (exit $status), see $work/$label.log"
        failures=$((failures + 1))
    fi
}

for kind in added moved; do
    python3 scripts/eco_bad_def.py $kind $ECO/asf_lane/final.def $work/$kind.def || exit 1
    LEVEL=asf_lane PLATFORM_DIR=$PLATFORM_DIR MACROS="$MACROS" BLOCK_VIEWS=$BASE/asf_top/views BLOCKS= BLOCK_GDS= \
        $PYTHON_EXE flow/gds.py $work/$kind.def $work/$kind.gds > $work/$kind.gds.log 2>&1 || exit 1
    expect_fail placement-$kind "PLACEMENT FAIL" python3 scripts/eco_placement.py $BASE/asf_lane/final.def $work/$kind.def
    expect_fail xor-$kind "BASE LAYERS FAIL" $PYTHON_EXE scripts/eco_xor.py $BASE/asf_lane/final.gds $work/$kind.gds
    expect_fail masks-$kind "MASKS FAIL" $PYTHON_EXE scripts/eco_masks.py $BASE/asf_lane/final.gds $work/$kind.gds
done

# An ECO design description whose bench no longer runs the new case
root=$PWD
mkdir -p $work/design/designs
cp designs/asf_lane.json $work/design/designs/
sed 's/,stall_enable//' designs/asf_lane-eco.json > $work/design/designs/asf_lane-eco.json
expect_fail design-stale "eco_design: FAIL designs/asf_lane-eco.json differs from what asf_lane.json gives" \
    bash -c "cd $work/design && python3 $root/scripts/eco_design.py check asf_lane"

if [ $failures -ne 0 ]; then
    echo "ECO SELFTEST FAIL: $failures checks not seen to fail"
    exit 1
fi
echo "ECO SELFTEST PASS"
