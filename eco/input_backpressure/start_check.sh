#!/usr/bin/env bash
# =====================================================================
# start_check.sh   the ECO's start layout against release 2.2's
# =====================================================================

# usage: start_check.sh DEF SHA256
set -euo pipefail

def=$1
expected=$2

if [ ! -r "$def" ]; then
    echo "FAIL  start layout $def is missing"
    exit 1
fi
if ! [[ "$expected" =~ ^[0-9a-f]{64}$ ]]; then
    echo "FAIL  '$expected' is no sha256"
    exit 1
fi
found=$(sha256sum "$def" | cut -d ' ' -f 1)
if [ "$found" != "$expected" ]; then
    echo "FAIL  $def has sha256 $found, release 2.2's top has $expected"
    exit 1
fi
echo "pass  $def is release 2.2's top (sha256 $found)"
