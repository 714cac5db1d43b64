#!/bin/sh
# Content key of a build step
#
# content_key.sh KEY FILE..
# Writes the SHA-256 of the named files' names and contents to KEY, and touches KEY
# only when that changes, so that make reruns a step on new content, not new dates.

key="$1"
shift
mkdir -p "$(dirname "$key")"
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "content_key: missing input $file" >&2
        exit 1
    fi
    printf '%s\n' "$file"
    cat "$file"
done | sha256sum > "$key.new"
if cmp -s "$key.new" "$key"; then
    rm -f "$key.new"
else
    mv "$key.new" "$key"
fi
