#!/bin/sh
# Synthesizes lambro_ce again from a second copy of this checkout, at a path of another length and into
# a build folder of another name, and compares the two netlists byte for byte.
#
#   scripts/synthesis_repeat.sh [NETLIST]
#
# NETLIST is the netlist of this checkout (build/lambro_ce/1_synth.v by default), made beforehand by
# make synth. The copy holds the files that git tracks, as they stand in the work tree.
set -eu
cd "$(dirname "$0")/.."

netlist=${1:-build/lambro_ce/1_synth.v}
if [ ! -s "$netlist" ]; then
    echo "synthesis_repeat: FAIL, no netlist at $netlist (run make synth first)"
    exit 1
fi

# The copy's path is longer than this checkout's by at least 24 characters.
here=$(pwd)
pad=$(printf '%*s' $((${#here} + 24)) '' | tr ' ' x)
root=$(mktemp -d "${TMPDIR:-/tmp}/synthesis_repeat.XXXXXX")
copy=$root/$pad
mkdir -p "$copy"
trap 'rm -rf "$root"' EXIT

git ls-files -z | tar --null -T - -cf - | tar -xf - -C "$copy"
if ! (cd "$copy" && make synth BUILD=other_build/netlist) > "$root/synth.log" 2>&1; then
    tail -20 "$root/synth.log"
    echo "synthesis_repeat: FAIL, synthesis of the copy did not finish"
    exit 1
fi

other=$copy/other_build/netlist/1_synth.v
echo "synthesis_repeat: this checkout ${#here} characters, copy ${#copy} characters"
echo "synthesis_repeat: $(sha256sum < "$netlist" | cut -c1-16) $netlist"
echo "synthesis_repeat: $(sha256sum < "$other" | cut -c1-16) copy's netlist"
if cmp -s "$netlist" "$other"; then
    echo "synthesis_repeat: PASS, the netlists are equal byte for byte"
else
    cells() { grep -c '^ *sg13g2_\|^ *RM_IHPSG13_' "$1" || true; }
    echo "synthesis_repeat: FAIL, the netlists differ ($(cells "$netlist") against $(cells "$other") cell instances)"
    exit 1
fi
