#!/usr/bin/env bash
# Withdrawn SRAM check
set -uo pipefail

withdrawn=fakeram_256x128
roots=("$@")
[[ ${#roots[@]} -eq 0 ]] && roots=(build)

found=0
checked=0

report() {
    echo "check_withdrawn: FAIL $1 names $withdrawn"
    found=$((found + 1))
}

for root in "${roots[@]}"; do
    if [[ ! -e $root ]]; then
        echo "check_withdrawn: FAIL $root does not exist"
        exit 1
    fi
    echo "check_withdrawn: scanning $root"

    # Look at libraries, netlists, abstracts, layouts and the platform's lists
    while IFS= read -r -d '' file; do
        checked=$((checked + 1))
        name=$(basename "$file")
        if [[ $name == *"$withdrawn"* ]]; then
            report "$file (file name)"
            continue
        fi
        case $name in
            *.gz)
                zgrep -q "$withdrawn" "$file" && report "$file" ;;
            *.odb)
                # Master names are stored as plain strings in a database
                grep -aq "$withdrawn" "$file" && report "$file" ;;
            *)
                grep -q "$withdrawn" "$file" && report "$file" ;;
        esac
    done < <(find -L "$root" -type f \( -name '*.lib' -o -name '*.lib.gz' -o -name '*.db' \
                 -o -name '*.v' -o -name '*.sv' -o -name '*.cdl' -o -name '*.sp' -o -name '*.spice' \
                 -o -name '*.lef' -o -name '*.tlef' -o -name '*.def' -o -name '*.odb' -o -name '*.gds' \
                 -o -name '*.mk' -o -name '*.cfg' -o -name '*.tcl' -o -name '*.sdc' -o -name '*.json' \
                 -o -name '*.lyt' -o -name '*.spef' -o -name "*$withdrawn*" \) -print0)
done

if [[ $found -gt 0 ]]; then
    echo "check_withdrawn: FAIL $found of $checked files name $withdrawn"
    exit 1
fi
echo "check_withdrawn: PASS $checked files, none names $withdrawn"
