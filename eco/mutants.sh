#!/bin/bash
# Mutants of the release 1.1 response decode

set -uo pipefail
cd "$(dirname "$0")/.."

design=designs/ire_top_eco.json
source=build/eco/src
folder=build/eco/mutants
models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
jobs=4
runs=("+test=errors +seed=9" "+test=registers")

if [ ! -f $source/stamp ]; then
    echo "[mutants] $source is not there, run make eco-sources first"
    exit 1
fi

# read the bench from the design file
field() {
    python3 -c "import json; design = json.load(open('$design')); print($1)"
}
top=$(field "design['bench']['top']")
period=$(field "design['clocks'][0]['period_ns']")
sources=$(field "' '.join(design['files'] + design['bench']['files'])")
cells="$models/sg13g2_stdcell/verilog/sg13g2_udp.v $models/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
srams="$models/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v $models/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# Build one copy of the sources, with a mutant applied if one is given, run the bench on it and write its
# verdict. Verilator and the compiler get one thread each, so that the jobs together use at most four.
judge() {
    local name=$1
    local mutant=$2
    local copy=$folder/$name
    local started=$SECONDS
    local failed=""
    local first=""

    # copy and mutate
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r $source/rtl $source/tb "$copy"/
    if [ -n "$mutant" ] && ! patch -p1 -s -d "$copy" < "$mutant" > "$copy/patch.log" 2>&1; then
        echo "does not apply, see $copy/patch.log" > "$copy/verdict"
        echo "[mutants] finished $name"
        return
    fi

    # build with the sign-off's Verilator options, on the kit's cell and SRAM models
    if ! verilator --binary --timing -j 1 --timescale 1ns/1ps --top-module "$top" -o bench --Mdir "$copy/obj" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
        $cells $srams ${sources//$source\//$copy/} > "$copy/build.log" 2>&1; then
        echo "bench does not build, see $copy/build.log" > "$copy/verdict"
        echo "[mutants] finished $name"
        return
    fi

    # A run passes when its last line of its own is BENCH PASS and it printed no failure.
    for arguments in "${runs[@]}"; do
        local run=$(echo "$arguments" | tr -d '+' | tr ' ' ',')
        local log=$copy/${run//[=,]/_}.log
        timeout 300 "$copy/obj/bench" $arguments +period_ns=$period > "$log" 2>&1
        if [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
            failed="$failed $run"
            [ -z "$first" ] && first=$(grep -m 1 -E 'check failed|%Error|BENCH FAIL' "$log" | sed 's/^\[[^]]*\] //; s/ (last core reset.*//' | cut -c 1-120)
        fi
    done

    if [ -z "$failed" ]; then
        echo "passes ($(( SECONDS - started )) s)" > "$copy/verdict"
    else
        echo "fails in$failed ($(( SECONDS - started )) s), $first" > "$copy/verdict"
    fi
    echo "[mutants] finished $name"
}

# build and run every copy, four at a time
mutants=(eco/mutants/*.patch)
mkdir -p $folder
echo "[mutants] building the clean copy and ${#mutants[@]} mutants of $source, $jobs at a time"
judge clean "" &
running=1
for mutant in "${mutants[@]}"; do
    if [ $running -ge $jobs ]; then
        wait -n
        running=$((running - 1))
    fi
    judge "$(basename "$mutant" .patch)" "$mutant" &
    running=$((running + 1))
    echo "[mutants] started $(basename "$mutant" .patch): $(head -n 1 "$mutant" | sed 's/^deliberate test bug: //')"
done
wait

# report each copy
status=0
caught=0
clean=$(cat $folder/clean/verdict 2>/dev/null || echo "no verdict")
if [[ $clean == passes* ]]; then
    echo "[mutants] clean copy: $clean"
else
    status=1
    echo "[mutants] FAILED clean copy: $clean"
fi
for mutant in "${mutants[@]}"; do
    name=$(basename "$mutant" .patch)
    verdict=$(cat $folder/$name/verdict 2>/dev/null || echo "no verdict")
    if [[ $verdict == fails* ]]; then
        caught=$((caught + 1))
        echo "[mutants] caught   $name: $verdict"
    elif [[ $verdict == passes* ]]; then
        status=1
        echo "[mutants] SURVIVED $name: $verdict"
    else
        status=1
        echo "[mutants] BROKEN   $name: $verdict"
    fi
done
echo "[mutants] $caught of ${#mutants[@]} mutants caught"
exit $status
