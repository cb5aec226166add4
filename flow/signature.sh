#!/bin/sh
# ----------------------------------------------------------------------------
# signature.sh : content key of a stage's inputs
# ----------------------------------------------------------------------------
# Usage: signature.sh KEY INPUT...
# An input that names a file counts by its content, any other by its text.
# KEY is rewritten only when the key changes, so make reruns a stage when
# the content of what it reads changes, not when a file is merely touched.

set -eu
key=$1
shift

new=$(for input in "$@"; do
    if [ -f "$input" ]; then
        printf '%s ' "$input"
        sha256sum < "$input"
    else
        printf '%s\n' "$input"
    fi
done | sha256sum | cut -d' ' -f1)

if [ ! -f "$key" ] || [ "$(cat "$key")" != "$new" ]; then
    mkdir -p "$(dirname "$key")"
    echo "$new" > "$key"
fi
