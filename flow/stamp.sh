#!/bin/sh
# usage: flow/stamp.sh STAMP FILE...
# Writes the checksum of the files' names and contents to STAMP only when it differs from the one
# there, so that make reruns a stage when its inputs change and not when their dates do.
set -e
stamp=$1
shift
sum=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$sum" > "$stamp"
fi
