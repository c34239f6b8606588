#!/usr/bin/env bash
# =====================================================================
# rebuild_release.sh   build a release from its tag and compare layouts
# =====================================================================

set -uo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: rebuild_release.sh RELEASE [CHECKOUT]" >&2
  exit 2
fi
release=$1
digests=${RELEASE_DIGESTS:-runs/release_digests.tsv}
checkout=$(realpath -m "${2:-build/rebuild/v$release}")

rows=$(awk -F'\t' -v release="$release" '!/^#/ && $1 == release' "$digests")
if [ -z "$rows" ]; then
  echo "FAIL  no digests of release $release in $digests"
  exit 1
fi
targets=$(printf '%s\n' "$rows" | head -n 1 | cut -f5)

# ---------------------------------------------------------------------
# Checkout of the tag
# ---------------------------------------------------------------------
# A tag comes from make release-tags. A checkout that stands already is
# built again by make, which redoes only what changed.
if [ ! -d "$checkout" ]; then
  if ! git rev-parse -q --verify "refs/tags/v$release" > /dev/null; then
    echo "FAIL  no tag v$release here: run make release-tags"
    exit 1
  fi
  mkdir -p "$(dirname "$checkout")"
  git worktree add --detach "$checkout" "v$release" > /dev/null || exit 1
fi
echo "rebuild of v$release in $checkout: make $targets"
make -C "$checkout" $targets > "$checkout.log" 2>&1 || {
  echo "FAIL  make $targets failed at v$release ($checkout.log)"
  exit 1
}

# ---------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------
status=0
while IFS=$'\t' read -r row_release level file digest row_targets; do
  if [ ! -f "$checkout/$file" ]; then
    echo "FAIL  v$release $level: $file was not built"
    status=1
    continue
  fi
  built=$(sha256sum "$checkout/$file" | cut -d' ' -f1)
  if [ "$built" = "$digest" ]; then
    echo "pass  v$release $level $file sha256 $built"
  else
    echo "FAIL  v$release $level $file sha256 $built, release run $digest"
    status=1
  fi
done <<< "$rows"
exit $status
