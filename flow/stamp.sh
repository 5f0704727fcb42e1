#!/bin/sh
# Stage input stamp
set -eu

stamp=$1
shift
list=$(mktemp)
trap 'rm -f "$list" "$list.new"' EXIT

# Hash each file's name and content, and each text given by -s
while [ $# -gt 0 ]; do
  if [ "$1" = "-s" ]; then
    printf 'text %s\n' "$2" >>"$list"
    shift 2
    continue
  fi
  if [ ! -f "$1" ]; then
    echo "stamp: missing input $1" >&2
    exit 1
  fi
  printf 'file %s %s\n' "$1" "$(sha256sum <"$1" | cut -d' ' -f1)" >>"$list"
  shift
done

# Rewrite the stamp only when the hash changes, so make reruns a stage on
# changed content and never on a newer date alone
sha256sum <"$list" | cut -d' ' -f1 >"$list.new"
mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && cmp -s "$list.new" "$stamp"; then
  exit 0
fi
cp "$list.new" "$stamp"
cp "$list" "$stamp.inputs"
echo "stamp: $(basename "$(dirname "$stamp")") inputs changed"
