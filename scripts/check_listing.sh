#!/usr/bin/env bash
# Checksum listing of a hand-off folder against the files in it
# check_listing.sh FOLDER LISTING REPORT

set -u
folder=$1
listing=$2
report=$3
problems=0

note() {
  echo "$1" | tee -a "$report"
}

fail() {
  problems=$((problems + 1))
  note "  $1"
}

: > "$report"
cd "$folder" || { note "FAIL listing: no folder $folder"; exit 1; }
if [ ! -f "$listing" ]; then
  note "FAIL listing: no $listing in $folder"
  exit 1
fi

# Commit line, then comment lines, then one checksum line for each file
head -1 "$listing" | grep -Eq '^# commit [0-9a-f]{40}$' || fail "first line names no commit: $(head -1 "$listing")"
note "$(head -1 "$listing")"
note "$(grep -c '^# differs from the commit' "$listing") files of the work tree differ from the commit"

listed=$(mktemp)
present=$(mktemp)
trap 'rm -f "$listed" "$present"' EXIT

while IFS= read -r line; do
  case $line in
    '#'*) continue ;;
  esac
  if [[ $line =~ ^[0-9a-f]{64}\ \ (.+)$ ]]; then
    echo "${BASH_REMATCH[1]}" >> "$listed"
  else
    fail "unparsed line: $line"
  fi
done < "$listing"

find . -type f ! -name "$listing" -printf '%P\n' | LC_ALL=C sort > "$present"
LC_ALL=C sort "$listed" -o "$listed"
while IFS= read -r name; do fail "listed twice: $name"; done < <(uniq -d "$listed")
while IFS= read -r name; do fail "not listed: $name"; done < <(LC_ALL=C comm -13 <(uniq "$listed") "$present")
while IFS= read -r name; do fail "listed but missing: $name"; done < <(LC_ALL=C comm -23 <(uniq "$listed") "$present")

# Checksums of the files that are there
while IFS= read -r line; do
  fail "checksum: $line"
done < <(grep -v '^#' "$listing" | sha256sum --check --quiet 2>/dev/null | grep -v '^sha256sum:')

note "files: $(wc -l < "$present") present, $(wc -l < "$listed") listed"
if [ "$problems" -gt 0 ]; then
  note "FAIL listing: $problems problems"
  exit 1
fi
note "PASS listing: every file listed with its checksum"
