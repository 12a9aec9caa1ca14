#!/bin/sh
# Give every tracked file whose content is unchanged since the last build the
# date that it had then, so that make redoes a stage when its inputs' content
# changes and not when a new checkout renews their dates.
set -eu

store=build/.source_dates
mkdir -p build
touch "$store"
next="$store.next"
> "$next"

git ls-files | while IFS= read -r path; do
  [ -f "$path" ] || continue
  sum=$(git hash-object -- "$path")
  old=$(awk -v p="$path" '$2 == p { print $1 " " $3 }' "$store")
  old_sum=${old%% *}
  old_date=${old#* }
  if [ -n "$old" ] && [ "$old_sum" = "$sum" ]; then
    touch -m -d "@$old_date" -- "$path"
    echo "$sum $path $old_date" >> "$next"
  else
    echo "$sum $path $(stat -c %Y -- "$path")" >> "$next"
  fi
done

mv "$next" "$store"
