#!/bin/sh
# Unit tests
set -eu
cd "$(dirname "$0")/../.."

build=${UNIT_BUILD:-build/unit}
mkdir -p "$build"
failed=0

# Build and run one unit bench
run_unit() {
    name=$1
    shift
    echo "unit: building $name"
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
            --top-module "${name}_tb" --Mdir "$build/$name" -o "${name}_tb" \
            "tests/unit/${name}_tb.sv" "$@" >"$build/$name.build.log" 2>&1; then
        echo "unit: $name FAIL (build, see $build/$name.build.log)"
        failed=1
        return
    fi
    echo "unit: running $name"
    "$build/$name/${name}_tb" >"$build/$name.log" 2>&1 || true
    cat "$build/$name.log"
    if [ "$(grep "^BENCH" "$build/$name.log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$build/$name.log"; then
        echo "unit: $name PASS"
    else
        echo "unit: $name FAIL"
        failed=1
    fi
}

run_unit pnc_seq_mult rtl/pnc_seq_mult.v

exit $failed
