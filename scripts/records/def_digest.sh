#!/bin/sh
# usage: def_digest.sh DEF...
# The digest of each layout leaves out comment lines, where the writer names
# itself, and any DATE statement.
set -e
for def in "$@"; do
  [ -s "$def" ] || { echo "def_digest.sh: no layout $def" >&2; exit 1; }
  digest=$(grep -v -e '^#' -e '^DATE ' "$def" | sha256sum | cut -d ' ' -f 1)
  printf '%s  %s\n' "$digest" "$def"
done
