#!/bin/bash
# ASAP7 platform copy for this block, without the withdrawn fakeram7_64x256 views
set -euo pipefail

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target_dir=$(realpath -m "${1:?usage: setup_platform.sh TARGET_DIR}")
script=$(realpath "${BASH_SOURCE[0]}")
withdrawn=fakeram7_64x256

names_withdrawn() {
    case $1 in
        *$withdrawn*) return 0 ;;
        *.gz) zcat -- "$1" | grep -aq "$withdrawn" ;;
        *) grep -aq "$withdrawn" -- "$1" ;;
    esac
}

# The copy is redone only when the kit's files, or this script, change in content.
cd "$source_dir"
mapfile -d '' -t files < <(find . \( -type f -o -type l \) -print0 | LC_ALL=C sort -z)
content_hash=$( { sha256sum -- "${files[@]}"; sha256sum < "$script"; } | sha256sum | cut -d' ' -f1)
stamp=$target_dir/.content-hash
if [[ -f $stamp && $(cat "$stamp") == "$content_hash" ]]; then
    echo "setup_platform: $target_dir is up to date ($content_hash)"
    exit 0
fi

# files to copy
kept=()
dropped=()
for file in "${files[@]}"; do
    if names_withdrawn "$file"; then
        dropped+=("$file")
    else
        kept+=("$file")
    fi
done

staging=$target_dir.staging
rm -rf -- "$staging"
mkdir -p -- "$staging"
cp --dereference --parents -- "${kept[@]}" "$staging"

# The copy must not name the withdrawn macro anywhere.
while IFS= read -r -d '' file; do
    if names_withdrawn "$file"; then
        echo "setup_platform: $file still names $withdrawn" >&2
        exit 1
    fi
done < <(find "$staging" -type f -print0)

echo "$content_hash" > "$staging/.content-hash"
rm -rf -- "$target_dir"
mv -- "$staging" "$target_dir"
echo "setup_platform: copied ${#kept[@]} files to $target_dir, left out ${#dropped[@]}:"
printf '  %s\n' "${dropped[@]}"
