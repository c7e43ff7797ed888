#!/bin/bash
# stage_key.sh [--dry] KEY [FILE ...] -- [NAME=VALUE ...]
# The key is rewritten only when its content changes, so that its date moves only then.
set -u

dry=0
if [ "$1" = --dry ]; then
  dry=1
  shift
fi
key=$1
shift

files=()
while [ $# -gt 0 ] && [ "$1" != -- ]; do
  files+=("$1")
  shift
done
[ $# -gt 0 ] && shift

# A missing file leaves the key as it is, and make stops on the file.
for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "$key"
    exit 0
  fi
done

# content hash of each file, then each setting with its value
content=$(
  if [ ${#files[@]} -gt 0 ]; then
    printf '%s\n' "${files[@]}" | sort -u | xargs sha256sum -- || exit 1
  fi
  printf '%s\n' "$@"
) || exit 1

# A dry run writes nothing and names the phony FORCE in place of a key that would change.
if [ -f "$key" ] && [ "$(< "$key")" = "$content" ]; then
  echo "$key"
elif [ $dry -eq 1 ]; then
  echo FORCE
else
  mkdir -p "$(dirname "$key")" || exit 1
  printf '%s\n' "$content" > "$key.$$" && mv "$key.$$" "$key" && echo "$key"
fi
