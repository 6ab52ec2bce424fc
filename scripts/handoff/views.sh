#!/usr/bin/env bash
# Hand-off views of one level
set -euo pipefail

level=${1:-}
if [[ $level != pnc_chain && $level != pnc_top ]]; then
    echo "usage: scripts/handoff/views.sh pnc_chain|pnc_top" >&2
    exit 2
fi

build=${BUILD:-build}
handoff=${HANDOFF_DIR:-$build/handoff}
results=$build/$level
signoff_dir=${HANDOFF_SIGNOFF:-$build/signoff/$level}
platform=${PLATFORM_DIR:-$PWD/$build/platform/asap7}
jobs=${HANDOFF_JOBS:-3}
limit=${HANDOFF_TIMEOUT:-7200}
out=$handoff/$level
staging=$out.new
logs=$handoff/logs/$level
work=$logs/work
corners=(SS TT FF)
modes=(func shift)

fail() {
    echo "HANDOFF FAIL $level: $1"
    exit 1
}

# Check tools and inputs
[[ $jobs =~ ^[1-3]$ ]] || fail "HANDOFF_JOBS takes 1 to 3"
command -v openroad >/dev/null || fail "openroad is not on the PATH"
command -v timeout >/dev/null || fail "timeout is not on the PATH"
[[ -d $platform/lib/NLDM ]] || fail "missing folder $platform/lib/NLDM"
for file in 6_final.odb 6_final.gds 6_final.v; do
    [[ -s $results/$file ]] || fail "missing file $results/$file"
done
for file in 6_final.gds 6_final.v; do
    [[ $results/6_final.odb -nt $results/$file ]] && fail "$results/$file is older than $results/6_final.odb"
done
for mode in "${modes[@]}"; do
    [[ -r constraints/$level.$mode.sdc ]] || fail "missing file constraints/$level.$mode.sdc"
done
if [[ $level == pnc_top ]]; then
    for file in pnc_chain.lef pnc_chain_SS.lib pnc_chain_TT.lib pnc_chain_FF.lib; do
        [[ -s $build/pnc_chain/$file ]] || fail "missing partition view $build/pnc_chain/$file"
    done
fi

# Start from empty folders
rm -rf "$staging" "$logs"
mkdir -p "$staging" "$work"
notes=$work/notes
echo "handoff: $level from $results into $out"

note() {
    printf '%s/%s\t%s\n' "$level" "$1" "$2" >> "$notes.$3"
}

# Copy the database, layout and netlist
for pair in odb:6_final.odb gds:6_final.gds v:6_final.v; do
    cp "$results/${pair#*:}" "$staging/$level.${pair%:*}"
    note "$level.${pair%:*}" "copy of $results/${pair#*:}" files
    echo "handoff: copied $results/${pair#*:}"
done
odb=$staging/$level.odb

# Run one OpenROAD session and keep its verdict
session() {
    local step=$1 corner=${2:-} mode=${3:-} extra=${4:-}
    local log=$logs/$step${corner:+_$corner}${mode:+_$mode}.log
    echo "handoff: $level $step $corner $mode"
    local status=0
    env $extra DESIGN_NAME=$level RESULTS_DIR=$results PLATFORM_DIR=$platform HANDOFF_STEP=$step \
        HANDOFF_OUT=$staging HANDOFF_WORK=$work HANDOFF_ODB=$odb ${corner:+HANDOFF_CORNER=$corner} \
        ${mode:+HANDOFF_MODE=$mode} ${corner:+HANDOFF_SPEF=$staging/${level}_$corner.spef} \
        timeout "$limit" openroad -exit -no_init -threads 1 scripts/handoff/session.tcl > "$log" 2>&1 || status=$?
    if [[ $status -eq 124 ]]; then
        echo "HANDOFF FAIL $level $step $corner $mode: timed out after $limit s, see $log"
        return 1
    fi
    if ! grep -q "^HANDOFF PASS " "$log" || [[ $status -ne 0 ]]; then
        grep -E "^HANDOFF FAIL|ERROR" "$log" | tail -3 || tail -3 "$log"
        echo "HANDOFF FAIL $level $step $corner $mode: exit $status, see $log"
        return 1
    fi
}

