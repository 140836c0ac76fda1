#!/bin/sh
# Stamp test
#
# stamp_test.sh [STAMP] checks that a stamp (scripts/stamp.sh, or STAMP)
# stays the same when only a comment of a Tcl file changes, and changes
# when a command, a Verilog comment or a word changes. It exits non-zero
# on the first difference from that.
set -eu
stamp=$(cd "$(dirname "$0")/../.." && pwd)/${1:-scripts/stamp.sh}
dir=$(mktemp -d)
trap 'rm -rf "$dir"' EXIT
cd "$dir"
unset STAMP_WORK

printf 'set a 1\n# first note\n    # indented note\nset b 2\n' >x.tcl
printf 'module m;\n// note\nendmodule\n' >x.v
hash() { sh "$stamp" out x.tcl x.v -- "$@" >/dev/null; cat out; }
fail() { echo "stamp_test: $1" >&2; exit 1; }

base=$(hash w)
sed -i 's/# first note/# second note/; s/# indented note/# other/' x.tcl
[ "$(hash w)" = "$base" ] || fail "a Tcl comment changed the stamp"
sed -i 's/set b 2/set b 3/' x.tcl
[ "$(hash w)" != "$base" ] || fail "a Tcl command left the stamp alone"
base=$(hash w)
sed -i 's|// note|// other|' x.v
[ "$(hash w)" != "$base" ] || fail "a Verilog line left the stamp alone"
base=$(hash w)
[ "$(hash v)" != "$base" ] || fail "a word left the stamp alone"
echo "stamp_test: pass"
