#!/bin/sh
# plants fault $1 in ECO 2's patched copy, which make has written
set -e
test -f build/eco2/src/applied
patch -p1 -F0 -N -d build/eco2/src < "tests/faults/$1.patch"
