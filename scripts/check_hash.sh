#!/bin/sh
# check_hash.sh RECORD FILE: the sha256 of FILE must be the one recorded in RECORD
set -u
record=$1
file=$2

want=$(grep -v '^#' "$record" | awk 'NF { print $1 }')
if [ "$(printf '%s\n' "$want" | grep -c '^[0-9a-f]\{64\}$')" -ne 1 ] || [ "$(printf '%s\n' "$want" | wc -l)" -ne 1 ]; then
  echo "MISS $record: no single sha256 to compare with"
  exit 1
fi
if [ ! -f "$file" ]; then
  echo "MISS $file: no such file"
  exit 1
fi

got=$(sha256sum "$file" | awk '{ print $1 }')
if [ "$got" != "$want" ]; then
  echo "MISS $file: sha256 $got, recorded $want in $record"
  exit 1
fi
echo "pass $file: sha256 $got, as recorded in $record"
