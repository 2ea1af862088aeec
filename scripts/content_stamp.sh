#!/bin/sh
# Usage: content_stamp.sh STAMP [FILE...] [-- WORD...]
# Rewrites STAMP only when the hash of the files' contents and the words
# changes, so make reruns a stage on new content and not on new dates.
set -eu
stamp=$1
shift
files=""
words=""
while [ $# -gt 0 ]; do
    if [ "$1" = "--" ]; then
        shift
        words="$*"
        break
    fi
    files="$files $1"
    shift
done
mkdir -p "$(dirname "$stamp")"
for file in $files; do
    if [ ! -f "$file" ]; then
        echo "content_stamp: missing input $file" >&2
        exit 1
    fi
done
new=$( { for file in $files; do printf '%s ' "$file"; sha256sum < "$file"; done; printf '%s\n' "$words"; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
    echo "$new" > "$stamp"
fi
