#!/usr/bin/env bash
# Equivalence proofs of surviving mutants
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/mutant_proofs
threads=2
self_test=0
patches=()
while [ $# -gt 0 ]; do
    case $1 in
        --build) build=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --self-test) self_test=1; shift ;;
        -*) echo "mutant-proofs: unknown option $1"; exit 2 ;;
        *) patches+=("$(realpath "$1")"); shift ;;
    esac
done
if [ ${#patches[@]} -eq 0 ]; then
    if [ $self_test -eq 1 ]; then
        patches=("$root"/tests/mutants/bad/*.patch)
    else
        patches=("$root"/tests/mutants/*.patch)
    fi
fi
build=$(realpath -m "$build")

# The checker runs more threads than its option asks for, so it is held to that many cores.
cpus=$(python3 -c 'import os, sys; print(",".join(map(str, sorted(os.sched_getaffinity(0))[:int(sys.argv[1])])))' "$threads")
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
mkdir -p "$build"
echo "mutant-proofs: ${#patches[@]} mutants in $build on cores $cpus"

# Unpack the libraries once: the kit cells that the RTL instantiates and the buffer macro
libs=$build/libs
mkdir -p "$libs"
lib_dir=$platform/lib/NLDM
cp "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$libs/seq.lib"
cp "$lib_dir/fakeregfile_128x64.lib" "$libs/macro.lib"
gunzip -c "$lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz" > "$libs/invbuf.lib"
gunzip -c "$lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz" > "$libs/ao.lib"
lib_names=(seq macro invbuf ao)

# Read a field of a patch header, or the default given
field() {
    local value
    value=$(sed -n "/^---/q; s/^$2: *//p" "$1" | head -n 1)
    echo "${value:-$3}"
}

# Write a design as Yosys gate cells, from its reference of word-level cells
reference() {
    local tree=$1 top=$2 out=$3
    shift 3
    local lib_flags=() read_libs="" lib
    for lib in "${lib_names[@]}"; do
        lib_flags+=(--lib "$libs/$lib.lib")
        read_libs+="read_liberty -lib $libs/$lib.lib; "
    done
    (cd "$tree" && gatesyn ref --top "$top" "${lib_flags[@]}" --threads "$threads" \
        --findings "$out.findings" -o "$out.words.v" "$@") > "$out.ref.log" 2>&1 \
        || { tail -n 20 "$out.ref.log"; return 1; }

    # The reference's x bits (reads past the end of a table) become 0 alike in both designs.
    yosys -q -l "$out.lower.log" -p "${read_libs}read_verilog -icells $out.words.v; hierarchy -top $top;
        techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $out.v" > /dev/null 2>&1 \
        || { tail -n 20 "$out.lower.log"; return 1; }
}

# Prove one pair; prints the verdict word and the tool's reason, returns nothing else
prove() {
    local work=$1 top=$2 wall=$3
    shift 3
    local lib_list lib
    lib_list=$(printf "'in/%s.lib', " "${lib_names[@]}")
    for lib in "${lib_names[@]}"; do cp "$libs/$lib.lib" "$work/in/$lib.lib"; done
    {
        echo "input_paths:"
        echo "  - ['in/original.v', 'in/original.words.v.boxes']"
        echo "  - ['in/mutant.v', 'in/original.words.v.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: [${lib_list%, }]"
        echo "fine_cells: both"
        echo "golden_x: free"
        echo "clock: ['clk_core']"
        printf '%s\n' "$@"
        echo "budget_wall_s: $wall"
        echo "threads: $threads"
        echo "report_json: 'report.json'"
        echo "log_file: 'equiv.log'"
    } > "$work/job.yaml"
    local status=0
    (cd "$work" && timeout $((wall + 300)) taskset -c "$cpus" eqcheck --config job.yaml > run.log 2>&1) || status=$?
    local reason point
    reason=$(grep -o 'Verdict: .*' "$work/run.log" | tail -n 1 | cut -c10-400)
    point=$(grep -o 'Found difference for PO: [^ ]*' "$work/run.log" | head -n 1 | cut -c26-)
    [ -n "$point" ] && reason="$reason, first at $point"
    case $status in
        0) echo "PROVED|$reason" ;;
        1) echo "NOT PROVED|$reason" ;;
        2) echo "UNDECIDED|$reason" ;;
        124) echo "UNDECIDED|the run did not end within $((wall + 300)) s" ;;
        *) echo "FAILED|the equivalence tool could not run (exit $status): ${reason:-see $work/run.log}" ;;
    esac
}

