#!/usr/bin/env bash
# Write a patch of every file that differs between a base copy and a changed
# copy of the project, as paths relative to the repository root:
#   scripts/make_patch.sh BASE CHANGED > PATCH
set -euo pipefail
base=$1
changed=$2
status=0
for path in $(cd "$changed" && find . -type f -not -path '*/.*' -not -path '*/__pycache__/*' | sed 's@^\./@@' | sort); do
  if [ ! -f "$base/$path" ]; then
    echo "$path is new; the patch takes changed files only" >&2
    exit 1
  fi
  if ! cmp -s "$base/$path" "$changed/$path"; then
    echo "diff --git a/$path b/$path"
    diff -u --label "a/$path" --label "b/$path" "$base/$path" "$changed/$path" || status=$?
    [ "$status" -le 1 ] || exit "$status"
  fi
done
