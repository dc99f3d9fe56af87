#!/bin/sh
# ==============================================================================
# stamp_sources.sh  Source dates from the commits that last changed them
# ==============================================================================
# A new checkout dates every file at the time it was laid, so the flow's make
# would redo each stage whose results were kept from an earlier checkout. This
# script sets each tracked file that has no uncommitted change to the time of
# the last commit that changed it, so that a stage is redone when the content
# of its inputs changes, not when the checkout does. Files with uncommitted
# changes keep their own dates. Outside a git work tree it does nothing.
# ==============================================================================
set -eu
cd "$(dirname "$0")/.."
git rev-parse --is-inside-work-tree >/dev/null 2>&1 || exit 0
changed=$(mktemp)
trap 'rm -f "$changed"' EXIT
git status --porcelain --untracked-files=no | cut -c4- > "$changed"
git log --format='T %ct' --name-only HEAD | awk -v changed="$changed" '
    BEGIN { while ((getline line < changed) > 0) skip[line] = 1 }
    /^T [0-9]+$/ { time = $2; next }
    NF == 0 { next }
    !($0 in seen) { seen[$0] = 1; if (!($0 in skip)) print time "\t" $0 }
' | while IFS="$(printf '\t')" read -r time path; do
    [ -f "$path" ] && touch -m -d "@$time" "$path"
done
exit 0
