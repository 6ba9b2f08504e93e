#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
run_limit=${SCAN_TIMEOUT:-5400}
chain_count=8

usage() {
    echo "usage: scripts/scan_shift.sh LEVEL [--build DIR]" >&2
    echo "       scripts/scan_shift.sh --case tests/cases/scan/NAME.case [--build DIR]" >&2
    exit 2
}

fail() {
    echo "scan: $*" >&2
    echo "SCAN FAIL"
    exit 1
}

# Read the arguments
level=""
case_file=""
build=$root/build/flow
while [[ $# -gt 0 ]]; do
    case $1 in
        --build) [[ $# -ge 2 ]] || usage; build=$(cd "$2" 2>/dev/null && pwd) || fail "no build folder $2"; shift 2;;
        --case) [[ $# -ge 2 ]] || usage; [[ -f $2 ]] || fail "case $2 not found"; case_file=$(cd "$(dirname "$2")" && pwd)/$(basename "$2"); shift 2;;
        -*) usage;;
        *) [[ -z $level ]] || usage; level=$1; shift;;
    esac
done
if [[ -n $case_file ]]; then
    [[ -f $case_file ]] || fail "case $case_file not found"
    [[ -z $level ]] || usage
    level=$(awk '$1 == "level" { print $2 }' "$case_file")
fi
case $level in
    mxu|mxu_stager|mxu_quadrant) ;;
    *) usage;;
esac

# Find the tools
for tool in iverilog vvp timeout awk sed; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

# Find the kit's combinational cell models
kit=$flow_home/platforms/asap7/verilog/stdcell
kit_files=()
for group in AO INVBUF OA SIMPLE; do
    file=$(ls "$kit"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -n 1)
    [[ -n $file ]] || fail "no $group cell models in $kit"
    kit_files+=("$file")
done

# Collect the netlists and chain files: the level's own, and at the top each partition's
name=$level
[[ -z $case_file ]] || name=case-$(basename "$case_file" .case)
work=${SCAN_WORK:-$root/build/scan/shift}/$name
rm -rf "$work"
mkdir -p "$work"
netlist=$build/$level/6_final.v
chains=$build/$level/scan_chains.txt
for file in "$netlist" "$chains"; do
    [[ -f $file ]] || fail "$file not found"
done
partitions=$(awk '$3 == "partition" { print $6 }' "$chains" | sort -u)
netlists=("$netlist")
for partition in $partitions; do
    for file in "$build/$partition/6_final.v" "$build/$partition/scan_chains.txt"; do
        [[ -f $file ]] || fail "$file not found, needed for $partition"
    done
    netlists+=("$build/$partition/6_final.v")
done

# Check a chain file's lines and count the flops of each chain
# Positions must run from 0 without a gap, and every chain must have both port ends.
count_flops() {
    awk -v chains="$chain_count" '
        /^#/ || NF == 0 { next }
        NF != 6 { print "line " NR " has " NF " fields" > "/dev/stderr"; bad = 1; next }
        $2 == "in" || $2 == "out" {
            if ($3 != "port" || $4 != "scan_" $2 "[" $1 "]") { print "line " NR ": bad port end" > "/dev/stderr"; bad = 1 }
            ends[$1, $2]++
            next
        }
        $2 != next_position[$1] + 0 { print "line " NR ": position " $2 " of chain " $1 " out of order" > "/dev/stderr"; bad = 1 }
        { next_position[$1] = $2 + 1 }
        $3 == "flop" { flops[$1]++; next }
        $3 == "partition" { parts[$1] = parts[$1] " " $6; next }
        $3 == "lockup" { next }
        { print "line " NR ": unknown kind " $3 > "/dev/stderr"; bad = 1 }
        END {
            for (k = 0; k < chains; k++) {
                if (ends[k, "in"] != 1 || ends[k, "out"] != 1) { print "chain " k " lacks a port end" > "/dev/stderr"; bad = 1 }
                print k, flops[k] + 0, parts[k]
            }
            exit bad
        }' "$1"
}

