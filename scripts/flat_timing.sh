#!/usr/bin/env bash
# Flat timing by mode and corner
set -euo pipefail

usage() {
    echo "usage: scripts/flat_timing.sh [--placed] [-j JOBS]" >&2
    exit 2
}

stage=routed
jobs=1
while [[ $# -gt 0 ]]; do
    case $1 in
        --placed) stage=placed ;;
        -j) [[ $# -ge 2 ]] || usage; jobs=$2; shift ;;
        *) usage ;;
    esac
    shift
done
[[ $jobs =~ ^[1-3]$ ]] || { echo "flat_timing: -j takes 1 to 3" >&2; exit 2; }

out=${FLAT_ROOT:-build/flat}/$stage
mkdir -p "$out"
command -v sta >/dev/null || { echo "FLAT_TIMING FAIL: sta is not on the PATH"; exit 1; }

# Write netlists from the placed databases, without the physical-only cells
if [[ $stage == placed ]]; then
    command -v openroad >/dev/null || { echo "FLAT_TIMING FAIL: openroad is not on the PATH"; exit 1; }
    cat > "$out/export.tcl" <<'EOF'
read_db $::env(ODB)
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
    }
    if { !$signals } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
EOF
    for level in pnc_chain pnc_top; do
        if [[ $level == pnc_chain ]]; then
            odb=${FLAT_CHAIN_ODB:-build/pnc_chain/3_place.odb}
        else
            odb=${FLAT_TOP_ODB:-build/pnc_top/3_place.odb}
        fi
        netlist=$out/$level.v
        if [[ ! -r $odb ]]; then
            echo "FLAT_TIMING FAIL: missing file $odb"
            exit 1
        fi
        echo "flat_timing: writing $netlist from $odb"
        rm -f "$netlist"
        if ! ODB=$odb NETLIST=$netlist openroad -no_splash -no_init -threads 1 -exit "$out/export.tcl" \
                > "$out/export_$level.log" 2>&1 || [[ ! -s $netlist ]]; then
            tail -5 "$out/export_$level.log"
            echo "FLAT_TIMING FAIL: cannot write $netlist"
            exit 1
        fi
    done
    export FLAT_CHAIN_NETLIST=${FLAT_CHAIN_NETLIST:-$out/pnc_chain.v}
    export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$out/pnc_top.v}
fi

# Run one session for each mode and corner
session() {
    local mode=$1 corner=$2
    local log=$out/${mode}_$corner.log
    FLAT_STAGE=$stage FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out/$mode/$corner \
        sta -no_splash -no_init -threads 1 -exit scripts/flat_timing.tcl > "$log" 2>&1 || true
    cat "$log"
}

sessions="func:SS func:FF shift:SS shift:FF"
echo "flat_timing: $stage sessions $sessions, $jobs at a time"
running=0
for pair in $sessions; do
    session "${pair%:*}" "${pair#*:}" &
    running=$((running + 1))
    if [[ $running -ge $jobs ]]; then
        wait -n || true
        running=$((running - 1))
    fi
done
wait

# Collect the verdicts from the session logs
expected=$([[ $stage == placed ]] && echo ESTIMATE || echo PASS)
failed=""
for pair in $sessions; do
    mode=${pair%:*}
    corner=${pair#*:}
    verdict=$(grep -E '^FLAT_TIMING ' "$out/${mode}_$corner.log" | tail -1 | awk '{print $2}' || true)
    if [[ $verdict != "$expected" ]]; then
        failed="$failed $mode/$corner(${verdict:-no verdict})"
    fi
done

if [[ -n $failed ]]; then
    echo "FLAT_TIMING FAIL:$failed"
    exit 1
elif [[ $stage == placed ]]; then
    echo "FLAT_TIMING ESTIMATE: placement estimates from placed netlists without parasitics, never a sign-off figure"
else
    echo "FLAT_TIMING PASS"
fi
