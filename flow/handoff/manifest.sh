#!/bin/sh
set -e
folder=$1
shift

commit=$(git rev-parse HEAD)
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  commit="$commit, with changes not committed"
fi

echo "Vejle-SFU hand-off, written by flow/handoff/manifest.sh (make handoff)"
echo "written     $(date -u '+%Y-%m-%d %H:%M:%S UTC')"
echo "checkout    $commit"
for entry in "$@"; do
  design=${entry%%=*}
  database=${entry#*=}
  [ -f "$database" ] || { echo "manifest.sh: no database $database" >&2; exit 1; }
  printf '%-11s %s, %s\n' "$design" "$database" "$(date -u -r "$database" '+%Y-%m-%d %H:%M:%S UTC')"
done
echo
printf '%-32s %12s  %s\n' file bytes sha256
for entry in "$@"; do
  design=${entry%%=*}
  [ -d "$folder/$design" ] || { echo "manifest.sh: no folder $folder/$design" >&2; exit 1; }
  for file in "$folder/$design"/*; do
    [ -s "$file" ] || { echo "manifest.sh: $file is empty" >&2; exit 1; }
    printf '%-32s %12s  %s\n' "$design/${file##*/}" "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d ' ' -f 1)"
  done
done
