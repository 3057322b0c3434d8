#!/bin/sh
set -eu
work=$(realpath "$WORK_DIR")
here=$(cd "$(dirname "$0")" && pwd)
rm -rf "$work/in"
mkdir -p "$work/in"

# cell views, slow corner, macros as boxes at their pins
libraries=$(FLOW_HOME="$FLOW_HOME" tclsh <<TCL
source $FLOW_DIR/common/platform.tcl
puts [join [concat [corner_libraries slow] \$macro_libraries] { }]
TCL
)
lib_flags=""
lib_list=""
for lib in $libraries; do
  lib_flags="$lib_flags --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

# Scan outputs leave the reference, and become plain wires in a copy of the
# netlist. The chains also run through the boxes' scan inputs, which the rtl ties
# low; with scan_en held at 0 a partition reads none of them, as its own proof
# shows, so the copy ties them low too.
port_flags=""
for port in $REMOVED_PORTS; do
  port_flags="$port_flags --remove-port $port"
done
python3 - "$CHECKED_NETLIST" "$work/in/netlist.v" $REMOVED_PORTS <<'PYTHON'
import os, re, sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
boxes = os.environ.get("BLACKBOXES", "").split()
tied = os.environ.get("TIED_BOX_INPUTS", "").split()

def tie(instance):
    body = instance.group(0)
    for pin in tied:
        connection = re.search(r"\." + pin + r"\((\{[^}]*\}|[^()]*)\)", body)
        if connection is None:
            sys.exit("no connection of " + pin + " in " + body.split("(")[0].strip())
        width = connection.group(1).count(",") + 1
        body = body[:connection.start(1)] + "%d'b0" % width + body[connection.end(1):]
    return body

for box in boxes:
    text, count = re.subn(r"^\s*" + box + r"\s+\S+\s*\(.*?\);", tie, text, flags=re.S | re.M)
    print("boxes of %s: %d, inputs tied low: %s" % (box, count, " ".join(tied) or "none"))

# A spare flop that a respin put to use takes its rtl register's name under the
# synthesizer's naming, so that the registers pair by name.
for pair in os.environ.get("RENAMED_INSTANCES", "").split():
    old, new = pair.split("=")
    text, count = re.subn(r"^(\s*\S+\s+)" + re.escape(old) + r"(\s*\()", lambda match: match.group(1) + "\\" + new
                          + "$_DFF_P_ " + match.group(2), text, count=1, flags=re.M)
    if count != 1:
        sys.exit("no instance " + old + " to rename")
    print("instance %s named %s" % (old, new))
header = re.search(r"^module\s+" + os.environ["DESIGN"] + r"\s*\((.*?)\);", text, re.S | re.M)
names = [name.strip() for name in header.group(1).split(",")]
kept = ",\n    ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]
for port in ports:
    text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + port + r"\s*;", r"\1wire\2 " + port + ";", text,
                          count=1, flags=re.M)
    if count != 1:
        sys.exit("no output declaration of " + port)
open(target, "w").write(text)
PYTHON

# hardened partitions stay boxes, compared at their pins
box_flags=""
for module in ${BLACKBOXES:-}; do
  box_flags="$box_flags --blackbox $module"
done

gatesyn ref --top "$DESIGN" $lib_flags $port_flags $box_flags --threads "$THREADS" \
  --findings "$work/in/findings.txt" -o "$work/in/reference.v" $RTL_FILES
cp -r "$BUILD_DIR/synth/stages" "$work/in/stages"

# every clock is listed, and with more than one the crossings are left to sign-off
clocks=""
for clock in ${CLOCK_PORTS:-clk}; do
  clocks="$clocks${clocks:+, }$clock"
done
sed -e "s|DESIGN|$DESIGN|g" -e "s|LIBERTY|[$lib_list]|" -e "s|THREADS|$THREADS|" \
  -e "s|CLOCKS|$clocks|" -e "s|BUDGET|${EQUIVALENCE_BUDGET:-1800}|" "$here/equivalence.yaml" > "$work/job.yaml"
if [ "$(echo ${CLOCK_PORTS:-clk} | wc -w)" -gt 1 ]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi
cd "$work"
eqcheck --config job.yaml
