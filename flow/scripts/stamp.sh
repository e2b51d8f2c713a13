#!/bin/sh
# ============================================================================
# stamp.sh  Content digests of a stage's inputs
# ============================================================================
#
# stamp.sh check OUTPUT "INPUTS"   exit 0 when OUTPUT was made from these inputs
# stamp.sh write OUTPUT "INPUTS"   record the inputs of a good run
#
# The digest covers the names and contents of INPUTS and the text of
# STAMP_SETTINGS, and is kept in OUTPUT.sha256. The digest of each input is
# kept in OUTPUT.inputs, which the design checks read.

action=$1
output=$2
inputs=$3
stamp=$output.sha256
record=$output.inputs

for file in $inputs; do
  if [ ! -f "$file" ]; then
    echo "stamp.sh: missing input $file" >&2
    exit 2
  fi
done

digest=$({
  for file in $inputs; do
    printf '%s\n' "$file"
    cat "$file"
  done
  printf '%s\n' "$STAMP_SETTINGS"
} | sha256sum | cut -d' ' -f1)

case $action in
  check)
    if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
      echo "$output: inputs unchanged"
      # A stamp from before the records were kept gets its record here
      [ -f "$record" ] || sha256sum $inputs > "$record"
      exit 0
    fi
    rm -f "$stamp" "$record"
    exit 1
    ;;
  write)
    if [ ! -f "$output" ]; then
      echo "stamp.sh: $output was not written" >&2
      exit 2
    fi
    sha256sum $inputs > "$record"
    echo "$digest" > "$stamp"
    ;;
  *)
    echo "stamp.sh: unknown action $action" >&2
    exit 2
    ;;
esac
