#!/bin/sh
# Content stamp
#
# stamp.sh OUT FILE... [-- WORD...] writes the hash of the files (names and
# contents) and words to OUT, and rewrites OUT only when the hash changes, so
# that make redoes a stage on a change of content and never on a date alone.
set -eu
out=$1
shift

# Check the inputs before hashing them
for name in "$@"; do
    [ "$name" = "--" ] && break
    if [ ! -f "$name" ]; then
        echo "stamp.sh: missing input $name" >&2
        exit 1
    fi
done

# Hash names, contents and words
# A file inside the run folder (STAMP_WORK, set by flow/flow.mk) is named
# by its path within that folder, so that a copy of a run folder keeps its
# stamps. In make, Tcl and SDC files a line whose first character other
# than a blank is '#' is a comment and is left out, so that a change of
# comments alone redoes no stage.
contents() {
    while [ $# -gt 0 ] && [ "$1" != "--" ]; do
        if [ -n "${STAMP_WORK:-}" ]; then
            printf '%s\n' "${1#"$STAMP_WORK"/}"
        else
            printf '%s\n' "$1"
        fi
        case "$1" in
            *.mk|*.tcl|*.sdc) grep -v '^[[:space:]]*#' "$1" || true ;;
            *) cat "$1" ;;
        esac
        shift
    done
    [ $# -gt 0 ] && shift
    printf '%s\n' "$@"
}
hash=$(contents "$@" | sha256sum | cut -d' ' -f1)

# Rewrite the stamp only on a change
mkdir -p "$(dirname "$out")"
if [ ! -f "$out" ] || [ "$(cat "$out")" != "$hash" ]; then
    echo "$hash" >"$out"
    echo "stamp: $(basename "$out") changed"
fi
