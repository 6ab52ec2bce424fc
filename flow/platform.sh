#!/usr/bin/env bash
# ASAP7 run-time platform
set -euo pipefail

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
target=${1:-build/platform/asap7}
withdrawn=fakeram_256x128

# Start from an empty copy
staging=$target.new
rm -rf "$staging"
mkdir -p "$staging"
echo "platform: mirroring $kit into $target"

# Link every kit file, leaving out the withdrawn macro's views
linked=0
dropped=0
while IFS= read -r -d '' path; do
    relative=${path#"$kit"/}
    if [[ $(basename "$relative") == *"$withdrawn"* ]]; then
        echo "platform: dropped $relative"
        dropped=$((dropped + 1))
        continue
    fi
    mkdir -p "$staging/$(dirname "$relative")"
    ln -s "$path" "$staging/$relative"
    linked=$((linked + 1))
done < <(find "$kit" -type f -print0)

# Rewrite any list or setting that still names the withdrawn macro
edited=0
while IFS= read -r relative; do
    [[ -z $relative ]] && continue
    rm "$staging/$relative"
    if [[ $relative == *.gz ]]; then
        zcat "$kit/$relative" | sed -E "s#[^[:space:]\"',]*$withdrawn[^[:space:]\"',]*##g" | gzip -n > "$staging/$relative"
    else
        sed -E "s#[^[:space:]\"',]*$withdrawn[^[:space:]\"',]*##g" "$kit/$relative" > "$staging/$relative"
    fi
    echo "platform: removed mentions from $relative"
    edited=$((edited + 1))
done < <(cd "$kit" && { grep -rlI --exclude="*$withdrawn*" "$withdrawn" . || true; \
                         find . -name '*.gz' ! -name "*$withdrawn*" -exec zgrep -l "$withdrawn" {} + || true; } | sed 's#^\./##')

# Refuse a copy that still names it
if grep -rlI "$withdrawn" "$staging" >/dev/null; then
    echo "platform: $withdrawn still named in the copy" >&2
    exit 1
fi

rm -rf "$target"
mv "$staging" "$target"
echo "platform: $linked files linked, $dropped dropped, $edited edited"
