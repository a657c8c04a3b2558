#!/bin/bash
# Hand-off view check

set -eu -o pipefail
folder=$1
shift
manifest=$folder/MANIFEST.txt
failed=0

# Stop when there is nothing to check
if [ ! -d "$folder" ] || [ $# -eq 0 ]; then
  echo "handoff: no folder $folder or no views named"
  exit 1
fi

# List each view with its size and SHA-256, or as missing or empty
echo "handoff: checking $# views in $folder"
printf '%-12s  %-64s  %s\n' bytes sha256 view > "$manifest.new"
for view in "$@"; do
  if [ ! -f "$folder/$view" ]; then
    echo "handoff: $view is missing"
    printf '%-12s  %-64s  %s\n' - missing "$view" >> "$manifest.new"
    failed=$((failed + 1))
  elif [ ! -s "$folder/$view" ]; then
    echo "handoff: $view is empty"
    printf '%-12s  %-64s  %s\n' 0 empty "$view" >> "$manifest.new"
    failed=$((failed + 1))
  else
    size=$(stat -c %s "$folder/$view")
    sum=$(sha256sum "$folder/$view" | cut -d ' ' -f 1)
    printf '%-12s  %-64s  %s\n' "$size" "$sum" "$view" >> "$manifest.new"
  fi
done
mv "$manifest.new" "$manifest"
echo "handoff: manifest written to $manifest"

# Give the verdict
if [ $failed -gt 0 ]; then
  echo "HANDOFF FAIL ($failed of $# views missing or empty)"
  exit 1
fi
echo "HANDOFF PASS ($# views)"
