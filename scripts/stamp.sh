#!/bin/sh
# Content stamps for the flow's stages. When a stage is made, the SHA-256 of
# each input is written to TARGET.inputs. make asks again whenever an input
# is newer than the target, and the stage is then redone only if an input's
# content differs from its stamp; otherwise the target is touched.
#
#   stamp.sh same TARGET INPUT...   prints "same" when TARGET and its stamp
#                                   exist and every input hashes as stamped
#   stamp.sh save TARGET INPUT...   writes TARGET's stamp
#
# A missing input, target or stamp never reads as the same.
set -u
mode=${1:-}
target=${2:-}
[ $# -ge 3 ] || { echo "usage: stamp.sh same|save TARGET INPUT..." >&2; exit 2; }
shift 2
case $mode in
  same)
    [ -e "$target" ] && [ -e "$target.inputs" ] || exit 0
    sums=$(sha256sum -- "$@" 2>/dev/null) || exit 0
    [ "$sums" = "$(cat "$target.inputs")" ] && echo same
    exit 0
    ;;
  save)
    sha256sum -- "$@" > "$target.inputs.tmp" && mv "$target.inputs.tmp" "$target.inputs"
    ;;
  *)
    echo "stamp.sh: unknown mode '$mode'" >&2
    exit 2
    ;;
esac
