#!/usr/bin/env bash
# Release 1.2's patch and checksum list, from the work tree
set -euo pipefail
cd "$(dirname "$0")/.."

release=d50c882
build_files=(Makefile designs doc/specification.rst eco flow runs/signoff.csv scripts signoff)

# Release 1.2's top was built from release 1.1's RTL and bench, with the
# change as patches in eco/
source_files=(rtl tb)

# git diff leaves out untracked files, which the tree would still get
untracked=$(git ls-files --others --exclude-standard -- "${build_files[@]}" "${source_files[@]}")
if [ -n "$untracked" ]; then
  echo "untracked build files, commit or remove them first:" $untracked >&2
  exit 1
fi

# Main's files to release 1.2's. With -R, git swaps the prefixes too.
{
  echo "Release 1.2 ($release) from main's build files and sources, written by scripts/release_patch.sh"
  echo "(make release-patch). Regenerate it after every change to those files."
  echo
  git -c core.quotepath=off diff --no-color --no-ext-diff --no-textconv --no-renames \
    --src-prefix=b/ --dst-prefix=a/ -R "$release" -- "${build_files[@]}" "${source_files[@]}"
} > release/release_1_2.patch

# Every file of the tree as release 1.2 has it
tree=$(mktemp -d)
trap 'rm -rf "$tree"' EXIT
git archive "$release" -- "${build_files[@]}" "${source_files[@]}" | tar -x -C "$tree"
(cd "$tree" && find . -type f | LC_ALL=C sort | xargs sha256sum) > release/release_1_2.sha256
