#!/bin/sh
# Final DEF against a recorded checksum
#
# compare_def.sh DEF SHA256_FILE
# The file holds one line, the checksum and the name as sha256sum writes them.
def="${1:?DEF}"
recorded="${2:?checksum file}"
if [ ! -f "$def" ] || [ ! -f "$recorded" ]; then
    echo "compare-def: FAIL missing $def or $recorded"
    exit 1
fi
want=$(awk 'NR == 1 {print $1}' "$recorded")
have=$(sha256sum "$def" | awk '{print $1}')
if [ -z "$want" ] || [ "$have" != "$want" ]; then
    echo "compare-def: FAIL $def has sha256 $have, $recorded records ${want:-nothing}"
    exit 1
fi
echo "compare-def: $def equals the recorded layout (sha256 $have)"
