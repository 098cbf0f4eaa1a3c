#!/usr/bin/env bash
# Copies the checkout into an ECO's source folder and applies its patches in order
set -euo pipefail
cd "$(dirname "$0")/.."

target=$1
shift
stage=$(mktemp -d)
trap 'rm -rf "$stage"' EXIT

# COPY
git ls-files -z | xargs -0 cp --parents -t "$stage"

# PATCHES
for patch_file in "$@"; do
  [ -f "$patch_file" ] || { echo "missing patch $patch_file"; exit 1; }
  patch -d "$stage" -p1 --forward --no-backup-if-mismatch --reject-file=- -s < "$patch_file" \
    || { echo "patch $patch_file does not apply"; exit 1; }
done

# Only files whose content changed are written, so that make redoes only what depends on them
mkdir -p "$target"
rsync -rc --delete --exclude=/build "$stage"/ "$target"/
echo "ECO source in $target: $(git rev-parse --short HEAD) with $*"
