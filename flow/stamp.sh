#!/bin/sh
# Rewrites KEY only when the content of the inputs or the settings changed,
# so that make restarts from the first stage whose inputs really differ.
set -eu
key=$1
shift
mkdir -p "$(dirname "$key")"
{
  printf '%s\n' "${STAMP_SETTINGS:-}"
  sha256sum "$@"
} > "$key.new"
if cmp -s "$key.new" "$key"; then
  rm -f "$key.new"
else
  mv "$key.new" "$key"
fi
