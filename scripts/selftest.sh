#!/usr/bin/env bash
# ============================================================================
#  selftest.sh    Every check must fail on a bad input
# ============================================================================

set -u
here=$(cd "$(dirname "$0")" && pwd)
cd "$here/.."
work=$(mktemp -d /tmp/asf_selftest.XXXXXX)
failures=0
passes=0

# $1 label, $2 text the FAIL line must hold, rest the command
expect_fail() {
    local label=$1 reason=$2
    shift 2
    local log=$work/$label.log
    "$@" > "$log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -E ": (PASS|FAIL)" "$log" | tail -1)
    if [ $status -ne 0 ] && echo "$verdict" | grep -q "FAIL" && echo "$verdict" | grep -q -- "$reason"; then
        echo "selftest $label: seen to fail ($verdict)"
        passes=$((passes + 1))
    else
        echo "selftest $label: NOT SEEN TO FAIL (exit $status, '$verdict'), see $log"
        failures=$((failures + 1))
    fi
}

# $1 label, rest the command; an unchanged input must pass, so that a
# failure of the same check on a bad input comes from its fault
expect_pass() {
    local label=$1
    shift
    local log=$work/$label.log
    "$@" > "$log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -E ": (PASS|FAIL)" "$log" | tail -1)
    if [ $status -eq 0 ] && echo "$verdict" | grep -q "PASS"; then
        echo "selftest $label: passes unchanged ($verdict)"
        passes=$((passes + 1))
    else
        echo "selftest $label: NOT SEEN TO PASS (exit $status, '$verdict'), see $log"
        failures=$((failures + 1))
    fi
}

for variable in CHECK_TOOL PORT_TOOL XPROP_SIMULATOR; do
    if [ -z "${!variable:-}" ]; then
        echo "selftest: FAIL $variable is not set"
        exit 1
    fi
done

# ----------------------------------------------------------------------------
#  Bad inputs
# ----------------------------------------------------------------------------
python3 scripts/tiny_slice.py $work/broken --broken-chain
python3 scripts/tiny_slice.py $work/unknown --unknown-output
python3 scripts/tiny_slice.py $work/slow --slow-crossing
python3 scripts/tiny_slice.py $work/late --late-lane
python3 scripts/tiny_slice.py $work/bare --bare-fast-view
python3 scripts/tiny_slice.py $work/odd --odd-lane
python3 scripts/tiny_slice.py $work/bare_net --unannotated-net mix0
python3 scripts/tiny_slice.py $work/open_bit --open-candidate-bit
python3 scripts/tiny_slice.py $work/release --handoff
python3 scripts/tiny_slice.py $work/release_same --handoff
python3 scripts/tiny_slice.py $work/release_pin --handoff --moved-pin "beat_data[1]"
python3 scripts/tiny_slice.py $work/release_arc --handoff --shifted-arc 8
python3 scripts/tiny_slice.py $work/release_cut --handoff
rm $work/release_cut/handoff/asf_top/asf_top_fast.lib
python3 scripts/tiny_slice.py $work/release_wide --handoff --wide-model
python3 scripts/tiny_slice.py $work/release_dropped --handoff --dropped-arc
python3 scripts/tiny_slice.py $work/release_garbled --handoff --garbled-table
mkdir -p $work/points $work/port_paths

# Minimum input delays 60 ps later, so that the small slice meets hold at
# its inputs, and the same with the base-call inputs back at 0 ps in func
sed '/set_input_delay/s/-min 0 /-min 60 /' constraints/asf_top.sdc > $work/late_inputs.sdc
sed '/set_input_delay.*-min 60 \$base_inputs/s/-min 60 /-min 0 /' $work/late_inputs.sdc > $work/early_base.sdc
for pad in 0 30; do
    sed -E "s/^([[:space:]]*set input_hold_pad)[[:space:]]+[0-9.]+/\1 $pad/" flow/route_global.tcl > $work/route_pad$pad.tcl
done
grep -v input_hold_pad flow/route_global.tcl > $work/route_no_pad.tcl
mkdir -p $work/no_views