design_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/designs/frl_lane.json")
passed=0
failed=0
for patch in "${patches[@]}"; do
    name=$(basename "$patch" .patch)
    head -n 1 "$patch" | grep -q '^Deliberate mutant' \
        || { echo "mutant-proofs: $name FAILED, the patch does not begin by naming itself a mutant"; failed=$((failed + 1)); continue; }
    module=$(field "$patch" Module "")
    environment=$(field "$patch" Environment none)
    wall=$(field "$patch" Budget 900)
    expect=$(field "$patch" Expect proved)
    [ $self_test -eq 1 ] && expect="not proved"
    work=$build/$name
    rm -rf "$work"
    mkdir -p "$work/original" "$work/mutant"
    echo "mutant-proofs: $name, $(field "$patch" Change "no change line")"

    # Apply the mutant to a copy of the RTL
    cp -r "$root/rtl" "$work/original/rtl"
    cp -r "$root/rtl" "$work/mutant/rtl"
    if ! patch -p1 --quiet --batch -d "$work/mutant" < "$patch" > "$work/patch.log" 2>&1; then
        echo "mutant-proofs: $name FAILED, the patch does not apply (see $work/patch.log)"
        failed=$((failed + 1))
        continue
    fi
    diff -q "$work/original/rtl" "$work/mutant/rtl" > /dev/null \
        && { echo "mutant-proofs: $name FAILED, the patch changes nothing"; failed=$((failed + 1)); continue; }

    # Try the mutated module alone, register by register, when one is named
    result=""
    if [ -n "$module" ]; then
        mkdir -p "$work/module/in"
        for side in original mutant; do
            reference "$work/$side" "$module" "$work/module/in/$side" $design_files \
                || { echo "mutant-proofs: $name FAILED, no reference of $module ($side)"; failed=$((failed + 1)); continue 2; }
        done
        start=$SECONDS
        result=$(prove "$work/module" "$module" 120 "registers: paired")
        echo "mutant-proofs: $name, $module alone, register by register: ${result%%|*} in $((SECONDS - start)) s"
        if [ "${result%%|*}" = PROVED ]; then
            verdict=$result
            elapsed=$((SECONDS - start))
            level="$module alone"
        fi
    fi

    # Otherwise prove the partition from its reset, registers free
    if [ -z "$module" ] || [ "${result%%|*}" != PROVED ]; then
        top=frl_lane
        extra=()
        reset_cycles=2
        if [ "$environment" = reset_sync ]; then
            top=frl_lane_synced
            extra=(rtl/reset_sync.sv "$root/tests/mutants/frl_lane_synced.sv")
            reset_cycles=3
        fi
        mkdir -p "$work/partition/in"
        for side in original mutant; do
            reference "$work/$side" "$top" "$work/partition/in/$side" $design_files "${extra[@]}" \
                || { echo "mutant-proofs: $name FAILED, no reference of $top ($side)"; failed=$((failed + 1)); continue 2; }
        done
        start=$SECONDS
        verdict=$(prove "$work/partition" "$top" "$wall" "mode: reset" "reset: {rst_core_n: 0}" "reset_cycles: $reset_cycles")
        elapsed=$((SECONDS - start))
        level="partition"
        [ "$environment" = reset_sync ] && level="partition behind the reset synchronizer"
    fi

    word=${verdict%%|*}
    reason=${verdict#*|}
    echo "$name: $word in $elapsed s ($level), $reason"
    # Count only a proof that ends as a pass; an undecided one stays listed
    wanted=PROVED
    [ $self_test -eq 1 ] && wanted="NOT PROVED"
    if [ "$word" = "$wanted" ]; then
        passed=$((passed + 1))
    else
        echo "mutant-proofs: $name is not $(echo "$wanted" | tr A-Z a-z) (listed as $expect): $(field "$patch" Reason "")"
        failed=$((failed + 1))
    fi
done

echo "mutant-proofs: $passed of $((passed + failed)) $([ $self_test -eq 1 ] && echo 'bad mutants caught' || echo 'mutants proved equivalent')"
test $failed -eq 0