# Sessions of one corner, on the sign-off parasitics when they belong to this database
corner_views() {
    local corner=$1 extract=""
    local signoff_spef=$signoff_dir/parasitics/$corner.spef
    local spef=${level}_$corner.spef
    if [[ -s $signoff_spef && $signoff_spef -nt $results/6_final.odb ]]; then
        head -c 4096 "$signoff_spef" | grep -q "^\*DESIGN \"$level\"" || {
            echo "HANDOFF FAIL $level: $signoff_spef is not a SPEF of $level"
            return 1
        }
        cp "$signoff_spef" "$staging/$spef"
        note "$spef" "copy of the sign-off parasitics $signoff_spef" "$corner"
    else
        extract=HANDOFF_EXTRACT=1
        note "$spef" "extracted by the hand-off with extract_parasitics and the platform's rcx_patterns.rules, the one rule set for every corner, since no sign-off parasitics are newer than the final database" "$corner"
    fi
    session sdc "$corner" func "$extract" || return 1
    session sdc "$corner" shift || return 1
    for mode in "${modes[@]}"; do
        session check "$corner" "$mode" || return 1
        note "$level.$mode.$corner.sdc" "constraints/$level.$mode.sdc with the port budgets offset by the clock arrival at the reference register, at $corner" "$corner"
    done
    session liberty "$corner" || return 1
    note "${level}_$corner.lib" "write_timing_model at $corner, func mode, clock ports undriven, parasitics of ${level}_$corner.spef" "$corner"
    if [[ $corner == SS ]]; then
        note "$level.lef" "write_abstract_lef -bloat_occupied_layers" "$corner"
    fi
}

session pins || fail "cannot write the pin order"
note "$level.pins.csv" "pin order from the database, centres in um" files

# Run the corners side by side, one thread each
echo "handoff: corners ${corners[*]}, $jobs at a time"
declare -A running=()
failed=""
for corner in "${corners[@]}"; do
    while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
        sleep 5
    done
    corner_views "$corner" > "$logs/corner_$corner.log" 2>&1 &
    running[$corner]=$!
done
for corner in "${corners[@]}"; do
    wait "${running[$corner]}" || failed="$failed $corner"
    cat "$logs/corner_$corner.log"
done
[[ -z $failed ]] || fail "corners$failed"

# Each hand-off SDC must read without a message
for corner in "${corners[@]}"; do
    for mode in "${modes[@]}"; do
        log=$logs/check_${corner}_$mode.log
        messages=$(sed -n '/^HANDOFF SDC BEGIN$/,/^HANDOFF SDC END$/p' "$log" | grep -E "WARNING|ERROR" || true)
        grep -q "^HANDOFF SDC END$" "$log" || fail "$level.$mode.$corner.sdc was not read to the end, see $log"
        [[ -z $messages ]] || fail "$level.$mode.$corner.sdc reads with messages: $messages"
    done
done
echo "handoff: every SDC reads alone without a message"

# Compare the port slacks of the written SDC with the project SDC's
tolerance=${HANDOFF_SLACK_TOLERANCE:-0.5}
worst=0
for corner in "${corners[@]}"; do
    for mode in "${modes[@]}"; do
        project=$work/slacks.sdc.$mode.$corner.txt
        written=$work/slacks.check.$mode.$corner.txt
        [[ -s $project && -s $written ]] || fail "no port slacks for $mode at $corner"
        while read -r clock kind check slack; do
            other=$(awk -v c="$clock" -v k="$kind" -v m="$check" '$1 == c && $2 == k && $3 == m { print $4 }' "$written")
            [[ -n $other ]] || fail "no $clock $kind $check slack for $level.$mode.$corner.sdc"
            difference=$(awk -v a="$slack" -v b="$other" 'BEGIN { d = b - a; printf "%.1f", d < 0 ? -d : d }')
            printf 'handoff: %-5s %-2s %-8s %-6s %-3s slack %8s ps, written SDC %8s ps\n' \
                "$mode" "$corner" "$clock" "$kind" "$check" "$slack" "$other"
            worst=$(awk -v a="$worst" -v b="$difference" 'BEGIN { print (b > a) ? b : a }')
        done < "$project"
    done
done
echo "handoff: port slacks differ by at most $worst ps between the project SDC and the written one"
if awk -v a="$worst" -v b="$tolerance" 'BEGIN { exit !(a > b) }'; then
    fail "the written SDCs move a port slack by $worst ps, more than $tolerance ps"
fi

# Every view present, then replace the last hand-off
expected=("$level.odb" "$level.gds" "$level.v" "$level.lef" "$level.pins.csv")
for corner in "${corners[@]}"; do
    expected+=("${level}_$corner.lib" "${level}_$corner.spef")
    for mode in "${modes[@]}"; do
        expected+=("$level.$mode.$corner.sdc")
    done
done
for file in "${expected[@]}"; do
    [[ -s $staging/$file ]] || fail "missing view $file"
done
cat "$notes".* | sort > "$logs/notes.tsv"
rm -rf "$out"
mv "$staging" "$out"
echo "HANDOFF PASS $level: ${#expected[@]} views in $out"
