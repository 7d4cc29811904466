#!/usr/bin/env bash
# Release 1.2's patch and checksum list, from the work tree
set -euo pipefail
cd "$(dirname "$0")/.."

release=d50c882
build_files=(Makefile designs doc/specification.rst eco flow runs/signoff.csv scripts signoff)

# Release 1.2 has no tb/pending, which main may gain while the rest of tb/ stays locked
extra_files=(tb/pending)

# git diff leaves out untracked files, which the tree would still get
untracked=$(git ls-files --others --exclude-standard -- "${build_files[@]}" "${extra_files[@]}")
if [ -n "$untracked" ]; then
  echo "untracked build files, commit or remove them first:" $untracked >&2
  exit 1
fi

# Main's build files to release 1.2's. With -R, git swaps the prefixes too.
{
  echo "Release 1.2 ($release) from main's build files, written by scripts/release_patch.sh"
  echo "(make release-patch). Regenerate it after every change to those files."
  echo
  git -c core.quotepath=off diff --no-color --no-ext-diff --no-textconv --no-renames \
    --src-prefix=b/ --dst-prefix=a/ -R "$release" -- "${build_files[@]}" "${extra_files[@]}"

  # Sources changed after the ECO was merged: main's rtl/ and tb/ with the
  # ECO's patches taken out, to release 1.2's
  sources=$(mktemp -d)
  mkdir -p "$sources/a" "$sources/b"
  git archive "$release" -- rtl tb | tar -x -C "$sources/a"
  git ls-files -- rtl tb | tar -c -T - | tar -x -C "$sources/b"
  patch -s -d "$sources/b" -R -p1 --fuzz=0 --batch --no-backup-if-mismatch < eco/rtl.patch
  patch -s -d "$sources/b" -R -p1 --fuzz=0 --batch --no-backup-if-mismatch < eco/tb.patch
  (cd "$sources" && LC_ALL=C diff -ruN b a) || [ $? -eq 1 ]
  rm -rf "$sources"
} > release/release_1_2.patch

# Every file of the tree as release 1.2 has it
tree=$(mktemp -d)
trap 'rm -rf "$tree"' EXIT
git archive "$release" -- "${build_files[@]}" rtl tb | tar -x -C "$tree"
(cd "$tree" && find . -type f | LC_ALL=C sort | xargs sha256sum) > release/release_1_2.sha256
