#!/usr/bin/env bash
set -euo pipefail
source=$FLOW_HOME/platforms/asap7/lib/NLDM
target=${FLOW_BUILD:-build/flow}/lib
mkdir -p $target

for vt in LVT RVT SLVT; do
  for corner in SS TT FF; do
    for file in $source/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_${corner}_nldm_211120.lib.gz \
                $source/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz; do
      zcat $file > $target/$(basename $file .gz)
    done
    cp $source/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib $target/
  done
done

# A clock gate held open would pass no rising edge in OpenSTA, because the condition on its falling-only arc
# disables the default arc, and every register behind the link gate would go untimed. The condition is dropped.
for file in $target/asap7sc7p5t_SEQ_*.lib; do
  perl -0pi -e 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$1/g' $file
  if ! perl -0ne 'exit 1 if /combinational_fall;\s*when : "\(ENA\) \+ \(!ENA \* SE\)";/' $file; then
    echo "clock gate arc left in $file"
    exit 1
  fi
done
