#!/usr/bin/env bash
# Content stamp of a stage's inputs
set -euo pipefail

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

# Hash every file and record every setting
{
    for input in "$@"; do
        if [[ -f $input ]]; then
            sha256sum "$input"
        else
            echo "setting $input"
        fi
    done
} > "$stamp.new"

# Touch the stamp only when its content changes
if cmp -s "$stamp.new" "$stamp"; then
    rm "$stamp.new"
else
    mv "$stamp.new" "$stamp"
    echo "stamp: $(basename "$stamp") changed"
fi
