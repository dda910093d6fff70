#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# stamp.sh: renew a stamp only when its inputs' content changes
# ----------------------------------------------------------------------------
# Make compares dates, and a fresh checkout gives every file a new one. A
# stage depends on a stamp instead, which is rewritten only when the hash of
# its inputs differs, so a stage is redone when its inputs' content changes.
set -eo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
digest=$(for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "stamp: missing input $input" >&2
    exit 1
  fi
  echo "== $input"
  cat "$input"
done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
fi
