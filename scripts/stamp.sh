#!/usr/bin/env bash
# Usage: stamp.sh STAMP FILE...
# Rewrites STAMP only when the content of the listed files changes, so make reruns a stage on content, not dates.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sum=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
  echo "$sum" > "$stamp"
fi