cat > $work/slvt.v <<'VERILOG'
module asf_lane (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL g1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R g3 (.A(n2), .Y(y));
endmodule
VERILOG

cat > $work/crowded.def <<'DEF'
VERSION 5.8 ;
DESIGN asf_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 37 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 37 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- g1 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- g2 DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
- g3 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
END COMPONENTS
END DESIGN
DEF

cat > $work/blocks.lef <<'LEF'
MACRO asf_lane
  CLASS BLOCK ;
  SIZE 130 BY 90 ;
END asf_lane
LEF

cat > $work/wide.def <<'DEF'
VERSION 5.8 ;
DESIGN asf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 432000 216000 ) ;
COMPONENTS 2 ;
- u_lane0 asf_lane + FIXED ( 0 120000 ) N ;
- u_lane1 asf_lane + FIXED ( 0 10000 ) FS ;
END COMPONENTS
END DESIGN
DEF

# One lane level: a port buffer, a hold buffer and a register
mkdir -p $work/kinds/asf_lane $work/kinds/synth-asf_lane
cat > $work/kinds/asf_lane/final.v <<'VERILOG'
module asf_lane (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  BUFx2_ASAP7_75t_R input1 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_R hold1 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(n2), .QN(y));
endmodule
VERILOG

cat > $work/kinds/synth-asf_lane/netlist.v <<'VERILOG'
module asf_lane (clk, a, y);
  input clk;
  input a;
  output y;
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(a), .QN(y));
endmodule
VERILOG

cat > $work/kinds/asf_lane/final.def <<'DEF'
VERSION 5.8 ;
DESIGN asf_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
COMPONENTS 4 ;
- input1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 540 0 ) N ;
- r1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
- TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
END COMPONENTS
END DESIGN
DEF

# A placed cell whose prefix belongs to no kind
cp -r $work/kinds $work/kinds_prefix
sed -i 's/^COMPONENTS 4/COMPONENTS 5/; s/^- r1 .*/&\n- spare1 BUFx2_ASAP7_75t_R + PLACED ( 1620 0 ) N ;/' \
    $work/kinds_prefix/asf_lane/final.def
sed -i 's/^  DFF.*/&\n  BUFx2_ASAP7_75t_R spare1 (.A(n2));/' $work/kinds_prefix/asf_lane/final.v

# A netlist that stops inside its module
cp -r $work/kinds $work/kinds_cut
head -c 230 $work/kinds/asf_lane/final.v > $work/kinds_cut/asf_lane/final.v

# The same lane level with a power run, and that run with an activity
# line cut short
cp -r $work/kinds $work/power
mkdir -p $work/power/signoff/asf_lane/power $work/power/signoff/asf_lane/activity
cat > $work/power/signoff/asf_lane/report.json <<'JSON'
{"checks": {"power": {"status": "pass", "figures": {
  "power_mw": {"value": 0.00904}, "internal_power_mw": {"value": 0.006}, "switching_power_mw": {"value": 0.003},
  "leakage_power_mw": {"value": 0.00004}, "clock_power_mw": {"value": 0.004}, "sequential_power_mw": {"value": 0.00102},
  "combinational_power_mw": {"value": 0.00402}, "macro_power_mw": {"value": 0.0}}}}}
JSON
{
    printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n'
    printf 'input1\tBUFx2_ASAP7_75t_R\t1e-6\t1e-6\t1e-8\t2.01e-6\n'
    printf 'hold1\tBUFx2_ASAP7_75t_R\t1e-6\t1e-6\t1e-8\t2.01e-6\n'
    printf 'r1\tDFFHQNx1_ASAP7_75t_R\t4e-6\t1e-6\t2e-8\t5.02e-6\n'
    printf 'TAP_1\tTAPCELL_ASAP7_75t_R\t0.0\t0.0\t0.0\t0.0\n'
} > $work/power/signoff/asf_lane/power/instances.tsv
cat > $work/power/signoff/asf_lane/activity/activity.tcl <<'TCL'
set "::so::activity(clk)" {2.20022e+09 0.49945}
set "::so::activity(a)" {1.2e+07 0.5}
set "::so::activity(r1.CLK)" {2.20022e+09 0.49945}
set "::so::activity(r1.D)" {1.2e+07 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
TCL
cp -r $work/power $work/power_cut
sed -i 's/^\(set "::so::activity(r1.D)" {1.2e+07\).*/\1/' $work/power_cut/signoff/asf_lane/activity/activity.tcl

# An empty 28 um square of rows for the spare cells
python3 - $work/small.def <<'PYTHON'
import sys
rows = [f"ROW ROW_{index} asap7sc7p5t 1080 {1080 + 270 * index} {'FS' if index % 2 else 'N'} DO 520 BY 1 STEP 54 0 ;"
        for index in range(104)]
with open(sys.argv[1], "w") as handle:
    handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN asf_lane ;\n"
                 "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 30240 30240 ) ;\n"
                 + "\n".join(rows) + "\nCOMPONENTS 0 ;\nEND COMPONENTS\nEND DESIGN\n")
