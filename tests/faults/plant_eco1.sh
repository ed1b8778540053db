#!/bin/sh
# plants fault $1 in the ECO's patched copy, which make has written
set -e
test -f build/eco1/src/applied
patch -p1 -F0 -N -d build/eco1/src < "tests/faults/$1.patch"
