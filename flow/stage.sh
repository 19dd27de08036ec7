#!/usr/bin/env bash
# Runs one stage of the flow unless the hash of its inputs matches the one kept beside its
# output. Inputs are files and settings; a stage's own hash file stands for its output in
# the next stage's inputs, so a change reruns every stage after it. Files in the build folder
# are named relative to it, so that a build folder can be moved or copied.
# usage: flow/stage.sh STAGE OUTPUT COMMAND -- INPUT...
set -euo pipefail
stage=$1
output=$2
command=$3
shift 3
[ "${1:-}" = "--" ] && shift

hash=$(
  {
    echo "threads $THREADS"
    for input in "$@"; do
      case $input in
        *=*) echo "setting $input" ;;
        *) echo "file ${input#"$OUT"/} $(sha256sum < "$input" | cut -d' ' -f1)" ;;
      esac
    done
  } | sha256sum | cut -d' ' -f1
)

stamp=$OUT/$stage.hash
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$stage: up to date"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$OUT"
echo "$stage: running, log in $OUT/$stage.log"
start=$SECONDS
if ! eval "$command" > "$OUT/$stage.log" 2>&1; then
  tail -n 30 "$OUT/$stage.log"
  echo "$stage: failed after $((SECONDS - start)) s"
  exit 1
fi
if [ ! -f "$output" ]; then
  echo "$stage: ran but wrote no $output"
  exit 1
fi
echo "$hash" > "$stamp"
echo "$stage: done in $((SECONDS - start)) s"
[ -f "$OUT/$stage.rpt" ] && sed 's/^/  /' "$OUT/$stage.rpt"
exit 0
