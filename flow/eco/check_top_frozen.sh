#!/bin/sh
# The top's ECO keeps release 1.0's layout and netlist: each ECO file must equal its release file.
# usage: check_top_frozen.sh RELEASE_DIR RELEASE_STAGE ECO_DIR ECO_STAGE

release=$1
release_stage=$2
eco=$3
eco_stage=$4

status=0
for suffix in def v; do
  for file in "$release/$release_stage.$suffix" "$eco/$eco_stage.$suffix"; do
    if [ ! -s "$file" ]; then
      echo "top frozen: $file is missing"
      exit 1
    fi
  done
  if cmp -s "$release/$release_stage.$suffix" "$eco/$eco_stage.$suffix"; then
    echo "top frozen: $eco/$eco_stage.$suffix equals $release/$release_stage.$suffix"
  else
    echo "top frozen: $eco/$eco_stage.$suffix differs from $release/$release_stage.$suffix"
    status=1
  fi
done

# cells and places, as a count that the record can quote
cells=$(awk '/^COMPONENTS/ { inside = 1; next } /^END COMPONENTS/ { inside = 0 } inside && /^ *- / { n++ } END { print n + 0 }' "$eco/$eco_stage.def")
if [ "$status" -eq 0 ]; then
  echo "top frozen: PASS, netlist, placement, clock tree, pins and outline as release 1.0's ($cells components, 0 added, removed or moved)"
else
  echo "top frozen: FAIL, the ECO top is not release 1.0's layout"
fi
exit $status
