#!/usr/bin/env bash
# =============================================================================
# stamp.sh : hash of a stage's inputs, rewritten only on a change
# =============================================================================
set -euo pipefail

stamp=$1
settings=$2
shift 2

for file in "$@"; do
    [ -f "$file" ] || { echo "stamp: missing input $file" >&2; exit 1; }
done

# Names and contents, so that a renamed or moved input also counts
hash=$( { printf '%s\n' "$settings"; for file in "$@"; do printf '%s\n' "$file"; cat "$file"; done; } | sha256sum | cut -d' ' -f1 )

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    printf '%s\n' "$hash" > "$stamp"
fi
