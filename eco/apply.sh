#!/bin/sh
# Usage: eco/apply.sh DEST PATCH...
# The frozen rtl/, tb/, tests/, scripts/ and designs/ with the patches applied,
# in DEST, whose scripts then run on the patched sources.
# Files whose content did not change keep their dates, so that a rebuilt copy
# reruns only the stages whose inputs changed.
set -e
dest=$1
shift
work=$dest.new
rm -rf "$work"
mkdir -p "$work" "$dest"
cp -r rtl tb tests scripts designs "$work"/
for patch in "$@"; do
  patch -d "$work" -p1 --fuzz=0 --no-backup-if-mismatch --quiet < "$patch"
done
find "$work" -name '*.orig' -o -name '*.rej' | grep . && { echo "eco/apply.sh: a patch left rejects"; exit 1; }
rsync -rc --delete --exclude build "$work"/ "$dest"/
rm -rf "$work"
