#!/usr/bin/env bash
# Patched sources of the functional ECO

set -euo pipefail
cd "$(dirname "$0")/.."
target=build/eco

# Copy the frozen sources and apply every patch in order
mkdir -p "$target"
staging=$(mktemp -d build/eco.staging.XXXXXX)
cp -r rtl tb tests model sim designs design.json flow constraints scripts "$staging"/
for patch in eco/*.patch; do
    echo "eco: applying $patch"
    patch -s -p1 -d "$staging" < "$patch"
done

# Update only files whose content changed, so that the copy's stage keys and builds stay valid
rsync -rc --delete --exclude /build "$staging"/ "$target"/
rm -rf "$staging"
echo "eco: patched sources in $target"