# Apply a bad case to copies of the inputs
if [[ -n $case_file ]]; then
    read -r target action chain position < <(awk '$1 == "netlist" || $1 == "chains" { print; exit }' "$case_file")
    [[ -n ${position:-} ]] || fail "case $case_file names no edit"
    if [[ $position == last ]]; then
        position=$(awk -v k="$chain" '$1 == k && $3 == "flop" { last = $2 } END { print last }' "$chains")
    fi
    instance=$(awk -v k="$chain" -v p="$position" '$1 == k && $2 == p { print $4 }' "$chains")
    [[ -n $instance ]] || fail "case $name: chain $chain has no position $position"
    case $target/$action in
        netlist/tie-scan-input)
            # Write the instance as the netlist does: brackets unescaped, others as escaped names
            plain=${instance//\\/}
            if [[ $plain =~ ^[A-Za-z_][A-Za-z0-9_]*$ ]]; then written="$plain "; else written="\\$plain "; fi
            awk -v name="$written" '
                index($0, " " name " (") || index($0, " " name "(") { inside = 1 }
                inside && sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") { edits++ }
                inside && /\);/ { inside = 0 }
                { print }
                END { exit edits != 1 }' "$netlist" > "$work/6_final.v" \
                || fail "case $name: could not tie the scan input of $instance"
            netlists[0]=$work/6_final.v
            echo "scan: $name: tied the scan input of $instance (chain $chain, position $position) low"
            ;;
        chains/drop)
            awk -v k="$chain" -v p="$position" '
                $1 == k && $2 == p { next }
                $1 == k && $2 ~ /^[0-9]+$/ && $2 > p { $2 = $2 - 1 }
                { print }' "$chains" > "$work/scan_chains.txt"
            chains=$work/scan_chains.txt
            echo "scan: $name: dropped $instance (chain $chain, position $position) from the chain file"
            ;;
        *) fail "case $name: unknown edit $target $action";;
    esac
fi

# Add up each chain's length through the partitions
declare -A partition_flops
for partition in $partitions; do
    counts=$(count_flops "$build/$partition/scan_chains.txt") || fail "$build/$partition/scan_chains.txt is malformed"
    while read -r chain flops _; do
        partition_flops[$partition,$chain]=$flops
    done <<< "$counts"
done
lengths=()
plusargs=()
level_counts=$(count_flops "$chains") || fail "$chains is malformed"
while read -r chain flops parts; do
    length=$flops
    for partition in $parts; do
        [[ -n ${partition_flops[$partition,$chain]:-} ]] || fail "no chain $chain in $partition's chain file"
        length=$((length + partition_flops[$partition,$chain]))
    done
    lengths+=("$length")
    plusargs+=("+length$chain=$length")
    echo "scan: chain $chain: $flops flops of $level${parts:+ after $parts}, $length in all"
done <<< "$level_counts"
[[ ${#lengths[@]} -eq $chain_count ]] || fail "$chains does not give $chain_count chains"

# Make the cell models of every threshold voltage from the RVT ones
models=()
for vt in R L SL; do
    for file in "${kit_files[@]}" "$root/tests/scan/scan_cells.v"; do
        copy=$work/cells/$vt/$(basename "$file")
        mkdir -p "$(dirname "$copy")"
        sed -E "s/_ASAP7_75t_R([^A-Za-z0-9_])/_ASAP7_75t_$vt\1/g" "$file" > "$copy"
        models+=("$copy")
    done
done

# Build the bench
# The bench goes first so that its timescale covers the netlists. The kit's models carry
# specify blocks that Icarus does not time, so its notes about them are allowed.
echo "scan: building $name from ${netlists[*]}"
start=$(date +%s)
build_status=0
iverilog -g2012 -o "$work/scan_shift_tb.vvp" -s scan_shift_tb -P "scan_shift_tb.LEVEL=\"$level\"" \
    "$root/tests/scan/scan_shift_tb.sv" "${models[@]}" "$root/model/fakeregfile_64x64.sv" \
    "${netlists[@]}" > "$work/build.log" 2>&1 || build_status=$?
problems=$(grep -Ei ": (internal )?(error|sorry|syntax error)" "$work/build.log" || true)
if [[ $build_status -ne 0 || -n $problems ]]; then
    head -n 40 "$work/build.log" >&2
    fail "build of $name failed (status $build_status), log in $work/build.log"
fi
echo "scan: built in $(( $(date +%s) - start )) s"

# Run the bench
run_status=0
timeout "$run_limit" vvp -n "$work/scan_shift_tb.vvp" "${plusargs[@]}" 2>&1 | tee "$work/run.log" || run_status=$?
result=$(grep -E "^SCAN (PASS|FAIL)$" "$work/run.log" | tail -n 1 || true)
echo "scan: $name ran in $(( $(date +%s) - start )) s, log in $work"

# Judge the run
if [[ $run_status -ne 0 || -z $result ]]; then
    fail "run of $name did not finish (status $run_status)"
fi
if [[ -z $case_file ]]; then
    echo "$result"
    [[ $result == "SCAN PASS" ]] && exit 0
    exit 1
fi
if [[ $result == "SCAN FAIL" ]]; then
    echo "SCAN CASE PASS: $name fails as it must"
    exit 0
fi
echo "SCAN CASE FAIL: $name passes, so the simulation misses it"
exit 1
