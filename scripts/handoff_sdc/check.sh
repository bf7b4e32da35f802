#!/bin/sh
# Hand-off constraint check

set -u
folder=${1:?usage: check.sh HANDOFF_FOLDER LOG_FOLDER}
logs=${2:?usage: check.sh HANDOFF_FOLDER LOG_FOLDER}
: "${FRC_LIBERTY:?run through make handoff-sdc-check}"
: "${FRC_MODES:?run through make handoff-sdc-check}"
: "${DESIGN_NAME:?run through make handoff-sdc-check}"
threads=${FRC_THREADS:-4}
loader=$(pwd)/scripts/handoff_sdc/load_sdc.tcl
cases=$(pwd)/tests/cases
broken="missing_source outside_source unknown_pin"
status=0

fail() {
    echo "error: $1"
    echo "handoff SDC check FAIL"
    exit 1
}

# Check the tools and files
sta=$(command -v sta) || fail "sta is not installed"
for file in "$folder/$DESIGN_NAME.v" "$folder/${DESIGN_NAME}_slow.spef" $FRC_LIBERTY "$loader"; do
    [ -f "$file" ] || fail "no file $file"
done
for mode in $FRC_MODES; do
    [ -f "$folder/${DESIGN_NAME}_$mode.sdc" ] || fail "no file $folder/${DESIGN_NAME}_$mode.sdc"
done
for name in $broken; do
    [ -f "$cases/handoff_sdc_$name.sdc" ] || fail "no file $cases/handoff_sdc_$name.sdc"
done

# Copy the folder away from the project
work=$(mktemp -d /tmp/frc_handoff_sdc.XXXXXX) || fail "no temporary folder"
trap 'rm -rf "$work"' EXIT
cp -r "$folder" "$work/handoff" || fail "cannot copy $folder"
rm -rf "$logs"
mkdir -p "$logs"
echo "== copy of $folder in $work/handoff"

# Load one SDC (arguments SDC, SPEF or empty, log) in a nearly empty environment
load() {
    (cd "$work/handoff" && timeout 900 env -i PATH=/usr/bin:/bin HOME="$work" FRC_LIBERTY="$FRC_LIBERTY" \
        FRC_NETLIST="$DESIGN_NAME.v" FRC_TOP="$DESIGN_NAME" FRC_SPEF="$2" FRC_SDC="$1" \
        "$sta" -no_init -no_splash -threads "$threads" -exit "$loader") > "$3" 2>&1
}

# Each mode with the slow parasitics
for mode in $FRC_MODES; do
    sdc=${DESIGN_NAME}_$mode.sdc
    log=$logs/$mode.log
    load "$sdc" "${DESIGN_NAME}_slow.spef" "$log"
    code=$?
    grep "^== \|^error: " "$log" | head -20
    if [ $code -ne 0 ] || ! grep -q "^load_sdc: $sdc loaded$" "$log"; then
        echo "error: $sdc did not load (exit $code), see $log"
        status=1
    fi
done

# Broken constraints, each of which must fail
echo 'create_clock -name clk_core -period 7.518 [get_ports clk_core]' > "$work/outside.tcl"
for name in $broken; do
    sdc=handoff_sdc_$name.sdc
    log=$logs/$name.log
    case $name in
        missing_source) expected="couldn't read file \"frc_interp_budgets.tcl\"" ;;
        outside_source) expected="reads .*/outside.tcl from outside" ;;
        unknown_pin) expected="pin 'u_handshake_sync/check_config\*_reg/D' not found" ;;
    esac
    echo "== $sdc, must fail"
    cp "$cases/$sdc" "$work/handoff/$sdc"
    load "$sdc" "" "$log"
    code=$?
    rm -f "$work/handoff/$sdc"
    grep "^error: " "$log" | head -3 | sed 's/^/   /'
    if [ $code -eq 0 ] || [ $code -eq 124 ] || grep -q "^load_sdc: .* loaded$" "$log" || ! grep -q -- "$expected" "$log"; then
        echo "error: $sdc did not fail with $expected (exit $code), see $log"
        status=1
    fi
done

if [ $status -ne 0 ]; then
    echo "handoff SDC check FAIL"
    exit 1
fi
echo "handoff SDC check PASS"
