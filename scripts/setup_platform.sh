#!/bin/sh
# Run-time copy of the ASAP7 platform with the withdrawn register file removed
set -eu

source_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
target_dir=${1:-build/flow/platform}
withdrawn=fakeregfile_128x64

rm -rf "$target_dir"
mkdir -p "$(dirname "$target_dir")"
cp -a "$source_dir" "$target_dir"

# views of the withdrawn macro
find "$target_dir" -name "$withdrawn.*" -print -delete

# list entries that name it, in case a later kit release adds some
for file in $(grep -rl --exclude='*.gz' --exclude='*.gds' "$withdrawn" "$target_dir" || true); do
    echo "removing $withdrawn from $file"
    sed -i "/$withdrawn/d" "$file"
done

# Nothing may name the macro any more, compressed files and GDS included.
if grep -rlaF "$withdrawn" "$target_dir"; then
    echo "error: $withdrawn is still named in the platform copy" >&2
    exit 1
fi
for file in $(find "$target_dir" -name '*.gz'); do
    if zgrep -qF "$withdrawn" "$file"; then
        echo "error: $withdrawn is still named in $file" >&2
        exit 1
    fi
done

# The register files have one typical view. A renamed copy lets it stand
# in the fast corner too, since a session holds one library of each name.
for lib in "$target_dir"/lib/NLDM/fakeregfile_*.lib; do
    name=$(basename "$lib" .lib)
    sed "1s/library *( *$name *)/library(${name}_fast)/" "$lib" >"$target_dir/lib/NLDM/$name.fast.lib"
done

echo "platform copy in $target_dir without $withdrawn"
