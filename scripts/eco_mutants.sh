#!/bin/bash
set -u

# Clock period of the runs, 1.25 ns unless --period NS comes first
period=1.25
if [ "${1:-}" = --period ]; then
  period=$2
  shift 2
fi
source=$1
work=$2
list=$3
tests=$4
shift 4

# Prints the first run that fails in the folder. Returns 2 where a run printed
# no verdict, since the copy then did not build.
first_failure() {
  local folder=$1 test status
  shift
  for test in $tests; do
    (cd "$folder" && timeout 600 "$@" +test=$test +period_ns=$period) > "$folder/$test.log" 2>&1
    status=$?
    if [ $status -eq 0 ] && tail -n 1 "$folder/$test.log" | grep -qx 'BENCH PASS'; then
      continue
    fi
    echo "$test"
    if [ $status -ne 124 ] && ! grep -q '^BENCH ' "$folder/$test.log"; then
      return 2
    fi
    return 0
  done
}

rm -rf "$work"
mkdir -p "$work/base"
cp -r "$source/rtl" "$source/tb" "$work/base/"
failed=$(first_failure "$work/base" "$@")
if [ -n "$failed" ]; then
  echo "unmutated sources fail $failed, see $work/base/$failed.log"
  exit 1
fi

total=0
survived=0
broken=0
while IFS='|' read -r name file text replacement; do
  name=$(echo "$name" | xargs)
  [ -z "$name" ] && continue
  file=$(echo "$file" | xargs)
  text=$(echo "$text" | sed -e 's/^ *//' -e 's/ *$//')
  replacement=$(echo "$replacement" | sed -e 's/^ *//' -e 's/ *$//')
  total=$((total + 1))
  folder=$work/$name
  mkdir -p "$folder"
  cp -r "$source/rtl" "$source/tb" "$folder/"

  # The text must stand exactly once, so that the mutant is the line meant
  if [ "$(grep -cF -- "$text" "$folder/$file")" != 1 ]; then
    echo "error     $name: text not found exactly once in $file"
    broken=$((broken + 1))
    continue
  fi
  TEXT=$text REPLACEMENT=$replacement perl -i -pe 's/\Q$ENV{TEXT}\E/$ENV{REPLACEMENT}/' "$folder/$file"

  failed=$(first_failure "$folder" "$@")
  status=$?
  if [ $status -eq 2 ]; then
    echo "error     $name: $failed printed no verdict, see $folder/$failed.log"
    broken=$((broken + 1))
  elif [ -n "$failed" ]; then
    echo "caught    $name by $failed"
  else
    echo "survived  $name"
    survived=$((survived + 1))
  fi
done < "$list"

echo "$((total - survived - broken)) of $total mutants caught, $survived survived, $broken did not run"
[ $survived -eq 0 ] && [ $broken -eq 0 ] && [ $total -gt 0 ]
