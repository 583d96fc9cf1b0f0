#!/bin/bash
# Manifest of a folder of views: the commit, the state of the tree, and each file's size and SHA-256
set -euo pipefail

folder=$1
echo "# $(basename "$folder") hand-off views"
echo "commit $(git rev-parse HEAD)"
changes=$(git status --porcelain)
if [ -z "$changes" ]; then
    echo "tree clean"
else
    echo "tree modified in $(wc -l <<< "$changes") paths:"
    sed 's/^/    /' <<< "$changes"
fi

echo "# SHA-256, size (bytes), file"
cd "$folder"
for file in $(ls | grep -v '^manifest.txt' | sort); do
    printf "%s %12d %s\n" "$(sha256sum "$file" | cut -d' ' -f1)" "$(stat -c %s "$file")" "$file"
done
