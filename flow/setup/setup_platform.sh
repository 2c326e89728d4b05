#!/usr/bin/env bash
# Platform copy without the withdrawn SRAM

set -euo pipefail

source_dir="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
target_dir="${1:-build/platform/asap7}"
withdrawn="fakeram7_2048x39"

# copy every view except the withdrawn shape
echo "setup: copying $source_dir to $target_dir without $withdrawn"
rm -rf "$target_dir"
mkdir -p "$target_dir"
tar -C "$source_dir" --exclude="*${withdrawn}*" -cf - . | tar -C "$target_dir" -xf -

# drop the shape from the generator list, and the comma that the entry before it then leaves
sed -i -e "/\"${withdrawn}\"/d" "$target_dir/fakeram.cfg"
sed -i -z 's/},\(\s*\]\)/}\1/' "$target_dir/fakeram.cfg"

# refuse the copy if the shape is still named anywhere in it
echo "setup: checking that no file name or content names $withdrawn"
left_names=$(find "$target_dir" -name "*${withdrawn}*")
left_content=$(grep -rlz "$withdrawn" "$target_dir" || true)
left_packed=$(find "$target_dir" -name '*.gz' -exec sh -c 'zcat "$1" | grep -q "$2" && echo "$1"' _ {} "$withdrawn" \;)
if [ -n "$left_names$left_content$left_packed" ]; then
    echo "setup: FAIL, still named in:" $left_names $left_content $left_packed
    exit 1
fi

# record what the copy holds
( cd "$target_dir" && find . -type f ! -name manifest.sha256 -print0 | sort -z | xargs -0 sha256sum ) > "$target_dir/manifest.sha256"
echo "setup: $(wc -l < "$target_dir/manifest.sha256") files copied, none names $withdrawn"
