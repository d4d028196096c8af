#!/bin/sh
set -eu
stamp=$1
shift

# Items are files, or settings written as =TEXT
for item in "$@"; do
    case $item in
        =*) ;;
        *) [ -f "$item" ] || { echo "stamp.sh: $item is missing" >&2; exit 1; } ;;
    esac
done

digest=$(for item in "$@"; do
    case $item in
        =*) printf 'setting %s\n' "${item#=}" ;;
        *) printf 'file %s %s\n' "$item" "$(sha256sum < "$item" | cut -c1-64)" ;;
    esac
done | sha256sum | cut -c1-64)

# Rewrite the stamp only for a new hash, so that its date moves with content
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$digest" > "$stamp"
fi
