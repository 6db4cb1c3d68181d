#!/bin/sh
# Checks that the release database an ECO starts from is the one listed.
# usage: check_start.sh LIST

list=$1
if [ ! -s "$list" ]; then
  echo "eco start: no list $list"
  exit 1
fi

status=0
entries=0
while read -r hash path; do
  case "$hash" in
    ''|'#'*) continue ;;
  esac
  entries=$((entries + 1))
  path=${path#\*}
  if [ ! -f "$path" ]; then
    echo "eco start: $path is missing"
    status=1
    continue
  fi
  actual=$(sha256sum "$path" | cut -d' ' -f1)
  if [ "$actual" != "$hash" ]; then
    echo "eco start: $path differs from the release (sha256 $actual, listed $hash)"
    status=1
  else
    echo "eco start: $path matches"
  fi
done < "$list"

if [ "$entries" -eq 0 ]; then
  echo "eco start: $list lists no file"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "eco start: the start is not release 1.0 as listed in $list, so the ECO stops"
fi
exit $status
