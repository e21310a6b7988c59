#!/bin/sh
# the stamp is rewritten only when the sums of its inputs change, so make redoes a stage on new content and
# never on a date alone
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
# a name of its own for each call, because two makes may check one stamp at once
next="$stamp.next.$$"
{
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "content_stamp: missing input $file" >&2
      exit 1
    fi
    sha256sum "$file"
  done
  printf 'settings %s\n' "${STAMP_SETTINGS:-}"
} > "$next"
if [ -f "$stamp" ] && cmp -s "$next" "$stamp"; then
  rm -f "$next"
else
  mv "$next" "$stamp"
fi
