#!/usr/bin/env bash
# Stage stamp by content
#
# Writes a digest of the settings and of each input file's name and content
# to the stamp, and leaves the stamp untouched when the digest is unchanged,
# so that make reruns a stage only when what it reads has changed.
set -euo pipefail
stamp=$1
settings=$2
shift 2

digest=$(
    echo "settings: $settings"
    for file in "$@"; do
        if [ ! -f "$file" ]; then
            echo "stamp: input $file is missing" >&2
            exit 1
        fi
        echo "$file $(sha256sum < "$file" | cut -d' ' -f1)"
    done
)

mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    exit 0
fi
echo "$digest" > "$stamp"
echo "Stamp $stamp changed"
