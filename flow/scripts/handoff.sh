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
    echo "# file sha256"
    for pair in "$@"; do
        name=${pair%%=*}
        echo "$name $(sha256sum "$folder/$name" | cut -d' ' -f1)"
    done
} > "$folder/MANIFEST"
echo "handoff: $# files and MANIFEST in $folder"
