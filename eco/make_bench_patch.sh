#!/bin/bash
set -euo pipefail

copy=${1:?usage: eco/make_bench_patch.sh COPY}
patch_file=eco/idle_kind_bench.patch

if [ ! -d "$copy/tb" ] || [ ! -d tb ]; then
  echo "make_bench_patch: run from the checkout's top with a copy that holds tb/" >&2
  exit 1
fi
if [ "$(cd "$copy" && pwd -P)" = "$(pwd -P)" ]; then
  echo "make_bench_patch: the copy must not be the checkout itself" >&2
  exit 1
fi

# FILES OF EITHER SIDE
files=$( { (cd tb && find . -type f); (cd "$copy/tb" && find . -type f); } | sed 's|^\./||' | sort -u)

# ONE DIFF A FILE
# A file that only one side holds is diffed against /dev/null, so patch creates or removes it.
output=$(mktemp)
trap 'rm -f "$output"' EXIT
for name in $files; do
  base=tb/$name
  changed=$copy/tb/$name
  [ -e "$base" ] || base=/dev/null
  [ -e "$changed" ] || changed=/dev/null
  old_label=a/tb/$name
  new_label=b/tb/$name
  [ "$base" = /dev/null ] && old_label=/dev/null
  [ "$changed" = /dev/null ] && new_label=/dev/null
  status=0
  diff -u --label "$old_label" --label "$new_label" "$base" "$changed" >> "$output" || status=$?
  if [ "$status" -gt 1 ]; then
    echo "make_bench_patch: diff failed on tb/$name" >&2
    exit 1
  fi
  if [ "$status" -eq 1 ]; then echo "changed tb/$name"; fi
done

if [ ! -s "$output" ]; then
  echo "make_bench_patch: the copy's tb/ equals tb/, nothing written" >&2
  exit 1
fi
cp "$output" "$patch_file"
