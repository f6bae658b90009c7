#!/usr/bin/env bash
set -euo pipefail
top=$1 liberty=$2 source=$3 mapped=$4

# A metal-only patch onto the spare masters alone. The patch has no register and no clock, so synthesis builds it
# for area, which also keeps it to the fewest spares.
gatesyn --top "$top" --lib "$liberty" --threads 1 -o "$mapped" "$source" > "${mapped%.v}.log" 2>&1 || {
    tail -n 20 "${mapped%.v}.log"
    exit 1
}
grep -q "^module $top" "$mapped"
