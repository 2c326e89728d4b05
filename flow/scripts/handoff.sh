#!/usr/bin/env bash
# Hand-off collection of one level

set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: $0 FOLDER NAME=FILE..." >&2
    exit 2
fi
folder=$1
shift

# Refuse a hand-off with any file missing or empty
missing=0
for pair in "$@"; do
    source_file=${pair#*=}
    if [ ! -s "$source_file" ]; then
        echo "handoff: FAIL, $source_file is missing or empty"
        missing=1
    fi
done
[ $missing -eq 0 ] || exit 1

# Name the commit, and whether the work tree differs from it
commit=$(git rev-parse HEAD) || { echo "handoff: FAIL, no commit to name"; exit 1; }
changes=$(git status --porcelain) || { echo "handoff: FAIL, cannot compare the work tree with $commit"; exit 1; }
[ -z "$changes" ] || commit="$commit modified"

# Copy each file under its hand-off name
rm -rf "$folder"
mkdir -p "$folder"
for pair in "$@"; do
    name=${pair%%=*}
    source_file=${pair#*=}
    cp "$source_file" "$folder/$name"
    echo "handoff: $name from $source_file"
done

# Write the manifest
{
    echo "# commit $commit"
    echo "# file sha256"
    for pair in "$@"; do
        name=${pair%%=*}
        echo "$name $(sha256sum "$folder/$name" | cut -d' ' -f1)"
    done
} > "$folder/MANIFEST"
echo "handoff: $# files and MANIFEST in $folder, commit $commit"
