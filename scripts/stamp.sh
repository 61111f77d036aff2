#!/usr/bin/env bash
# ============================================================================
# stamp.sh : stage stamp that changes only with its inputs' content
# ============================================================================

set -euo pipefail

stamp=$1
shift

# Names are hashed with the content, so a renamed input also counts.
digest=$(sha256sum -- "$@" | sha256sum | cut -d ' ' -f 1)

if [[ -f $stamp && $(<"$stamp") == "$digest" ]]; then
    exit 0
fi

mkdir -p "$(dirname "$stamp")"
echo "$digest" > "$stamp"
echo "stamp: $(basename "$stamp" .sha256) inputs changed"
