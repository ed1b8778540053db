#!/bin/sh
# plants fault $1 in ECO 3's patched copy, which make has written
set -e
test -f build/eco3/src/applied
patch -p1 -F0 -N -d build/eco3/src < "tests/faults/$1.patch"