PYTHON
mkdir -p $work/spares

spares_env() {
    echo LEVEL=asf_lane BUILD_DIR=$work/spares FLOW_DIR=flow PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7} \
        THREADS=1 SDC_FILE=constraints/asf_lane.sdc MACROS= BLOCKS= SPARES_DEF=$work/small.def SPARES_FAULT=$1
}

flat_env() {
    local folder=$1
    echo FLAT_LANE_NETLIST=$folder/asf_lane.v FLAT_VERIFY_NETLIST=$folder/asf_verify.v \
        FLAT_TOP_NETLIST=$folder/asf_top.v FLAT_LANE_SPEF=$folder/asf_lane.spef \
        FLAT_VERIFY_SPEF=$folder/asf_verify.spef FLAT_TOP_SPEF=$folder/asf_top.spef THREADS=4
}
netlists() {
    echo --netlist $1/asf_lane.v --netlist $1/asf_verify.v --netlist $1/asf_top.v
}

# ----------------------------------------------------------------------------
#  Checks
# ----------------------------------------------------------------------------
expect_fail flat_timing_slow "u_lane0 candidate bus" \
    env $(flat_env $work/slow) CHECK_BUILD=$work/flat_slow "$CHECK_TOOL" -no_init -exit scripts/flat_timing.tcl
expect_fail flat_timing_unannotated "4 loaded drivers without parasitics" \
    env $(flat_env $work/bare_net) CHECK_BUILD=$work/flat_unannotated "$CHECK_TOOL" -no_init -exit scripts/flat_timing.tcl
expect_fail flat_timing_open_bit "no setup path on candidate bus 2 bit cand_data\[1\]" \
    env $(flat_env $work/open_bit) CHECK_BUILD=$work/flat_open_bit "$CHECK_TOOL" -no_init -exit scripts/flat_timing.tcl
expect_fail flat_timing_missing "FLAT_TOP_SPEF" \
    env $(flat_env $work/slow) FLAT_TOP_SPEF=$work/none.spef CHECK_BUILD=$work/flat_missing \
    "$CHECK_TOOL" -no_init -exit scripts/flat_timing.tcl
expect_fail flat_timing_timeout "timed out" \
    env $(flat_env $work/slow) CHECK_TIMEOUT=0.05 CHECK_BUILD=$work/flat_timeout "$CHECK_TOOL" -no_init -exit scripts/flat_timing.tcl
expect_pass input_hold_met \
    env $(flat_env $work/slow) TOP_VIEWS=$work/slow FLAT_SDC=$work/late_inputs.sdc ROUTE_SCRIPT=$work/route_pad30.tcl \
    CHECK_BUILD=$work/input_hold_met "$CHECK_TOOL" -no_init -exit scripts/input_hold.tcl
expect_fail input_hold_pad "top alone over by" \
    env $(flat_env $work/slow) TOP_VIEWS=$work/slow FLAT_SDC=$work/late_inputs.sdc ROUTE_SCRIPT=$work/route_pad0.tcl \
    CHECK_BUILD=$work/input_hold_pad "$CHECK_TOOL" -no_init -exit scripts/input_hold.tcl
expect_fail input_hold_budget "func bc_data\[0\] flat hold" \
    env $(flat_env $work/slow) TOP_VIEWS=$work/slow FLAT_SDC=$work/early_base.sdc ROUTE_SCRIPT=$work/route_pad30.tcl \
    CHECK_BUILD=$work/input_hold_budget "$CHECK_TOOL" -no_init -exit scripts/input_hold.tcl
expect_fail input_hold_no_pad "no single input_hold_pad" \
    env $(flat_env $work/slow) TOP_VIEWS=$work/slow ROUTE_SCRIPT=$work/route_no_pad.tcl \
    CHECK_BUILD=$work/input_hold_no_pad "$CHECK_TOOL" -no_init -exit scripts/input_hold.tcl
expect_fail input_hold_views "asf_lane.lef is missing" \
    env $(flat_env $work/slow) TOP_VIEWS=$work/no_views FLAT_SDC=$work/late_inputs.sdc \
    CHECK_BUILD=$work/input_hold_views "$CHECK_TOOL" -no_init -exit scripts/input_hold.tcl
