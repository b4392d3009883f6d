#!/bin/sh
# usage: tools/equivalence.sh FOLDER NETLIST PLATFORM_DIR "RTL FILES" [SYNTHESIS STAGES]
set -e
folder=$(realpath -m "$1")
netlist=$2
platform=$3
rtl=$4
stages=${5:-$(dirname "$netlist")/stages}
threads=${THREADS:-4}
lib_dir=$platform/lib/NLDM

# The stages of the synthesis run that made the netlist guide the search. Without them the
# checker found no relation within 15 minutes even on the synthesized netlist, so stop here.
if [ ! -d "$stages" ]; then
  echo "equivalence: no synthesis stages in $stages" >&2
  exit 5
fi

libs=""
for vt in R L SL; do
  libs="$libs $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz"
  libs="$libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib"
done
for macro in fakeram7_128x64 fakeram_256x128 fakeram_256x64; do
  libs="$libs $lib_dir/$macro.lib"
done

# reference
rm -rf "$folder"
mkdir -p "$folder/in"
gatesyn ref --top ulrx --threads "$threads" $(for lib in $libs; do printf -- '--lib %s ' "$lib"; done) \
  --remove-port scan_out --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" $rtl

# netlist without scan outputs
# The chains exist only in the layout, so scan_out leaves both designs. Tap and filler cells have
# no function and no Liberty view.
python3 - "$netlist" "$folder/in/net.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"\bscan_out\s*,\s*", "", text, count=1)
text = re.sub(r",\s*scan_out\s*\)", ")", text, count=1)
text = re.sub(r"^\s*output\s+(\[\d+:\d+\]\s*)?scan_out\s*;\s*$", "", text, flags=re.M)
text = re.sub(r"^\s*assign\s+scan_out\b[^;]*;\s*$", "", text, flags=re.M)
text = re.sub(r"\.(\w+)\(scan_out\[\d+\]\)", r".\1()", text)
text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$", "", text, flags=re.M)
open(sys.argv[2], "w").write(text)
PYTHON
cp -r "$stages" "$folder/in/st"

# job
# Every array read of the RTL is defined, so an x of the reference can come only from a don't-care
# default that no register takes. The job compares x as a free value, and a netlist must agree
# whatever it holds.
list=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@LIBS@|$list|" -e "s|@THREADS@|$threads|" tools/eqcheck.yaml.in > "$folder/job.yaml"

# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in
# the real folder with its inputs in in/.
cd "$folder"
eqcheck --config job.yaml
