#!/bin/sh
# Hand-off set: handoff_package.sh FOLDER SOURCE:NAME ...

folder=$1
shift

# Every file is checked before any is copied, so that a set is either whole
# or not written. The folder's earlier content goes too, so that no file of
# an older set can stand in for a missing one.
missing=0
for pair in "$@"; do
  source=${pair%%:*}
  if [ ! -e "$source" ]; then
    echo "HANDOFF FAIL: $source is missing"
    missing=$((missing + 1))
  elif [ ! -s "$source" ]; then
    echo "HANDOFF FAIL: $source is empty"
    missing=$((missing + 1))
  fi
done
if [ $missing -gt 0 ]; then
  rm -rf "$folder"
  echo "HANDOFF FAIL: $folder not written, $missing files missing or empty"
  exit 1
fi

rm -rf "$folder" "$folder.tmp"
for pair in "$@"; do
  source=${pair%%:*}
  name=${pair#*:}
  mkdir -p "$(dirname "$folder.tmp/$name")"
  cp "$source" "$folder.tmp/$name" || exit 1
done
mv "$folder.tmp" "$folder"
echo "HANDOFF $folder: $# files"