expect_fail rebudget_pins "seed_" \
    env $(flat_env $work/slow) CHECK_BUILD=$work/rebudget_pins "$CHECK_TOOL" -no_init -exit scripts/rebudget.tcl
expect_fail clock_insertion_late "cand3_ends_ps" \
    env $(flat_env $work/late) CHECK_BUILD=$work/clock_late "$CHECK_TOOL" -no_init -exit scripts/clock_insertion.tcl
expect_fail clock_insertion_odd_lane "u_lane3 port registers" \
    env $(flat_env $work/odd) CHECK_BUILD=$work/clock_odd "$CHECK_TOOL" -no_init -exit scripts/clock_insertion.tcl
expect_fail port_insertion_corners "bc registers differ" \
    env PORT_VIEWS=$work/bare PORT_TOP_NETLIST=$work/bare/asf_top.v PORT_TOP_SPEF=$work/bare/asf_top.spef \
    CHECK_TOOL="$PORT_TOOL" CHECK_BUILD=$work/port_corners "$PORT_TOOL" -no_init -no_splash -exit scripts/port_insertion.tcl
expect_fail cell_mix_slvt "SLVT" python3 scripts/cell_mix.py slvt --top asf_lane --netlist $work/slvt.v
expect_fail cell_mix_utilization "limit 51 to 53" python3 scripts/cell_mix.py utilization --def $work/crowded.def
expect_fail cell_mix_missing "cannot read" python3 scripts/cell_mix.py utilization --def $work/none.def
expect_fail cell_mix_channels "limit 12" \
    python3 scripts/cell_mix.py channels --def $work/wide.def --lef $work/blocks.lef
expect_fail cell_kinds_prefix "no kind for the prefix" \
    python3 scripts/cell_kinds.py --build $work/kinds_prefix --level asf_lane
expect_fail cell_kinds_truncated "no module in" \
    python3 scripts/cell_kinds.py --build $work/kinds_cut --level asf_lane
expect_pass power_breakdown_same python3 scripts/power_breakdown.py --build $work/power --config asf_lane
expect_fail power_breakdown_activity "activity.tcl line 4: cannot parse" \
    python3 scripts/power_breakdown.py --build $work/power_cut --config asf_lane
expect_fail scan_shift_broken "matches no input\|problem" \
    python3 scripts/scan_shift.py --top asf_top $(netlists $work/broken) --build $work/scan_broken --threads 4
expect_fail scan_shift_missing "cannot read" \
    python3 scripts/scan_shift.py --top asf_top --netlist $work/none.v --build $work/scan_missing
expect_fail xprop_unknown "hresp" \
    python3 scripts/xprop.py --top asf_top $(netlists $work/unknown) --build $work/xprop_unknown
expect_fail xprop_no_simulator "cannot start" \
    python3 scripts/xprop.py --top asf_top $(netlists $work/unknown) --build $work/xprop_none --simulator missing_simulator

expect_pass compare_release_same \
    python3 scripts/compare_release.py --base $work/release/handoff --new $work/release_same/handoff
expect_fail compare_release_pin "asf_lane 1 pin" \
    python3 scripts/compare_release.py --base $work/release/handoff --new $work/release_pin/handoff
expect_fail compare_release_arc "slow bc_data 8.00 ps" \
    python3 scripts/compare_release.py --base $work/release/handoff --new $work/release_arc/handoff
expect_fail compare_release_missing "cannot read Liberty" \
    python3 scripts/compare_release.py --base $work/release/handoff --new $work/release_cut/handoff
expect_pass compare_release_points \
    python3 scripts/compare_release.py --base $work/release_wide/handoff --new $work/release/handoff
expect_fail compare_release_dropped "typical bc_data 1 missing" \
    python3 scripts/compare_release.py --base $work/release/handoff --new $work/release_dropped/handoff
expect_fail compare_release_garbled "unreadable numbers" \
    python3 scripts/compare_release.py --base $work/release/handoff --new $work/release_garbled/handoff

expect_pass handoff_points_wide \
    python3 flow/handoff_points.py --written $work/release_wide/handoff/asf_top/asf_top_slow.lib --out $work/points/wide.lib
expect_fail handoff_points_range "do not reach every fixed point" \
    python3 flow/handoff_points.py --written $work/release/handoff/asf_top/asf_top_slow.lib --out $work/points/narrow.lib
expect_fail handoff_points_garbled "unreadable numbers" \
    python3 flow/handoff_points.py --written $work/release_garbled/handoff/asf_top/asf_top_fast.lib --out $work/points/garbled.lib

