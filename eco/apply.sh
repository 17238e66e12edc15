#!/usr/bin/env bash
# ECO source copy
set -euo pipefail
cd "$(dirname "$0")/.."

destination=${1:?usage: eco/apply.sh DESTINATION}

# Copy the frozen sources
rm -rf "$destination"
mkdir -p "$destination"
cp -r rtl tb model tests design.json "$destination"/

# Apply the patches in order
for patch_file in eco/*.patch; do
  echo "ECO source: applying $patch_file"
  patch --quiet --no-backup-if-mismatch -p1 -d "$destination" < "$patch_file"
done
echo "ECO source: $destination ready"
