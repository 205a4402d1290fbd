#!/bin/sh
# Unified diff of a working copy of the sources against its base, with the paths that
# patch -p1 takes from the base's folder (rtl/NAME.sv, tb/NAME.sv).
set -u
if [ $# -ne 2 ] || [ ! -d "$1/rtl" ] || [ ! -d "$2/rtl" ]; then
  echo "usage: $0 BASE WORK, two folders holding rtl/ and tb/" >&2
  exit 2
fi
base=$1
work=$2

files=$( { (cd "$base" && find rtl tb -type f -name '*.sv'); (cd "$work" && find rtl tb -type f -name '*.sv'); } | sort -u)
status=0
for file in $files; do
  old=$base/$file
  new=$work/$file
  [ -e "$old" ] || old=/dev/null
  [ -e "$new" ] || new=/dev/null
  diff -u --label "a/$file" --label "b/$file" "$old" "$new"
  [ $? -le 1 ] || status=2
done
exit $status
