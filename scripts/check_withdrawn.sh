#!/usr/bin/env bash
# Withdrawn SRAM check
set -uo pipefail

withdrawn=fakeram_256x128

usage() {
    echo "usage: scripts/check_withdrawn.sh [--libraries DIR]... [--views DIR]... [ROOT]..." >&2
    exit 2
}

roots=()
libraries=()
views=()
while [[ $# -gt 0 ]]; do
    case $1 in
        --libraries) [[ $# -ge 2 ]] || usage; libraries+=("$2"); shift ;;
        --views) [[ $# -ge 2 ]] || usage; views+=("$2"); shift ;;
        -*) usage ;;
        *) roots+=("$1") ;;
    esac
    shift
done
if [[ ${#roots[@]} -eq 0 && ${#libraries[@]} -eq 0 && ${#views[@]} -eq 0 ]]; then
    roots=(build)
fi

found=0
checked=0
files=()
layouts=()

stop() {
    echo "check_withdrawn: FAIL $1"
    exit 1
}

report() {
    echo "check_withdrawn: FAIL $1 names $withdrawn"
    found=$((found + 1))
}

# Tools, with KLayout's module for the layouts' cell names
for tool in find grep zgrep; do
    command -v "$tool" >/dev/null || stop "$tool is not on the PATH"
done
# Take the Python named by PYTHON_EXE, or python3 where none is named
PYTHON_EXE=${PYTHON_EXE:-$(command -v python3 || true)}
[[ -n $PYTHON_EXE ]] || stop "no Python for KLayout's module, which lists the layouts' cells"
"$PYTHON_EXE" -c "import klayout.db" 2>/dev/null || stop "$PYTHON_EXE can't import klayout.db"

# Collect libraries, netlists, abstracts, layouts, parasitics, constraints and the platform's lists
collect() {
    local root=$1 before=${#files[@]}
    [[ -d $root ]] || stop "missing folder $root"
    while IFS= read -r -d '' file; do
        files+=("$file")
    done < <(find -L "$root" -type f \( -name '*.lib' -o -name '*.lib.gz' -o -name '*.db' \
                 -o -name '*.v' -o -name '*.sv' -o -name '*.cdl' -o -name '*.sp' -o -name '*.spice' \
                 -o -name '*.lef' -o -name '*.tlef' -o -name '*.def' -o -name '*.odb' -o -name '*.gds' \
                 -o -name '*.mk' -o -name '*.cfg' -o -name '*.tcl' -o -name '*.sdc' -o -name '*.json' \
                 -o -name '*.lyt' -o -name '*.spef' -o -name '*.csv' -o -name '*.tsv' -o -name "*$withdrawn*" \) -print0)
    [[ ${#files[@]} -gt $before ]] || stop "nothing to check in $root"
    echo "check_withdrawn: $((${#files[@]} - before)) files in $root"
}

for root in "${roots[@]}"; do
    collect "$root"
done

# Require the kit's timing and abstract views in each library folder
for folder in "${libraries[@]}"; do
    [[ -d $folder/lib && -d $folder/lef ]] || stop "missing folder $folder/lib or $folder/lef"
    [[ -n $(find -L "$folder/lib" -type f \( -name '*.lib' -o -name '*.lib.gz' \) -print -quit) ]] || stop "no Liberty file in $folder/lib"
    [[ -n $(find -L "$folder/lef" -type f -name '*.lef' -print -quit) ]] || stop "no LEF in $folder/lef"
    collect "$folder"
done

# Require every view of each hand-off level
for folder in "${views[@]}"; do
    [[ -d $folder ]] || stop "missing folder $folder"
    level=$(basename "$folder")
    for view in "$level.lef" "${level}_SS.lib" "${level}_TT.lib" "${level}_FF.lib" "$level.v" "$level.odb" "$level.gds"; do
        [[ -s $folder/$view ]] || stop "missing view $folder/$view"
    done
    collect "$folder"
done

# Search each file for the name
search() {
    local status
    case $1 in
        *.gz) zgrep -q "$withdrawn" "$1"; status=$? ;;
        *) grep -aq "$withdrawn" "$1"; status=$? ;;
    esac
    case $status in
        0) report "$1" ;;
        1) ;;
        *) stop "cannot read $1" ;;
    esac
}

for file in "${files[@]}"; do
    checked=$((checked + 1))
    if [[ $(basename "$file") == *"$withdrawn"* ]]; then
        report "$file (file name)"
        continue
    fi
    search "$file"
    [[ $file == *.gds ]] && layouts+=("$file")
done

# List the cells of every layout
if [[ ${#layouts[@]} -gt 0 ]]; then
    echo "check_withdrawn: listing cells with KLayout, ${#layouts[@]} GDS"
    listing=$("$PYTHON_EXE" - "$withdrawn" "${layouts[@]}" <<'EOF'
import sys
import klayout.db as db

name = sys.argv[1]
for path in sys.argv[2:]:
    layout = db.Layout()
    layout.read(path)
    cells = [cell.name for cell in layout.each_cell()]
    if not cells:
        raise SystemExit(f"{path} holds no cell")
    hits = [cell for cell in cells if name in cell]
    print(f"{path}\t{len(cells)}\t{' '.join(hits)}")
EOF
    ) || stop "KLayout can't list the layouts' cells"
    while IFS=$'\t' read -r path count hits; do
        echo "check_withdrawn: $path holds $count cells"
        [[ -n $hits ]] && report "$path (cells $hits)"
    done <<< "$listing"
    [[ $(wc -l <<< "$listing") -eq ${#layouts[@]} ]] || stop "KLayout listed $(wc -l <<< "$listing") of ${#layouts[@]} layouts"
fi

if [[ $found -gt 0 ]]; then
    echo "check_withdrawn: FAIL $found findings in $checked files name $withdrawn"
    exit 1
fi
echo "check_withdrawn: PASS $checked files and the cells of ${#layouts[@]} GDS, none names $withdrawn"
