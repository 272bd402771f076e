#!/usr/bin/env bash
# Writes eco/version2.patch: the difference between the frozen release (rtl/, tb/, tests/ of this
# repository) and an edited copy of those three folders in the folder given, without dates.
# Usage: eco/make_patch.sh EDITED_FOLDER   (run from the repository's root)
set -euo pipefail
edited=$(cd "$1" && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/a" "$work/b"
cp -r rtl tb tests "$work/a/"
for folder in rtl tb tests; do cp -r "$edited/$folder" "$work/b/"; done
status=0
(cd "$work" && diff -ruN a b > patch) || status=$?
if [ "$status" -gt 1 ]; then echo "make_patch: diff failed" >&2; exit 1; fi
if [ "$status" -eq 0 ]; then echo "make_patch: the copy equals the release" >&2; exit 1; fi
sed -E 's/^((---|\+\+\+) [^\t]*)\t.*$/\1/' "$work/patch" > eco/version2.patch
echo "make_patch: eco/version2.patch, $(grep -c '^diff ' eco/version2.patch) files"