expect_fail port_paths_no_path "no setup path from bc_data" \
    env CHECK_CORNERS=slow PATHS_BASE_NETLIST=$work/slow/asf_top.v PATHS_BASE_SPEF=$work/slow/asf_top.spef \
    PATHS_BASE_VIEWS=$work/slow PATHS_NEW_NETLIST=$work/slow/asf_top.v PATHS_NEW_SPEF=$work/slow/asf_top.spef \
    PATHS_NEW_VIEWS=$work/slow CHECK_BUILD=$work/port_paths "$PORT_TOOL" -no_init -no_splash -exit scripts/port_paths.tcl
expect_fail port_paths_missing "PATHS_BASE_SPEF" \
    env CHECK_CORNERS=slow PATHS_BASE_NETLIST=$work/slow/asf_top.v PATHS_BASE_SPEF=$work/none.spef \
    PATHS_BASE_VIEWS=$work/slow PATHS_NEW_NETLIST=$work/slow/asf_top.v PATHS_NEW_SPEF=$work/slow/asf_top.spef \
    PATHS_NEW_VIEWS=$work/slow CHECK_BUILD=$work/port_paths "$PORT_TOOL" -no_init -no_splash -exit scripts/port_paths.tcl

# A level of two pins: the plan made from it, then one pin moved in the
# plan, and an abstract that has lost a pin
cat > $work/pins.lef <<'LEF'
MACRO tiny
  SIZE 10 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0 4.488 0.084 4.512 ;
    END
  END a
  PIN b
    DIRECTION OUTPUT ;
    PORT
      LAYER M5 ;
        RECT 5.004 0 5.028 0.084 ;
    END
  END b
END tiny
LEF
sed '/^  PIN b/,/^  END b/d' $work/pins.lef > $work/pins_lost.lef
python3 scripts/pin_plan.py plan --lef $work/pins.lef --level tiny --source "self-test" --output $work/pins.tsv > /dev/null
sed 's/\t4.488\t0.084\t4.512$/\t4.536\t0.084\t4.560/' $work/pins.tsv > $work/pins_moved.tsv
expect_pass pin_plan_same python3 scripts/pin_plan.py check --plan $work/pins.tsv --level tiny --lef $work/pins.lef
expect_fail pin_plan_moved "1 differences" python3 scripts/pin_plan.py check --plan $work/pins_moved.tsv --level tiny --lef $work/pins.lef
expect_fail pin_plan_missing "1 differences" python3 scripts/pin_plan.py check --plan $work/pins.tsv --level tiny --lef $work/pins_lost.lef

expect_fail spares_moved "spare_g000_inv_0 moved" \
    env $(spares_env moved) "$CHECK_TOOL" -no_init -exit scripts/spares_fault.tcl
expect_fail spares_removed "1 of 20 spare cells missing" \
    env $(spares_env removed) "$CHECK_TOOL" -no_init -exit scripts/spares_fault.tcl
expect_fail spares_loaded "spare_g000_lo reaches other_load" \
    env $(spares_env loaded) "$CHECK_TOOL" -no_init -exit scripts/spares_fault.tcl

# The last run left the inserted group's DEF; one of its cells is renamed
# into another group, off that group's tie nets.
sed 's/spare_g000_inv_0 /spare_g001_inv_0 /' $work/spares/spares.def > $work/spares/renamed.def
expect_fail handoff_spares_tie "not a tie net of spare_g001" \
    python3 flow/handoff_spares.py --def $work/spares/renamed.def --level asf_lane \
    --lef ${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lef/asap7sc7p5t_28_R_1x_220121a.lef --out $work/spares/renamed.tsv
expect_fail cell_mix_no_spares "no spare cells in" \
    python3 scripts/cell_mix.py utilization --def $work/crowded.def --spares $work/crowded.def

# A grade's design description that no longer follows its base
mkdir -p $work/grade/designs
cp designs/asf_lane.json designs/asf_lane-1200.json $work/grade/designs/
expect_pass grade_same bash -c "cd $work/grade && python3 $here/grade_design.py check asf_lane"
sed -i 's/0\.833/0.909/' $work/grade/designs/asf_lane-1200.json
expect_fail grade_stale "differs from what asf_lane.json gives" \
    bash -c "cd $work/grade && python3 $here/grade_design.py check asf_lane"

echo "selftest: $passes passed, $failures failed"
if [ $failures -eq 0 ]; then
    rm -rf "$work"
    exit 0
fi
exit 1
