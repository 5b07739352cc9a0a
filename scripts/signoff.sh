#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# The sign-off command runs one level at a time with SIGNOFF_JOBS threads. The project's own checks run beside it,
# each group in order, with CHECK_CORES threads. By default the release being made, 1.6, is signed off with the
# own checks of release 1.5's layout, which it keeps, and the final layouts of releases 1.3 to 1.5, which make
# builds beside it, are held to their recorded digests; with "all", every release is built, signed off and
# checked.
scope="${1:-release}"
case "$scope" in
    release|all) ;;
    *) echo "usage: $0 [release|all]" >&2; exit 2 ;;
esac
jobs="${SIGNOFF_JOBS:-4}"
check_cores="${CHECK_CORES:-3}"
logs=build/signoff_logs
mkdir -p "$logs"
rm -f "$logs"/*.status

step() {
    local name="$1"
    shift
    local start
    start=$(date +%s)
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "0 $(( $(date +%s) - start ))" > "$logs/$name.status"
    else
        echo "1 $(( $(date +%s) - start ))" > "$logs/$name.status"
    fi
}

report() {
    local name="$1"
    local status seconds
    if [ ! -f "$logs/$name.status" ]; then
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name (did not run)"
        return
    fi
    read -r status seconds < "$logs/$name.status"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $name ($(( seconds / 60 )) min)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($(( seconds / 60 )) min)"
    fi
    grep -E '^(SIGNOFF|FAIL|OPEN|PASS|CHECK|RESET|.*(PASS|FAIL)$)' "$logs/$name.log" | head -40 | sed 's/^/        /' || true
}

# LEVELS BUILT ON EARLIER RELEASES
# Release 1.1 is built on the routed databases of release 1.0, release 1.2 on those of release 1.1, and release
# 1.4 on those of release 1.3. Release 1.5 is built again from synthesis by the grade's flow, and release 1.6
# synthesizes its RTL to compare the netlists with release 1.5's.
if [ "$scope" = all ]; then
    step eco make eco NUM_CORES="$jobs"
    step lp make lp NUM_CORES="$jobs"
fi
step grade make grade NUM_CORES="$jobs"
step ar make ar NUM_CORES="$jobs"
step respin make respin NUM_CORES="$jobs"
step depth make depth NUM_CORES="$jobs"
step release-digests make release-digests

# OWN CHECKS OF RELEASE 1.0
routed="POWER_STAGE=final POWER_SPEF_clu_top=$PWD/build/clu_top/views/clu_top_ss.spef"
routed="$routed POWER_SPEF_clu_channel=$PWD/build/clu_channel/views/clu_channel_ss.spef"
checks_1_0=(clock-report scan-shift four-state flat-timing hit-latency slvt-share idle-power floorplan
    handoff-timing handoff-timing-test)
(
    export NUM_CORES="$check_cores"
    if [ "$scope" != all ]; then
        exit 0
    fi
    step clock-report make clock-report
    step scan-shift make scan-check
    step four-state make xcheck
    step flat-timing make flat-timing
    step hit-latency make hit-latency
    step slvt-share make slvt-check $routed
    step idle-power make -j 2 idle-power $routed
    step floorplan make floorplan-check
    step handoff-timing make handoff-timing
    step handoff-timing-test make handoff-timing-test
) &
checks_1_0_pid=$!

# OWN CHECKS OF RELEASE 1.1
# The ECO run reads only the ECO folder and release 1.0's final databases, so it can run beside the checks above.
eco_routed="POWER_STAGE=final POWER_SPEF_clu_top=$PWD/build/eco/clu_top/views/clu_top_ss.spef"
eco_routed="$eco_routed POWER_SPEF_clu_channel=$PWD/build/eco/clu_channel/views/clu_channel_ss.spef"
checks_1_1=(eco-clock-report eco-scan-shift eco-four-state eco-flat-timing eco-reset-assertion
    eco-reset-assertion-test eco-hit-latency eco-slvt-share eco-idle-power eco-floorplan eco-handoff-timing
    eco-handoff-timing-test)
(
    export NUM_CORES="$check_cores"
    if [ "$scope" != all ] || [ "$(cut -d' ' -f1 "$logs/eco.status")" -ne 0 ]; then
        exit 0
    fi
    step eco-clock-report make eco-checks-only ECO_CHECKS=clock-report
    step eco-scan-shift make eco-checks-only ECO_CHECKS=scan-check
    step eco-four-state make eco-checks-only ECO_CHECKS=xcheck
    step eco-flat-timing make eco-checks-only ECO_CHECKS=flat-timing
    step eco-reset-assertion make eco-checks-only ECO_CHECKS=reset-assertion
    step eco-reset-assertion-test make eco-checks-only ECO_CHECKS=reset-assertion-test
    step eco-hit-latency make eco-checks-only ECO_CHECKS=hit-latency
    step eco-slvt-share make eco-checks-only ECO_CHECKS=slvt-check ECO_CHECK_VARS="$eco_routed"
    step eco-idle-power make eco-checks-only ECO_CHECKS=idle-power ECO_CHECK_VARS="-j 2 $eco_routed"
    step eco-floorplan make eco-checks-only ECO_CHECKS=floorplan-check-final
    step eco-handoff-timing make eco-checks-only ECO_CHECKS=handoff-timing
    step eco-handoff-timing-test make eco-checks-only ECO_CHECKS=handoff-timing-test
) &
checks_1_1_pid=$!

# OWN CHECKS OF RELEASE 1.2
# The swap run reads only its own folder and release 1.1's final databases and parasitics. Idle power runs in
# a group of its own, since its netlist simulation is the longest step.
lp_routed="POWER_STAGE=final POWER_SPEF_clu_top=$PWD/build/lp/clu_top/views/clu_top_ss.spef"
lp_routed="$lp_routed POWER_SPEF_clu_channel=$PWD/build/lp/clu_channel/views/clu_channel_ss.spef"
checks_1_2=(lp-footprints lp-footprints-test lp-leakage lp-leakage-test lp-clock-report lp-scan-shift
    lp-four-state lp-flat-timing lp-reset-assertion lp-reset-assertion-test lp-hit-latency lp-slvt-share
    lp-floorplan lp-handoff-timing lp-handoff-timing-test lp-idle-power lp-idle-power-tt)
lp_built() {
    [ "$(cut -d' ' -f1 "$logs/lp.status")" -eq 0 ]
}
(
    export NUM_CORES="$check_cores"
    if [ "$scope" != all ] || ! lp_built; then
        exit 0
    fi
    step lp-footprints make lp-checks-only LP_CHECKS=footprint-check
    step lp-footprints-test make lp-checks-only LP_CHECKS=footprint-check-test
    step lp-leakage make lp-checks-only LP_CHECKS=leakage-check
    step lp-leakage-test make lp-checks-only LP_CHECKS=leakage-check-test
    step lp-clock-report make lp-checks-only LP_CHECKS=clock-report
    step lp-scan-shift make lp-checks-only LP_CHECKS=scan-check
    step lp-four-state make lp-checks-only LP_CHECKS=xcheck
    step lp-flat-timing make lp-checks-only LP_CHECKS=flat-timing
    step lp-reset-assertion make lp-checks-only LP_CHECKS=reset-assertion
    step lp-reset-assertion-test make lp-checks-only LP_CHECKS=reset-assertion-test
    step lp-hit-latency make lp-checks-only LP_CHECKS=hit-latency
    step lp-slvt-share make lp-checks-only LP_CHECKS=slvt-check LP_CHECK_VARS="$lp_routed"
    step lp-floorplan make lp-checks-only LP_CHECKS=floorplan-check-final
    step lp-handoff-timing make lp-checks-only LP_CHECKS=handoff-timing
    step lp-handoff-timing-test make lp-checks-only LP_CHECKS=handoff-timing-test
) &
checks_1_2_pid=$!
(
    export NUM_CORES="$check_cores"
    if [ "$scope" != all ] || ! lp_built; then
        exit 0
    fi
    step lp-idle-power make lp-checks-only LP_CHECKS=idle-power LP_CHECK_VARS="-j 2 POWER_CORNERS='SS TT' $lp_routed"
    step lp-idle-power-tt make lp-checks-only LP_CHECKS=idle-power-tt LP_CHECK_VARS="POWER_CORNERS='SS TT' $lp_routed"
) &
idle_1_2_pid=$!

# OWN CHECKS OF RELEASES 1.3 TO 1.5
# The grade's run reads only its own folder and, for its leakage report, release 1.2's final DEFs; the recovery's
# run reads its own folder and release 1.3's final databases, and release 1.5's runs their own folders and, for
# the leakage report, release 1.4's final DEFs. Each group takes the releases in order, because releases 1.3
# and 1.4 write the hold census into one folder and the leakage reports build the same kit libraries.
grade_routed="POWER_STAGE=final POWER_SPEF_clu_top=$PWD/build/grade/clu_top/views/clu_top_ss.spef"
grade_routed="$grade_routed POWER_SPEF_clu_channel=$PWD/build/grade/clu_channel/views/clu_channel_ss.spef"
checks_1_3=(grade-clock-report grade-scan-shift grade-four-state grade-flat-timing grade-reset-assertion
    grade-reset-assertion-test grade-hit-latency grade-slvt-share grade-floorplan grade-boundary-budgets
    grade-hold-census grade-hold-census-test grade-leakage grade-ir-estimate grade-handoff-timing grade-handoff-timing-test
    grade-idle-power grade-idle-power-tt)
ar_routed="POWER_STAGE=final POWER_SPEF_clu_top=$PWD/build/ar/clu_top/views/clu_top_ss.spef"
ar_routed="$ar_routed POWER_SPEF_clu_channel=$PWD/build/ar/clu_channel/views/clu_channel_ss.spef"
checks_1_4=(ar-clock-report ar-scan-shift ar-four-state ar-flat-timing ar-reset-assertion ar-reset-assertion-test
    ar-hit-latency ar-slvt-share ar-floorplan ar-boundary-budgets ar-hold-census ar-hold-census-1-4
    ar-hold-census-test ar-leakage ar-leakage-test ar-ir-estimate ar-handoff-timing ar-handoff-timing-test
    ar-verify-test ar-idle-power ar-idle-power-tt)
respin_routed="POWER_STAGE=final POWER_SPEF_clu_top=$PWD/build/respin_ar/clu_top/views/clu_top_ss.spef"
respin_routed="$respin_routed POWER_SPEF_clu_channel=$PWD/build/respin_ar/clu_channel/views/clu_channel_ss.spef"
checks_1_5=(respin-same-partition respin-same-partition-test respin-clock-report respin-scan-shift respin-four-state respin-flat-timing respin-reset-assertion
    respin-reset-assertion-test respin-hit-latency respin-slvt-share respin-floorplan respin-boundary-budgets
    respin-hold-census respin-leakage respin-ir-estimate respin-handoff-timing respin-handoff-timing-test
    respin-verify-test respin-idle-power respin-idle-power-tt)
grade_built() {
    [ "$(cut -d' ' -f1 "$logs/grade.status")" -eq 0 ]
}
ar_built() {
    [ "$(cut -d' ' -f1 "$logs/ar.status")" -eq 0 ]
}
respin_built() {
    [ "$(cut -d' ' -f1 "$logs/respin.status")" -eq 0 ]
}
(
    export NUM_CORES="$check_cores"
    if [ "$scope" = all ] && grade_built; then
        step grade-clock-report make grade-checks-only GRADE_CHECKS=clock-report
        step grade-scan-shift make grade-checks-only GRADE_CHECKS=scan-check
        step grade-four-state make grade-checks-only GRADE_CHECKS=xcheck
        step grade-flat-timing make grade-checks-only GRADE_CHECKS=flat-timing
        step grade-reset-assertion make grade-checks-only GRADE_CHECKS=reset-assertion
        step grade-reset-assertion-test make grade-checks-only GRADE_CHECKS=reset-assertion-test
        step grade-hit-latency make grade-checks-only GRADE_CHECKS=hit-latency
        step grade-slvt-share make grade-checks-only GRADE_CHECKS=slvt-check GRADE_CHECK_VARS="$grade_routed"
        step grade-floorplan make grade-checks-only GRADE_CHECKS=floorplan-check
        step grade-boundary-budgets make grade-checks-only GRADE_CHECKS=boundary-budgets
        step grade-hold-census make hold-census
        step grade-hold-census-test make hold-census-test
        step grade-leakage make grade-leakage
        step grade-ir-estimate make grade-checks-only GRADE_CHECKS=ir-estimate GRADE_CHECK_VARS="$grade_routed"
        step grade-handoff-timing make grade-checks-only GRADE_CHECKS=handoff-timing
        step grade-handoff-timing-test make grade-checks-only GRADE_CHECKS=handoff-timing-test
    fi
    if [ "$scope" = all ] && ar_built; then
        step ar-clock-report make ar-checks-only AR_CHECKS=clock-report
        step ar-scan-shift make ar-checks-only AR_CHECKS=scan-check
        step ar-four-state make ar-checks-only AR_CHECKS=xcheck
        step ar-flat-timing make ar-checks-only AR_CHECKS=flat-timing
        step ar-reset-assertion make ar-checks-only AR_CHECKS=reset-assertion
        step ar-reset-assertion-test make ar-checks-only AR_CHECKS=reset-assertion-test
        step ar-hit-latency make ar-checks-only AR_CHECKS=hit-latency
        step ar-slvt-share make ar-checks-only AR_CHECKS=slvt-check AR_CHECK_VARS="$ar_routed"
        step ar-floorplan make ar-checks-only AR_CHECKS=floorplan-check-final
        step ar-boundary-budgets make ar-checks-only AR_CHECKS=boundary-budgets
        step ar-hold-census make hold-census
        step ar-hold-census-1-4 make hold-census-1-4
        step ar-hold-census-test make hold-census-test
        step ar-leakage make ar-leakage
        step ar-leakage-test make ar-leakage-test
        step ar-ir-estimate make ar-checks-only AR_CHECKS=ir-estimate AR_CHECK_VARS="$ar_routed"
        step ar-handoff-timing make ar-checks-only AR_CHECKS=handoff-timing
        step ar-handoff-timing-test make ar-checks-only AR_CHECKS=handoff-timing-test
        step ar-verify-test make ar-checks-only AR_CHECKS=ar-verify-test
    fi
    respin_built || exit 0
    step respin-same-partition make respin-same-partition
    step respin-same-partition-test make respin-same-partition-test
    step respin-clock-report make respin-checks-only RESPIN_CHECKS=clock-report
    step respin-scan-shift make respin-checks-only RESPIN_CHECKS=scan-check
    step respin-four-state make respin-checks-only RESPIN_CHECKS=xcheck
    step respin-flat-timing make respin-checks-only RESPIN_CHECKS=flat-timing
    step respin-reset-assertion make respin-checks-only RESPIN_CHECKS=reset-assertion
    step respin-reset-assertion-test make respin-checks-only RESPIN_CHECKS=reset-assertion-test
    step respin-hit-latency make respin-checks-only RESPIN_CHECKS=hit-latency
    step respin-slvt-share make respin-checks-only RESPIN_CHECKS=slvt-check RESPIN_CHECK_VARS="$respin_routed"
    step respin-floorplan make respin-checks-only RESPIN_CHECKS=floorplan-check-final
    step respin-boundary-budgets make respin-checks-only RESPIN_CHECKS=boundary-budgets
    step respin-hold-census make hold-census-1-5
    step respin-leakage make respin-leakage
    step respin-ir-estimate make respin-checks-only RESPIN_CHECKS=ir-estimate RESPIN_CHECK_VARS="$respin_routed"
    step respin-handoff-timing make respin-checks-only RESPIN_CHECKS=handoff-timing
    step respin-handoff-timing-test make respin-checks-only RESPIN_CHECKS=handoff-timing-test
    step respin-verify-test make respin-checks-only RESPIN_CHECKS=ar-verify-test
) &
checks_1_5_pid=$!
(
    export NUM_CORES="$check_cores"
    if [ "$scope" = all ] && grade_built; then
        step grade-idle-power make grade-checks-only GRADE_CHECKS=idle-power \
            GRADE_CHECK_VARS="-j 2 POWER_CORNERS='SS TT' $grade_routed"
        step grade-idle-power-tt make grade-checks-only GRADE_CHECKS=idle-power-tt \
            GRADE_CHECK_VARS="POWER_CORNERS='SS TT' $grade_routed"
    fi
    if [ "$scope" = all ] && ar_built; then
        step ar-idle-power make ar-checks-only AR_CHECKS=idle-power AR_CHECK_VARS="-j 2 POWER_CORNERS='SS TT' $ar_routed"
        step ar-idle-power-tt make ar-checks-only AR_CHECKS=idle-power-tt \
            AR_CHECK_VARS="POWER_CORNERS='SS TT' $ar_routed"
    fi
    respin_built || exit 0
    step respin-idle-power make respin-checks-only RESPIN_CHECKS=idle-power \
        RESPIN_CHECK_VARS="-j 2 POWER_CORNERS='SS TT' $respin_routed"
    step respin-idle-power-tt make respin-checks-only RESPIN_CHECKS=idle-power-tt \
        RESPIN_CHECK_VARS="POWER_CORNERS='SS TT' $respin_routed"
) &
idle_1_5_pid=$!

# OWN CHECKS OF RELEASE 1.6
# The release's RTL against release 1.5's netlists and routed netlists, and the bench's case at the largest depth,
# each with a bad input that it must refuse.
checks_1_6=(depth-same-netlist depth-same-netlist-test depth-equivalence depth-equivalence-test depth-test
    depth-test-before)
depth_built() {
    [ "$(cut -d' ' -f1 "$logs/depth.status")" -eq 0 ]
}
(
    export NUM_CORES="$check_cores"
    respin_built && depth_built || exit 0
    step depth-same-netlist make depth-same-netlist
    step depth-same-netlist-test make depth-same-netlist-test
    step depth-equivalence make depth-equivalence
    step depth-equivalence-test make depth-equivalence-test
    step depth-test make depth-test
    step depth-test-before make depth-test-before
) &
checks_1_6_pid=$!

# SIGN-OFF COMMAND, PARTITION BEFORE TOP, RELEASES IN ORDER
# Release 1.0 is judged as it was signed off, every later release at the release bars.
if [ "$scope" = all ]; then
    step signoff-clu_channel signoff run signoff/clu_channel.toml -j "$jobs" --out build/signoff/clu_channel
    step signoff-clu_top signoff run signoff/clu_top.toml -j "$jobs" --out build/signoff/clu_top
    if [ "$(cut -d' ' -f1 "$logs/eco.status")" -eq 0 ]; then
        step signoff-clu_channel_eco signoff run signoff/clu_channel_eco.toml --release -j "$jobs" \
            --out build/signoff/clu_channel_eco
        step signoff-clu_top_eco signoff run signoff/clu_top_eco.toml --release -j "$jobs" \
            --out build/signoff/clu_top_eco
    fi
fi
if [ "$scope" = all ] && lp_built; then
    step signoff-clu_channel_lp signoff run signoff/clu_channel_lp.toml --release -j "$jobs" \
        --out build/signoff/clu_channel_lp
    step signoff-clu_top_lp signoff run signoff/clu_top_lp.toml --release -j "$jobs" --out build/signoff/clu_top_lp
fi
if [ "$scope" = all ] && grade_built; then
    step signoff-clu_channel_1250 signoff run signoff/clu_channel_1250.toml --release -j "$jobs" \
        --out build/signoff/clu_channel_1250
    step signoff-clu_top_1250 signoff run signoff/clu_top_1250.toml --release -j "$jobs" \
        --out build/signoff/clu_top_1250
fi
if [ "$scope" = all ] && ar_built; then
    step signoff-clu_channel_1250_ar signoff run signoff/clu_channel_1250_ar.toml --release -j "$jobs" \
        --out build/signoff/clu_channel_1250_ar
    step signoff-clu_top_1250_ar signoff run signoff/clu_top_1250_ar.toml --release -j "$jobs" \
        --out build/signoff/clu_top_1250_ar
fi
if [ "$scope" = all ] && respin_built; then
    step signoff-clu_channel_1250_respin signoff run signoff/clu_channel_1250_respin.toml --release -j "$jobs" \
        --out build/signoff/clu_channel_1250_respin
    step signoff-clu_top_1250_respin signoff run signoff/clu_top_1250_respin.toml --release -j "$jobs" \
        --out build/signoff/clu_top_1250_respin
fi
if respin_built && depth_built; then
    step signoff-clu_channel_1250_depth signoff run signoff/clu_channel_1250_depth.toml --release -j "$jobs" \
        --out build/signoff/clu_channel_1250_depth
    step signoff-clu_top_1250_depth signoff run signoff/clu_top_1250_depth.toml --release -j "$jobs" \
        --out build/signoff/clu_top_1250_depth
fi

wait "$checks_1_0_pid" "$checks_1_1_pid" "$checks_1_2_pid" "$idle_1_2_pid" "$checks_1_5_pid" "$idle_1_5_pid" \
    "$checks_1_6_pid"

passed=0
failed=0
failures=()
if [ "$scope" = all ]; then
    echo "release 1.0"
    for name in signoff-clu_channel signoff-clu_top "${checks_1_0[@]}"; do
        report "$name"
    done
    echo "release 1.1"
    for name in eco signoff-clu_channel_eco signoff-clu_top_eco "${checks_1_1[@]}"; do
        report "$name"
    done
    echo "release 1.2"
    for name in lp signoff-clu_channel_lp signoff-clu_top_lp "${checks_1_2[@]}"; do
        report "$name"
    done
    echo "release 1.3"
    for name in grade signoff-clu_channel_1250 signoff-clu_top_1250 "${checks_1_3[@]}"; do
        report "$name"
    done
    echo "release 1.4"
    for name in ar signoff-clu_channel_1250_ar signoff-clu_top_1250_ar "${checks_1_4[@]}"; do
        report "$name"
    done
    echo "release 1.5"
    for name in respin signoff-clu_channel_1250_respin signoff-clu_top_1250_respin "${checks_1_5[@]}"; do
        report "$name"
    done
else
    echo "releases 1.3 to 1.5"
    for name in grade ar respin release-digests; do
        report "$name"
    done
    echo "release 1.5's layout, which release 1.6 keeps"
    for name in "${checks_1_5[@]}"; do
        report "$name"
    done
fi
echo "release 1.6"
for name in depth signoff-clu_channel_1250_depth signoff-clu_top_1250_depth "${checks_1_6[@]}"; do
    report "$name"
done

echo "failed steps: ${failures[*]:-none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
