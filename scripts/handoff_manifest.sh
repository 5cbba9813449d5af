#!/bin/sh
# Manifest of the hand-off: handoff_manifest.sh DIR FILE=STAGE=SOURCE ...
set -eu

dir=$1
shift

commit=$(git rev-parse HEAD)
changed=$(git diff --name-only HEAD | paste -sd " " -)

echo "# Oleron-VPU hand-off, written by make handoff (scripts/handoff_manifest.sh)"
echo "# commit $commit"
if [ -n "$changed" ]; then
    echo "# tracked files changed in the working tree: $changed"
else
    echo "# no tracked file changed in the working tree"
fi
printf 'file\tstage\tsource\tbytes\tsha256\n'

# A missing or empty file stops the hand-off.
for entry in "$@"; do
    file=${entry%%=*}
    source=${entry##*=}
    stage=${entry#*=}
    stage=${stage%=*}
    if [ ! -s "$dir/$file" ]; then
        echo "error: $dir/$file is missing or empty" >&2
        exit 1
    fi
    bytes=$(wc -c < "$dir/$file")
    sum=$(sha256sum "$dir/$file" | cut -d ' ' -f 1)
    printf '%s\t%s\t%s\t%s\t%s\n' "$file" "$stage" "$source" "$bytes" "$sum"
done
