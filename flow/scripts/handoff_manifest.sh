#!/bin/bash
set -euo pipefail
root=$1
signoff_root=$2
shift 2

# CHECKOUT
commit=$(git rev-parse HEAD)
changed=$(git status --porcelain --untracked-files=no | wc -l)
echo "commit $commit"
if [ "$changed" -eq 0 ]; then
  echo "tree clean"
else
  echo "tree modified: $changed tracked files differ from the commit"
fi
echo "written $(date -u +%Y-%m-%dT%H:%M:%SZ)"
echo

# SIGN-OFF
# The last sign-off run of each level, and whether it judged the GDS that
# is handed off
for level in "$@"; do
  report=$signoff_root/$level/report.json
  if [ ! -f "$report" ]; then
    echo "sign-off of $level: no run in $signoff_root/$level"
    continue
  fi
  verdict=$(jq -r '.verdict' "$report")
  judged=$(jq -r --arg suffix "/$level/6_final.gds" '.inputs | to_entries[] | select(.key | endswith($suffix)) | .value' "$report")
  handed=$(sha256sum < "$root/$level/$level.gds" | cut -d' ' -f1)
  if [ "$judged" = "$handed" ]; then
    echo "sign-off of $level: $verdict on the GDS handed off"
  else
    echo "sign-off of $level: $verdict on another GDS (${judged:-none named}), not on the one handed off"
  fi
done
echo

# INPUTS
# Each level's stamp holds the sums of what its views were built from.
# Project files that differ from the commit, or are not in it, are named.
for level in "$@"; do
  stamp=$root/stamps/$level.sha
  test -f "$stamp"
  echo "inputs of $level ($(head -1 "$stamp"))"
  tail -n +2 "$stamp" | while read -r sum path; do
    state=""
    case $path in
      /* | build/*) ;;
      *)
        if ! git ls-files --error-unmatch "$path" > /dev/null 2>&1; then
          state="  (not in the commit)"
        elif [ -n "$(git status --porcelain -- "$path")" ]; then
          state="  (modified against the commit)"
        fi
        ;;
    esac
    echo "  $sum  $path$state"
  done
  echo
done

# FILES
echo "files (sha256, bytes, path)"
for level in "$@"; do
  count=0
  for file in "$root/$level"/*; do
    echo "$(sha256sum < "$file" | cut -d' ' -f1)  $(stat -c %s "$file")  $file"
    count=$((count + 1))
  done
  test "$count" -gt 0
done
