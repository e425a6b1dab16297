#!/usr/bin/env bash
# ============================================================================
# move_strays.sh    Stray tool files out of the working folder
# ============================================================================

# OpenROAD's incremental global route inside repair writes its congestion
# report to a file with an unset, binary name in the working folder. Every
# untracked file there that is newer than the stage's start marker moves to
# the stage's log folder.
set -euo pipefail
export LC_ALL=C

marker=$1
target=$2
[[ -f $marker ]] || { echo "move_strays: no marker $marker"; exit 1; }
git rev-parse --is-inside-work-tree > /dev/null 2>&1 || { echo "move_strays: not a git work tree"; exit 1; }

moved=0
while IFS= read -r -d '' file; do
  [[ $file == */* || ! -f $file || ! $file -nt $marker ]] && continue
  mkdir -p "$target"
  mv -- "$file" "$target/stray_$moved"
  moved=$((moved + 1))
done < <(git ls-files -z --others --exclude-standard)
rm -f "$marker"
if (( moved > 0 )); then
  echo "move_strays: $moved stray files moved to $target"
fi
