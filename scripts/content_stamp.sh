#!/bin/sh
set -eu

if [ $# -lt 2 ]; then
    echo "arguments: STAMP SETTINGS [FILE...]" >&2
    exit 2
fi

stamp=$1
settings=$2
shift 2
mkdir -p "$(dirname "$stamp")"

# The stamp is replaced only when its content changes, so make reruns a stage only
# when an input's content or a setting differs, whatever the file dates say.
{
    printf '%s\n' "$settings"
    if [ $# -gt 0 ]; then sha256sum "$@"; fi
} > "$stamp.new" || { rm -f "$stamp.new"; exit 1; }
if cmp -s "$stamp.new" "$stamp"; then
    rm "$stamp.new"
else
    mv "$stamp.new" "$stamp"
fi
