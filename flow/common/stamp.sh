#!/bin/sh
# Stage input stamp

out=$1
shift

# Hash every input that exists; name the ones that do not
for file in "$@"; do
    if [ -f "$file" ]; then sha256sum "$file"; else echo "missing $file"; fi
done > "$out.new"

# Replace the stamp only when its content changes
if cmp -s "$out.new" "$out"; then
    rm -f "$out.new"
else
    mv "$out.new" "$out"
    echo "stamp: inputs of $out changed"
fi
