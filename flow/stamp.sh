#!/bin/sh
# Rewrites the stamp only when the content of its inputs or the given settings changed
# usage: stamp.sh STAMP FILE... [-- SETTING...]
stamp=$1
shift
files=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  [ -f "$1" ] || { echo "missing input $1" >&2; exit 1; }
  files="$files $1"
  shift
done
[ "$1" = "--" ] && shift
mkdir -p "$(dirname "$stamp")"
new=$( { sha256sum $files; printf '%s\n' "$@"; } | sha256sum | cut -d' ' -f1)
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$new" ] && exit 0
echo "$new" > "$stamp"
