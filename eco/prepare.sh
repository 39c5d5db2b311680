#!/usr/bin/env bash
# Patched sources of the functional ECO

set -euo pipefail
cd "$(dirname "$0")/.."
target=build/eco

# Patches in the order of application: release 1.1, then the second round, then the shift-hold stage's timing order
patches=(
    bench_case_paths bench_config_hold bench_lane_restart config_hold deskew_restart
    deskew_reset_stop config_drain bench_reset_stop bench_short_disable flow_shift_hold
)
listed=$(printf '%s\n' "${patches[@]}" | sort)
found=$(ls eco/*.patch | sed 's|eco/||; s|\.patch$||' | sort)
if [ "$listed" != "$found" ]; then
    echo "eco: the patch list and eco/*.patch differ" >&2
    exit 1
fi

# Copy the frozen sources and apply every patch in order
mkdir -p "$target"
staging=$(mktemp -d build/eco.staging.XXXXXX)
cp -r rtl tb tests model sim designs design.json flow constraints scripts "$staging"/
for name in "${patches[@]}"; do
    echo "eco: applying eco/$name.patch"
    patch -s -p1 -d "$staging" < "eco/$name.patch"
done

# Update only files whose content changed, so that the copy's stage keys and builds stay valid
rsync -rc --delete --exclude /build "$staging"/ "$target"/
rm -rf "$staging"
echo "eco: patched sources in $target"
